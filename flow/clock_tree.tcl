# The flow's tree stage, run in place of the stock cts.tcl. The structure, the regions and the cluster
# bounds are those of the plan's section on clocking.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/pin_order.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spares keep the places that the placement stage gave them
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# The platform estimates clock wires at 51 ohm/um, a figure for the lowest layers. The tree's long
# nets run on M4 to M7, where M4 and M5 have about 20 ohm/um and M6 and M7 about 12, so the
# placement estimate takes M5's figures.
set_wire_rc -clock -layer M5

namespace eval ::clock_tree {
  variable regions 8
  variable leaf_pins 20
  variable leaf_span 32.0
  variable tap_pins 16
  variable tap_span 60.0
  variable clone_pins 16
  variable clone_reach 40.0
  variable gate_leaves 4
  variable gate_span 40.0

  # input capacitance (fF) at SS, for sizing
  variable pin_cap {BUFx4 0.53 BUFx8 0.82 BUFx12 1.16 BUFx16f 2.26 ICG 2.13 SDFH 0.46 DFF 0.46 fakeram 25.0}
  variable wire_cap 0.17

  proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "clock_tree: no master $name" }
    return $found
  }

  proc pin_cap {iterm} {
    variable pin_cap
    set name [[[$iterm getInst] getMaster] getName]
    dict for {prefix cap} $pin_cap {
      if {[string match $prefix* $name]} { return $cap }
    }
    error "clock_tree: no input capacitance for $name"
  }

  # centre of a sink in um
  proc where {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  proc region {x} {
    variable regions
    variable core_x0
    variable region_width
    return [expr {max(0, min($regions - 1, int(floor(($x - $core_x0) / $region_width))))}]
  }

  # items: list of {payload x y}
  proc bounds {items} {
    set xs [lsort -real [lmap item $items { lindex $item 1 }]]
    set ys [lsort -real [lmap item $items { lindex $item 2 }]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  }

  proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set n [llength $items]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
  }

  # Halves a set at the median of its longer side until each part holds at most the given number of
  # items within the given half perimeter.
  proc halve {items most span} {
    lassign [bounds $items] x0 y0 x1 y1
    if {[llength $items] == 1 || ([llength $items] <= $most && ($x1 - $x0) + ($y1 - $y0) <= $span)} {
      return [list $items]
    }
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 $half-1] $most $span] [halve [lrange $sorted $half end] $most $span]]
  }

  # estimated load in fF of a driver at its centroid, from its sinks {iterm x y}
  proc load {items} {
    variable wire_cap
    lassign [bounds $items] x0 y0 x1 y1
    set cap 0.0
    foreach item $items { set cap [expr {$cap + [pin_cap [lindex $item 0]]}] }
    # a Steiner tree over n pins is about 1.5 times the half perimeter for the sizes used here
    return [expr {$cap + 1.5 * (($x1 - $x0) + ($y1 - $y0)) * $wire_cap}]
  }

  variable count 0

  # A new cell at (x, y) um with input net in_net, driving a new net named after it. Returns {inst net}.
  proc add_cell {master_name name in_pin out_pin in_net x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [master $master_name] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm $in_pin] connect $in_net
    [$inst findITerm $out_pin] connect $net
    return [list $inst $net]
  }

  proc move_sinks {items net} {
    foreach item $items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

set core [$block getCoreArea]
set ::clock_tree::core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set ::clock_tree::region_width [expr {($core_x1 - $::clock_tree::core_x0) / $::clock_tree::regions}]
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# clock gates on input port paths
# A gate whose enable comes from an input port has the least time of any port path, because its
# clock pin is two levels above the registers that the input budgets count from. These gates are
# SLVT, whose enable setup is about 20 ps shorter than LVT's.
set inputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni {clk rst_n scan_en} && [get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set port_gates {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[[$path_end vertex] pin] instance]
  if {![string match ICG* [get_property $inst ref_name]]} continue
  lappend port_gates [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $inst]]
}
set port_gates [lsort -unique $port_gates]
puts "clock_tree: [llength $port_gates] gates timed from input ports: [join $port_gates {, }]"

