# Clock and timing ECO on the routed database. Writes 6_1_fill.odb of its own variant, from which the
# final report and the GDS are made again.
#
# The first round mends what is left of the clock after routing: leaf nets whose clock pins see more
# than 50 ps at SS, and registers on port paths outside the window of the mean arrival. The second
# round repairs slew, setup and hold on the parasitics extracted after the first. The tree keeps its
# cells and levels, and the nets from the clk pin to the gates keep their double-spacing rule, which
# belongs to the net and so survives the reroute.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# the mean register arrival, as the sign-off constraints measure it
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source flow/clock_balance.tcl
source flow/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X

# ASAP7 has one set of extraction rules, so both corners read the same file
proc read_parasitics {path} {
  read_spef -corner slow $path
  read_spef -corner fast $path
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_parasitics $::env(RESULTS_DIR)/$name.spef
}

proc slacks {label} {
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc snapshot {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Only new and resized cells move in legalisation: every other placed cell is locked for it.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Detailed routing can stop on a pin that has lost its access point (DRT-1231), on a net that was
# not touched. That net's wires are then removed as well and the routing is run again.
proc detailed_route_eco {label} {
  set log $::env(LOG_DIR)/6_0_eco_${label}_route.log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::redirectFileAppendBegin $log
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${label}_drc.rpt \
      -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1} message]
    utl::redirectFileEnd
    if {!$failed} {
      set violations [detailed_route_num_drvs]
      puts "eco: $label, detailed routing left $violations violations"
      return $violations
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { lappend pins $pin }
    set nets {}
    foreach pin [lsort -unique $pins] {
      set split [string last / $pin]
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} continue
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
    if {![llength $nets]} { error "eco: detailed routing failed: $message" }
    puts "eco: $label, routing stopped on $message, attempt $attempt, routing again [join $nets {, }]"
  }
  error "eco: detailed routing of $label did not finish"
}

# every net of a new, moved or resized instance, and the named nets, are routed again
proc route_changes {before label {nets {}}} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
  }
  # Nets of the instances beside a changed one are routed again as well: their pins can lose the
  # access point that their old wires used (DRT-1231).
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
      }
      break
    }
  }

  set nets [lmap name [lsort -unique [lmap net $nets { $net getName }]] { [ord::get_db_block] findNet $name }]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $label, $changed instances new, moved or resized, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route_eco $label
}

# The timing round changes a few hundred cells among dense logic. Routed incrementally with the
# nets of their neighbours, in the second closure run, it left 1,696 violations that 64 passes of
# the router did not clear (runs/closure_run2.rst). After it, every net is routed again from its
# global-route guides, as the base flow routes them.
proc route_all {before label} {
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
  }
  global_route -end_incremental
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "eco: $label, $changed instances new, moved or resized, all $nets nets routed again"
  return [detailed_route_eco $label]
}

# The written constraints hold the port budgets' reference to the mean arrival as it was after the
# tree. Each round reads the flow's constraints again, so that the budgets follow the tree as it
# stands, as sign-off's do: the first closure run's ECO took six scan_in hold paths as met that
# sign-off found up to 7.8 ps short at FF.
proc constraints {} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

read_parasitics $::env(ECO_SPEF)
constraints
slacks "routed"

# clock round
set before [snapshot]
remove_fillers
global_route -start_incremental

# Leaves over 50 ps at SS are split as after the tree. A port register later than 30 ps after the
# mean is moved one level up its branch, and early ones get delay buffers.
set moved_nets [::clock_balance::split_leaves slow 50.0 1000.0]
set target [::clock_balance::mean slow]
set early {}
dict for {reg side} [::clock_balance::port_registers] {
  set inst [$block findInst $reg]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
  set arrival [::clock_balance::latency [get_pins "$reg/CLK"] slow]
  if {$arrival < $target - 30e-12} {
    lappend early [list "port register $reg ($side)" "$reg/CLK" "$reg/CLK"]
  } elseif {$arrival > $target + 30e-12} {
    lappend moved_nets {*}[::clock_balance::lift $reg [expr {($arrival - $target) * 1e12}]]
  }
}

::clock_balance::raise_all $early slow $target

legalize $before
canonical_pin_order
route_changes $before clock $moved_nets
extract eco_clock
constraints
slacks "after the clock round"

# timing round
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
legalize $before
canonical_pin_order

# The final route must be clean: sign-off's DRC samples windows of the die and its routing item
# passed a layout on which this route had left 1,696 markers.
set violations [route_all $before timing]
if {$violations > 0} {
  error "eco: the timing round's detailed route left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
