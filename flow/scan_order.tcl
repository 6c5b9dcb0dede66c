# Scan chains ordered by the clock tree, sourced by the tree stage once the tree is built. Each chain
# keeps its flops and its two halves, east along the upper half of its band and back west along the
# lower, and inside each half the flops of one tap buffer follow each other, then those of one gate
# and one leaf. On the final layout of the first tree, 463 of the 637 shift paths that needed hold
# buffers ran between flops on different taps, where the two clock paths share only the binary
# levels, and a chain ordered by gate alone changed tap at every gate.
namespace eval ::scan_order {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }

  proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
  }

  # the flop whose scan input the net reaches, through buffers, and the buffers on the way
  proc next_flop {net} {
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return [list $inst $buffers] }
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return [list "" $buffers]
  }

  # tap, gate and leaf above a flop's clock pin
  proc branch {flop} {
    set leaf [driver [[$flop findITerm CLK] getNet]]
    set gate [driver [[$leaf findITerm A] getNet]]
    set pin [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set tap [driver [[$gate findITerm $pin] getNet]]
    return [list $tap $gate $leaf]
  }

  # flops of one half chain, sorted by the mean x of their tap, gate and leaf, then by their own x
  proc order {flops direction} {
    set sums [dict create]
    set rows {}
    foreach flop $flops {
      lassign [branch $flop] tap gate leaf
      set x [lindex [$flop getLocation] 0]
      foreach key [list "t [$tap getName]" "g [$gate getName]" "l [$leaf getName]"] {
        dict set sums $key [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0} + $x]
        dict incr sums "$key count"
      }
      lappend rows [list $flop [$tap getName] [$gate getName] [$leaf getName] $x]
    }
    set keyed {}
    foreach row $rows {
      lassign $row flop tap gate leaf x
      set means {}
      foreach key [list "t $tap" "g $gate" "l $leaf"] {
        lappend means [expr {[dict get $sums $key] / [dict get $sums "$key count"]}]
      }
      lassign $means tap_x gate_x leaf_x
      lappend keyed [list $tap_x $tap $gate_x $gate $leaf_x $leaf $x $flop]
    }
    foreach index {6 5 4 3 2 1 0} {
      set type [expr {$index % 2 == 0 ? "-integer" : "-ascii"}]
      set keyed [lsort $type $direction -index $index $keyed]
    }
    return [lmap item $keyed { lindex $item 7 }]
  }
}

set block [ord::get_db_block]

# the first stage of the reset synchronizer may never drive a scan output
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[::scan_order::is_flop $inst]} {
      lappend first_stage [$inst getName]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend nets [$output getNet] }
      }
    }
  }
}

set unused {}
for {set chain 0} {[$block findInst "scan_in_buffer_$chain"] ne "NULL"} {incr chain} {
  set start [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set output_buffer [$block findInst "scan_out_buffer_$chain"]

  # the chain as stitched
  set flops {}
  set net $start
  while 1 {
    lassign [::scan_order::next_flop $net] flop buffers
    lappend unused {*}$buffers
    if {$flop eq ""} break
    if {[string match spare_* [$flop getName]]} { error "scan_order: spare flop [$flop getName] is on chain $chain" }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set end $net
  while {[[[$output_buffer findITerm A] getNet] getName] ne [$end getName]} {
    set next ""
    foreach iterm [$end getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ne $output_buffer} {
        set next $inst
      }
    }
    if {$next eq ""} { error "scan_order: chain $chain does not end at scan_out_buffer_$chain" }
    lappend unused $next
    set end [[$next findITerm Y] getNet]
  }

  set half [expr {[llength $flops] / 2}]
  set order [concat [::scan_order::order [lrange $flops 0 $half-1] -increasing] \
    [::scan_order::order [lrange $flops $half end] -decreasing]]
  if {[[lindex $order end] getName] in $first_stage} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  # stitch again
  set previous $start
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous

  set changes 0
  foreach old $flops new $order { if {$old ne $new} { incr changes } }
  puts "scan_order: chain $chain, [llength $order] flops, $changes places changed"
}

# Buffers that drove only scan inputs are left without a load, the last of a chain of them first.
# They go in name order, because the order of deletion decides which slots later cells take, and the
# detailed router visits cells in slot order.
set removed 0
set unused [lmap name [lsort -unique [lmap buffer $unused { $buffer getName }]] { [ord::get_db_block] findInst $name }]
while 1 {
  set left {}
  foreach buffer $unused {
    set net [[$buffer findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend left $buffer
      continue
    }
    # through the timer's own network edits, which keep it consistent with the database
    set net_name [expr {$net ne "NULL" ? [$net getName] : ""}]
    delete_instance [get_cells [$buffer getName]]
    if {$net_name ne ""} { delete_net [get_nets $net_name] }
    incr removed
  }
  if {[llength $left] == [llength $unused]} break
  set unused $left
}
puts "scan_order: $removed buffers without a load removed"
