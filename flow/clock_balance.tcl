# Clock arrival balancing after the tree, ahead of timing repair. Sourced by post_cts.tcl once the
# constraints are read again with the tree built, so that clocks are propagated.
#
# The tree builder hangs every clock gate on one upper tree and builds a branch below each. A macro's
# clock gate drives the macro's clock pin alone, so the macro is clocked at the gate, about the depth
# of a register branch before the registers around it (second route: 253 ps against up to 604 ps,
# runs/second_route.rst). Every read bit then needs that much hold delay, and every write path loses
# it. Delay buffers ahead of the gate's clock pin bring the macro's clock pin to the registers' mean.
#
# Registers on port paths must lie within the specification's window of the mean arrival (5% of the
# period or 30 ps). One that arrives early gets a delay buffer on its own clock pin; one that
# arrives late is reported, since only a change of the tree can move it.

namespace eval ::clock_balance {
  variable tolerance 15e-12
  variable max_buffers 12
  variable count 0

  # the latency (seconds) of a rising edge at a pin, at the named corner
  proc latency {pin corner} {
    # the search is lazy: both worst slacks bring every arrival up to date
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk $corner]} {
      error "clock_balance: no arrival of clk at [get_full_name $pin] at corner $corner:\
        [::clock_arrival::at_vertex $vertex rise 0] [::clock_arrival::at_vertex $vertex fall 0]"
    }
    return [dict get $times clk $corner]
  }

  proc mean {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means $corner]} {
      error "clock_balance: no mean arrival at corner $corner (corners: [dict keys $means])"
    }
    return [dict get $means $corner]
  }

  # One delay buffer between a group of pins on one net and their driver, at the pins' centre.
  proc delay_pins {pins} {
    variable count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [split $pin /] inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
      lappend names $pin
    }
    set n [llength $pins]
    # a BUFx4 drives up to eight clock pins within the clock slew limit, a BUFx8 more
    set cell [expr {$n > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    incr count
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $names \
      -location [list [expr {double($xs) / $n / $dbu}] [expr {double($ys) / $n / $dbu}]] \
      -buffer_name "clock_balance_$count" -net_name "clock_balance_net_$count"
  }

  # Rounds of delay buffers: in each, every measured pin that is early by more than the tolerance
  # gets one buffer ahead of the pin named with it, shared by the pins of one net.
  # items: list of {label measured_pin delayed_pin}
  proc raise_all {items corner target} {
    variable tolerance
    variable max_buffers
    set block [ord::get_db_block]
    set first {}
    set added {}
    for {set round 0} {$round <= $max_buffers} {incr round} {
      set groups {}
      foreach item $items {
        lassign $item label measured delayed
        set arrival [latency [get_pins $measured] $corner]
        if {![dict exists $first $label]} { dict set first $label $arrival }
        dict set last $label $arrival
        if {$arrival >= $target - $tolerance} continue
        if {$round == $max_buffers} {
          puts [format "clock_balance: %s still %.1f ps early" $label [expr {($target - $arrival) * 1e12}]]
          continue
        }
        lassign [split $delayed /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        dict lappend groups [$net getName] $delayed
        dict incr added $label
      }
      if {![dict size $groups]} break
      dict for {net pins} $groups { delay_pins [lsort -unique $pins] }
      estimate_parasitics -placement
    }
    foreach item $items {
      set label [lindex $item 0]
      set n [expr {[dict exists $added $label] ? [dict get $added $label] : 0}]
      puts [format "clock_balance: %-70s %7.1f -> %7.1f ps (mean %.1f), %d buffers" $label \
        [expr {[dict get $first $label] * 1e12}] [expr {[dict get $last $label] * 1e12}] [expr {$target * 1e12}] $n]
    }
  }

  # the database's name of an instance that the timer names: the flat netlist escapes every bracket
  proc db_name {inst} {
    return [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $inst]]
  }

  # registers that start or end a timed path at a data port, in the present mode
  proc port_registers {} {
    set regs {}
    set ports {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name ni {clk rst_n scan_en}} { lappend ports $port }
    }
    set inputs [list]
    set outputs [list]
    foreach port $ports {
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [[$path_end vertex] pin]
      dict set regs [db_name [$pin instance]] in
    }
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [[[$path_end path] start_path] pin]
      dict set regs [db_name [$pin instance]] out
    }
    return $regs
  }

  proc run {corner} {
    variable tolerance
    set block [ord::get_db_block]
    set target [mean $corner]
    puts [format "clock_balance: mean register arrival at %s %.1f ps" $corner [expr {$target * 1e12}]]

    # macros: delay the clock pin of the gate that drives each macro's clock
    set items {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set clock_pin ""
      foreach iterm [$inst getITerms] {
        if {[string equal -nocase [[$iterm getMTerm] getName] clk]} { set clock_pin $iterm }
      }
      if {$clock_pin eq ""} { error "clock_balance: [$inst getName] has no clock pin" }
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        error "clock_balance: the clock of [$inst getName] does not come from a clock gate"
      }
      lappend items [list "macro [$inst getName]" "[$inst getName]/[[$clock_pin getMTerm] getName]" "[$driver getName]/CLK"]
    }
    raise_all $items $corner $target

    # registers on port paths
    set target [mean $corner]
    set items {}
    dict for {reg side} [port_registers] {
      set inst [$block findInst $reg]
      if {$inst eq "NULL"} { error "clock_balance: no instance $reg in the database" }
      # macros are balanced above; a clock gate is no sink, and delaying it would move its registers
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[$inst findITerm CLK] eq "NULL"} { error "clock_balance: $reg has no CLK pin" }
      set arrival [latency [get_pins "$reg/CLK"] $corner]
      if {$arrival > $target + $tolerance} {
        puts [format "clock_balance: port register %s (%s) late by %.1f ps" $reg $side [expr {($arrival - $target) * 1e12}]]
      } else {
        lappend items [list "port register $reg ($side)" "$reg/CLK" "$reg/CLK"]
      }
    }
    raise_all $items $corner $target
    variable count
    puts "clock_balance: $count delay buffers"
  }
}