# groups of sinks
# Every sink hangs on one clock gate's output or on the clk net itself, as synthesis left them.
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set sink_master [[$sink getInst] getMaster]
      if {![$sink_master isBlock] && ![string match SDF* [$sink_master getName]] && ![string match DFF* [$sink_master getName]]} {
        error "clock_tree: [[$sink getInst] getName] ([$sink_master getName]) behind gate [$inst getName] is no register"
      }
      lappend sinks [list $sink {*}[::clock_tree::where $sink]]
    }
    dict set groups [$inst getName] $sinks
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    dict lappend groups "" [list $iterm {*}[::clock_tree::where $iterm]]
  } else {
    error "clock_tree: [$inst getName] ($name) on the clk net is neither a gate nor a register"
  }
}
puts "clock_tree: [expr {[dict size $groups] - 1}] gates and [llength [dict get $groups {}]] registers without a gate"

# gate clones by region
# A group gets one driver for each region that holds at least clone_pins of its sinks, and one in any
# other region whose sinks lie more than clone_reach from the centre of every such driver's sinks.
# The remaining sinks go to the nearest driver. The registers without a gate get a buffer in the
# place of a gate.
set drivers {}
set clones 0
dict for {gate sinks} $groups {
  set by_region [dict create]
  foreach sink $sinks { dict lappend by_region [::clock_tree::region [lindex $sink 1]] $sink }
  set kept {}
  dict for {region members} $by_region {
    if {[llength $members] >= $::clock_tree::clone_pins} { lappend kept $region }
  }
  if {![llength $kept]} {
    set most -1
    dict for {region members} $by_region {
      if {[llength $members] > $most} {
        set most [llength $members]
        set kept [list $region]
      }
    }
  }
  set centres [dict create]
  foreach region $kept { dict set centres $region [lindex [::clock_tree::centroid [dict get $by_region $region]] 0] }
  foreach region [lsort -integer [dict keys $by_region]] {
    if {$region in $kept} continue
    set far 0
    foreach sink [dict get $by_region $region] {
      set reach [tcl::mathfunc::min {*}[lmap {kept_region x} $centres { expr {abs([lindex $sink 1] - $x)} }]]
      if {$reach > $::clock_tree::clone_reach} { set far 1 }
    }
    if {$far} {
      lappend kept $region
      dict set centres $region [lindex [::clock_tree::centroid [dict get $by_region $region]] 0]
    }
  }
  set parts [dict create]
  dict for {region members} $by_region {
    foreach sink $members {
      set nearest ""
      dict for {kept_region x} $centres {
        set distance [expr {abs([lindex $sink 1] - $x)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $kept_region
          set best $distance
        }
      }
      dict lappend parts $nearest $sink
    }
  }
  # the original gate keeps the largest part, so that the enable logic placed for it stays close
  set first 1
  set order [lsort -integer -decreasing -command [list apply {{parts a b} {
    expr {[llength [dict get $parts $a]] - [llength [dict get $parts $b]]}
  }} $parts] [dict keys $parts]]
  foreach region $order {
    set members [dict get $parts $region]
    if {$gate eq ""} {
      set name "clock_gate_buffer_r$region"
      lassign [::clock_tree::add_cell BUFx4_ASAP7_75t_L $name A Y $clock_net 0 0] inst net
      ::clock_tree::move_sinks $members $net
      lappend drivers [list $inst $net $region]
      continue
    }
    set original [$block findInst $gate]
    if {$first} {
      set first 0
      lappend drivers [list $original [[$original findITerm GCLK] getNet] $region]
      continue
    }
    set clone [odb::dbInst_create $block [$original getMaster] "${gate}_clone_r$region"]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$original findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "${gate}_clone_r${region}_net"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    ::clock_tree::move_sinks $members $net
    lappend drivers [list $clone $net $region]
    incr clones
  }
}
puts "clock_tree: $clones gate clones, [llength $drivers] gate-level drivers"

# leaf clusters
# A driver takes at most gate_leaves leaf buffers within gate_span. A group that needs more gets
# another clone of its gate beside the rest of its leaves, because a gate loaded with eight leaves
# over a region gave 78 ps of transition and 56 ps of delay at SS, against 20 ps for a gate with one.
set leaves 0
set leaf_sizes [dict create]
set gate_sizes [dict create]
set placed {}
foreach driver $drivers {
  lassign $driver first_inst first_net region
  set sinks {}
  foreach iterm [$first_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [list $iterm {*}[::clock_tree::where $iterm]] }
  }
  set clusters {}
  foreach cluster [::clock_tree::halve $sinks $::clock_tree::leaf_pins $::clock_tree::leaf_span] {
    lappend clusters [list $cluster {*}[::clock_tree::centroid $cluster]]
  }
  set part 0
  foreach group [::clock_tree::halve $clusters $::clock_tree::gate_leaves $::clock_tree::gate_span] {
    if {$part == 0} {
      set inst $first_inst
      set net $first_net
    } else {
      set name "[regsub {_clone_r[0-9]+$} [$first_inst getName] ""]_clone_r${region}_$part"
      if {[string match clock_gate_buffer* [$first_inst getName]]} { set name "clock_gate_buffer_r${region}_$part" }
      set inst [odb::dbInst_create $block [$first_inst getMaster] $name]
      $inst setPlacementStatus PLACED
      foreach iterm [$first_inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$inst findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] connect $net
      incr clones
    }
    incr part

    set leaf_pins [list]
    foreach item $group {
      set cluster [lindex $item 0]
      set load [::clock_tree::load $cluster]
      set cell [expr {$load <= 6.0 ? "BUFx4_ASAP7_75t_L" : ($load <= 12.0 ? "BUFx8_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
      lassign [::clock_tree::centroid $cluster] x y
      incr leaves
      lassign [::clock_tree::add_cell $cell "clock_leaf_$leaves" A Y $net $x $y] leaf leaf_net
      ::clock_tree::move_sinks $cluster $leaf_net
      dict incr leaf_sizes $cell
      lappend leaf_pins [list [$leaf findITerm A] $x $y]
    }

    # the gate sits among its leaf buffers and is sized for equal delay
    lassign [::clock_tree::centroid $leaf_pins] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set load [::clock_tree::load $leaf_pins]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set size [expr {$load <= 2.0 ? "ICGx1" : ($load <= 5.0 ? "ICGx2" : ($load <= 8.0 ? "ICGx3" : ($load <= 12.0 ? "ICGx4" : "ICGx5")))}]
      set original [regsub {_clone_r[0-9]+(_[0-9]+)?$} [$inst getName] ""]
      set flavour [expr {$original in $port_gates ? "SL" : "L"}]
      $inst swapMaster [::clock_tree::master ${size}_ASAP7_75t_$flavour]
    } else {
      set size [expr {$load <= 6.0 ? "BUFx4" : "BUFx8"}]
      $inst swapMaster [::clock_tree::master ${size}_ASAP7_75t_L]
    }
    dict incr gate_sizes $size
    lappend placed [list $inst $net $region]
  }
}
set drivers $placed
puts "clock_tree: $leaves leaf buffers ([join [lmap {cell n} $leaf_sizes { list $n $cell }] {, }])"
puts "clock_tree: [llength $drivers] gate-level drivers after the fanout bound, $clones clones in all\
  ([join [lmap {cell n} $gate_sizes { list $n $cell }] {, }])"

# trunk and binary levels
# Every path from the centre buffer to a tap buffer has the same cells and the same wire length
# along x, and each quarter buffer drives the taps of the two regions beside it.
set trunk_y [expr {$pin_y - 4.7}]
set width [expr {$core_x1 - $::clock_tree::core_x0}]
set centre_x [expr {$::clock_tree::core_x0 + $width / 2}]
lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_port A Y $clock_net [expr {$pin_x + 1.0}] $pin_y] port port_net
lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_trunk A Y $port_net [expr {$centre_x - $width / 4}] $trunk_y] \
  repeater trunk_net
lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_centre A Y $trunk_net $centre_x $trunk_y] centre centre_net
set tree_nets [list $clock_net $port_net $trunk_net $centre_net]
set quarters {}
foreach side {0 1} {
  set half_x [expr {$centre_x + ($side - 0.5) * $width / 2}]
  lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_half_$side A Y $centre_net $half_x $trunk_y] half half_net
  lappend tree_nets $half_net
  foreach part {0 1} {
    set quarter_x [expr {$half_x + ($part - 0.5) * $width / 4}]
    set index [expr {2 * $side + $part}]
    lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_quarter_$index A Y $half_net $quarter_x $trunk_y] \
      quarter quarter_net
    lappend tree_nets $quarter_net
    lappend quarters $quarter_net
  }
}

# tap buffers
set taps 0
for {set region 0} {$region < $::clock_tree::regions} {incr region} {
  set pins {}
  foreach driver $drivers {
    lassign $driver inst net driver_region
    if {$driver_region != $region} continue
    set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    lappend pins [list $pin {*}[::clock_tree::where $pin]]
  }
  if {![llength $pins]} continue
  set quarter_net [lindex $quarters [expr {$region / 2}]]
  foreach group [::clock_tree::halve $pins $::clock_tree::tap_pins $::clock_tree::tap_span] {
    lassign [::clock_tree::centroid $group] x y
    incr taps
    lassign [::clock_tree::add_cell BUFx16f_ASAP7_75t_L clock_tap_${region}_$taps A Y $quarter_net $x $y] tap tap_net
    ::clock_tree::move_sinks $group $tap_net
    lappend tree_nets $tap_net
  }
}
puts "clock_tree: $taps tap buffers"

