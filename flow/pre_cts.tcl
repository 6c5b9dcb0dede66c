# Clock tree settings, read before clock_tree_synthesis.
#
# The platform estimates clock wires at 51 ohm/um, a figure for the lowest layers. The tree's wires
# are routed on M4 to M7, where M4 and M5 have about 20 ohm/um and M6 and M7 about 12, so the
# builder is given M5's figures. With the stock figure it saw long wires as slow and built a
# deeper tree (latency up to 604 ps at the slow corner in the second route, runs/second_route.rst).
set_wire_rc -clock -layer M5

# The stock run used BUFx24 for every level, which loads each driver with the largest input pin.
# The tree gets x4 to x12 buffers for its levels and BUFx24 only at the root. Clock nets keep the
# LEF's width and spacing from the tree to the final layout (the plan, clocking).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -apply_ndr none]

# macro clock gates
# An ICGx1 drove each macro's clock pin with 390 ps of slew at SS once routed,
# against Liberty's 320 ps (runs/timing_eco.rst). The gate of each macro is an ICGx4.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICGx* [[$gate getMaster] getName]]} {
      $gate swapMaster $strong
      puts "pre_cts: [$gate getName] to ICGx4 for [$inst getName]"
    }
  }
}
