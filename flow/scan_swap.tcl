# SDFH has only QN, like DFFHQN, so the functional data path keeps its polarity and
# only the chains invert. SE goes to scan_en now, SI is connected when the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$flop getName]
  set clock [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm D] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan swap: $swapped flops now SDFH, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops have no scan twin"
}