# legal places for the new cells, and their supplies
detailed_placement
check_placement -verbose
global_connect

# Nets from the clk pin down to the gates' clock pins get twice the LEF spacing on M3 to M7. M1 and M2
# keep the LEF spacing, because they hold the pins and the followpin rails, beside which double
# spacing on every layer left 924 violations after the ECO's reroute in release 1.0.
set tech [$db getTech]
set rule [odb::dbTechNonDefaultRule_create $block clock_double_spacing]
foreach {name factor} {M1 1 M2 1 M3 2 M4 2 M5 2 M6 2 M7 2} {
  set layer [$tech findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
}
foreach net $tree_nets { $net setNonDefaultRule $rule }
puts "clock_tree: [llength $tree_nets] nets from the clk pin to the gates under clock_double_spacing"

source flow/scan_order.tcl

# Timing with the tree. The port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
puts [format "clock_tree: mean register arrival at SS %.1f ps before completion" [expr {[::clock_balance::mean slow] * 1e12}]]
report_clock_skew

# Completion: slow leaves, macros and port registers (clock_balance.tcl). A leaf is split only above
# 45 ps in the placement estimate at SS, because the leaf bound already holds a full leaf to about
# 35 ps and a split adds a ninth level below it.
::clock_balance::split_leaves slow 45.0 1000.0
estimate_parasitics -placement
::clock_balance::run slow

# Timing repair. The enable nets of cloned gates now reach every region of their group, so they are
# buffered for slew and capacitance first.
repair_design_helper
canonical_pin_order
repair_timing_helper
canonical_pin_order
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

# enable paths of the gates, worst first
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  lappend gates [list [$inst getName] $slack]
}
foreach item [lrange [lsort -real -index 1 $gates] 0 9] {
  puts [format "clock_tree: enable slack at SS %-70s %7.1f ps" [lindex $item 0] [lindex $item 1]]
}

