# Each corner's views are written in a session of its own, with only that corner's Liberty read,
# because with several corners loaded the fast figures take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set step "the final layout of the eco step (eco/6_final.odb)"
file mkdir $views

proc label {path text} {
  set stream [open $path]
  set body [read $stream]
  close $stream
  set stream [open $path w]
  puts $stream $text
  puts -nonewline $stream $body
  close $stream
}

# parasitics
# ASAP7 has one set of extraction rules, so the maximum RC view (slow) and the minimum RC view
# (fast) come from the same rules, and the two files differ only in their date line. The via
# resistances are those of sign-off's own extraction, which both views then equal.
set rc [dict get {slow rcmax fast rcmin} $corner]
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/chert_cac_$rc.spef
read_spef $views/chert_cac_$rc.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chert_cac.lef
  label $views/chert_cac.lef "# written by make views (flow/views.tcl) from $step"
  write_verilog -remove_cells [find_physical_only_masters] $views/chert_cac.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/chert_cac.gds
}

# port timing for the models
# Every figure is taken against the clock edge at the clk pin, with the derates of the functional
# constraints, no uncertainty and no outside delay, so that the model adds nothing that the top
# adds itself. scan_en is left free, so that its own arcs are measured; the other arcs are the same
# with it held at either value (the read-back compares both modes).
set stream [open flow/constraints/func.sdc]
set constraints [read $stream]
close $stream
set derates [join [regexp -all -inline -line {^set_timing_derate .*$} $constraints] \n]
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $constraints -> driver driver_pin]} {
  error "views: flow/constraints/func.sdc drives the inputs otherwise than by one cell with no input transition"
}
create_clock -name clk -period 889 [get_ports clk]
set_propagated_clock [all_clocks]
eval $derates

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "rst_n"} { lappend data_inputs $port }
}
set outputs [all_outputs]
set_input_delay -clock clk 0 $data_inputs
set_output_delay -clock clk 0 $outputs

# rst_n is bounded from the pin without the clock latency, as the constraints bound it
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# a path from an input straight to an output would need an arc of its own
foreach end [find_timing_paths -from [all_inputs] -to $outputs -unconstrained -group_path_count 1] {
  error "views: [get_full_name [get_property $end startpoint]] reaches an output without a register"
}

# One path group for each edge at each port, so that one search gives every figure. A filtered
# search for each port took over an hour at this size.
set ports {}
foreach port [concat $data_inputs [get_ports rst_n] $outputs] {
  set name [get_full_name $port]
  set index [llength $ports]
  lappend ports $name
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      group_path -name port_${index}_$edge -${edge}_from $port
    } else {
      group_path -name port_${index}_$edge -${edge}_to $port
    }
  }
}

# The worst slack (ps) of every port group. The JSON report names each path's group but rounds its
# slack to 1 ps, so the slack is taken from the same search's path ends, which come in the same
# order, and each pair must agree in endpoint and slack.
proc group_slacks {side} {
  sta::redirect_string_begin
  report_checks -format json -group_path_count 1 -path_delay $side
  set text [sta::redirect_string_end]
  set ends [find_timing_paths -group_path_count 1 -path_delay $side]
  set checks [lrange [split [regsub -all {"type": "[a-z_]+"} $text \x01] \x01] 1 end]
  if {[llength $checks] != [llength $ends]} { error "views: [llength $checks] reported paths against [llength $ends] path ends" }
  set slacks {}
  foreach check $checks end $ends {
    if {![regexp {"path_group": "([^"]+)"} $check -> group]
        || ![regexp {"endpoint": "([^"]+)"} $check -> endpoint]
        || ![regexp {"slack": ([-+.0-9e]+)} $check -> rounded]} {
      error "views: a reported path without its group, endpoint or slack"
    }
    set slack [get_property $end slack]
    if {$endpoint ne [get_full_name [get_property $end endpoint]] || abs($rounded * 1e12 - $slack) > max(1.0, abs($slack) * 1e-3)} {
      error "views: the report and the path ends differ at $group"
    }
    dict set slacks $group $slack
  }
  return $slacks
}

proc worst {slacks index edge} {
  if {[dict exists $slacks port_${index}_$edge]} { return [dict get $slacks port_${index}_$edge] }
  return ""
}

# clock pin and data pin transitions (ps) and output loads (fF) of the tables
set clock_slews {5 10 20 40 80 160}
set data_slews {5 10 20 40 80 160}
set loads {1 2 5 10 20 40}

file mkdir $views/tables
set tables [open $views/tables/chert_cac_$corner.tables w]
puts $tables "corner $corner"
puts $tables "clock_slews $clock_slews"
puts $tables "data_slews $data_slews"
puts $tables "loads $loads"
puts $tables "area [expr {[[[ord::get_db_block] getDieArea] area] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]"

# each port's load, with and without its wire
foreach port [concat [all_inputs] $outputs] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: (\S+)} $text -> total] || ![regexp {Pin capacitance: (\S+)} $text -> pins]} {
    error "views: no capacitance for $name"
  }
  puts $tables "capacitance $name [lindex [split $total -] end] [lindex [split $pins -] 0] [get_property $port direction]"
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]

  # insertion to the register clock pins, rise and fall
  sta::redirect_string_begin
  report_clock_latency -clocks clk -digits 3
  set text [sta::redirect_string_end]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      puts $tables "insertion $clock_slew $edge $early $late"
    }
  }

  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    set_input_transition $data_slew [get_ports rst_n]
    set late_slacks [group_slacks max]
    set early_slacks [group_slacks min]
    foreach port [concat $data_inputs [get_ports rst_n]] {
      set name [get_full_name $port]
      set index [lsearch -exact $ports $name]
      foreach edge {rise fall} {
        set setup [worst $late_slacks $index $edge]
        set hold [worst $early_slacks $index $edge]
        if {$setup ne ""} { puts $tables "setup $name $edge $clock_slew $data_slew [expr {889 - $setup}]" }
        if {$hold ne ""} { puts $tables "hold $name $edge $clock_slew $data_slew [expr {-$hold}]" }
      }
    }
  }

}

# OpenSTA times a load set after the parasitics wrongly until they are read again
foreach load $loads {
  set_load $load $outputs
  read_spef $views/chert_cac_$rc.spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    set late_slacks [group_slacks max]
    set early_slacks [group_slacks min]
    foreach port $outputs {
      set name [get_full_name $port]
      set index [lsearch -exact $ports $name]
      foreach edge {rise fall} {
        set late [worst $late_slacks $index $edge]
        set early [worst $early_slacks $index $edge]
        if {$late eq "" || $early eq ""} { error "views: $name has no $edge path from a register" }
        puts $tables "output $name $edge $clock_slew $load [expr {889 - $late}] $early\
          [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]"
      }
    }
  }
}
# The top drives an input's pin capacitance lumped, where the block's driver sees the port's wire,
# so the early model's pin capacitance is chosen against the hold figure of each input driven by the
# constraints' own driving cell (scripts/timing_model.py).
set library [get_property [get_property [get_lib_cells */$driver] library] filename]
puts $tables "driver $driver $driver_pin $library"
set_driving_cell -lib_cell $driver -pin $driver_pin $data_inputs
read_spef $views/chert_cac_$rc.spef
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]
  set early_slacks [group_slacks min]
  foreach port $data_inputs {
    set name [get_full_name $port]
    set index [lsearch -exact $ports $name]
    foreach edge {rise fall} {
      set hold [worst $early_slacks $index $edge]
      if {$hold ne ""} { puts $tables "driven $name $edge $clock_slew [expr {-$hold}]" }
    }
  }
}
close $tables
