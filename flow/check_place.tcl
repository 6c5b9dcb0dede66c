source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
read_sdc $::env(FLOW_SDC)
source flow/layer_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# every object query in the constraints matches something
foreach sdc [glob flow/constraints/*.sdc] {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set start 0
  while {[set start [string first {[get_} $text $start]] >= 0} {
    set end [string first {]} $text $start]
    while {![info complete [string range $text $start $end]]} {
      set end [string first {]} $text [expr {$end + 1}]]
    }
    set query [string range $text [expr {$start + 1}] [expr {$end - 1}]]
    if {[llength [eval $query]] == 0} {
      lappend failures "$sdc: $query matches nothing"
    }
    set start $end
  }
}

# every endpoint is constrained
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks \
  > $::env(REPORTS_DIR)/3_check_setup.rpt
if {[file size $::env(REPORTS_DIR)/3_check_setup.rpt] > 0} {
  lappend failures "check_setup reports problems, see $::env(REPORTS_DIR)/3_check_setup.rpt"
}

# every register is clocked, except spare flops whose clock pin a tie cell holds
check_setup -verbose -no_clock > $::env(REPORTS_DIR)/3_check_no_clock.rpt
set stream [open $::env(REPORTS_DIR)/3_check_no_clock.rpt]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
  set tied 0
  if {[regexp {^\s+(spare_\S+)/CLK$} $line -> name] && [set net [[[$block findInst $name] findITerm CLK] getNet]] ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {!$tied} { lappend failures "unclocked: [string trim $line]" }
}
close $stream

# macros fixed, unrotated, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    lappend failures "macro $name is oriented [$macro getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# every cell on the supplies, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend failures "[$inst getName] pin [[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# setup at the slow corner
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $::env(REPORTS_DIR)/3_place_timing.rpt
puts "worst setup slack at the slow corner: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check place: $failure"
  }
  error "check place: [llength $failures] problems"
}
puts "check place: constraints, endpoints, macros and supplies are in order"
