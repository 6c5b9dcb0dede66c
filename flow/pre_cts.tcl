# Clock tree settings, read before clock_tree_synthesis.
#
# The platform estimates clock wires at 51 ohm/um, a figure for the lowest layers. The tree's wires
# are routed on M4 to M7, where M4 and M5 have about 20 ohm/um and M6 and M7 about 12, so the
# builder is given M5's figures. With the stock figure it saw long wires as slow and built a
# deeper tree (latency up to 604 ps at the slow corner in the second route, runs/second_route.rst).
set_wire_rc -clock -layer M5

# The stock run used BUFx24 for every level, which loads each driver with the largest input pin.
# The tree gets x4 to x12 buffers. The root buffer also serves as the root of each of the 142 gated
# branches, and BUFx24 roots placed side by side at the end of a row beside a line macro gave the
# worst static drop of the first closure run (2.55% on VDD, runs/closure_run1.rst), so the roots
# are BUFx12 as well. Clock nets keep the LEF's width and spacing from the tree to the final layout
# (the plan, clocking).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -apply_ndr none]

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

# clock gates on input port paths
# A clock gate whose enable comes from an input port sits at the top of its branch, about 150 ps
# before the mean arrival that the input budgets count from, so its enable has the least time of
# any port path. The ECO of the first closure run left output_unit.port_gate 8.0 ps short at SS,
# with 69.6 ps of the RVT gate's enable setup in the path. These gates are SLVT, whose enable setup
# is about 20 ps shorter. The flow's repair may not size clock gates, so it is done here.
set inputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni {clk rst_n scan_en} && [get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set fast [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set inst [[[$path_end vertex] pin] instance]
  if {![string match ICG* [get_property $inst ref_name]]} continue
  set gate [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $inst]]]
  $gate swapMaster $fast
  puts "pre_cts: [$gate getName] to ICGx1_ASAP7_75t_SL, its enable timed from an input port"
}
