# Chains run in horizontal bands of equal flop count, east along the upper half of the band and
# back west along the lower half, so that both ends of every chain lie near the scan pins on the
# west edge. Along each half the flops of one clock gate follow each other, because the skew
# between gated branches falls on the QN to SI paths and each crossing costs hold buffers.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

# Spare flops stay off the chains: their clock is tied low, so they could never shift.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 2 $flops]

# the first stage of the reset synchronizer may never drive a scan output
set first_stage {}
set nets [list [[$block findBTerm rst_n] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend first_stage [$inst getName]
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# flops sorted by the mean x of their clock gate's flops, then by their own x
proc order_by_gate {flops direction} {
  set sums {}
  foreach flop $flops {
    lassign $flop inst x y clock
    dict incr sums $clock $x
    dict incr sums "$clock count"
  }
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y clock
    lappend keyed [list [expr {[dict get $sums $clock] / [dict get $sums "$clock count"]}] $clock $x $flop]
  }
  set keyed [lsort -index 1 [lsort $direction -integer -index 2 $keyed]]
  return [lmap item [lsort $direction -integer -index 0 $keyed] {lindex $item 3}]
}

set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [order_by_gate [lrange $band $half end] -increasing] \
    [order_by_gate [lrange $band 0 [expr {$half - 1}]] -decreasing]]
  if {[[lindex $order end 0] getName] in $first_stage} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  # port buffers, placed on the chain's end flops until legalization
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm Y] connect $previous
  $input_buffer setLocation {*}[[lindex $order 0 0] getLocation]
  $input_buffer setPlacementStatus PLACED

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL, and the tie cell goes once the chain drives the port
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output_port getNet]
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $output_port disconnect
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  set output_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$output_buffer findITerm Y] connect $buffered
  $output_port connect $buffered
  $output_buffer setLocation {*}[[lindex $order end 0] getLocation]
  $output_buffer setPlacementStatus PLACED

  puts "scan stitch: chain $chain has [llength $order] flops"
}

global_connect
