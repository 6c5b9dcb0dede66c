run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synthesis_script noabc,global placement,-68.6,-5058.9,,,,,
synthesis_script stock,global placement,-16.3,-49.3,,,,7946,50536
scan_enable_timing before,global placement,-19.6,-2472.7,,,,,
scan_enable_timing after,global placement,21.1,0.0,,,,7956,50428
first_clock_tree,clock tree,-1.5,-3.3,7.7,,,9707,67402
window_cluster_fence,global placement,-118.6,-3380.7,,,,,
window_cluster_fence no region,global placement,24.1,0.0,,,,7955,50523
scan_chain_order by location,clock tree,1.6,0.0,-45.4,,,,
scan_chain_order by clock gate,clock tree,0.1,0.0,7.0,,,8940,56689
ci_place c0a6523,global placement,7.4,0.0,,,,8125,50786
first_route,detailed route (stopped),-0.4,-0.4,10.0,0,3276,,
second_route c0a6523,detailed route (stopped),-45.3,-365.0,10.0,0,3739,,
third_route 806968a,global route,1.0,0.0,9.8,0,,8872,60395
third_route 806968a,final report (extracted),14.0,0.0,-8.1,0,0,,
first_signoff 806968a,sign-off (base),14.2,0.0,-8.1,0,0,8725,55361
timing_eco 806968a,sign-off (ECO variant),14.8,0.0,3.4,0,0,8742,55533
tree_stage trial,global route,-3.2,-4.3,,0,,,
tree_stage trial,detailed route,,,,0,0,,
closure_run1 0e57dec,sign-off (ECO variant),9.6,0.0,-7.8,0,0,8833,56290
closure_run2 66ef764,sign-off (ECO variant; 1696 router markers),8.5,0.0,4.8,0,1696,8672,56205
release_1.0 4888200,sign-off (ECO variant),6.7,0.0,3.3,0,0,8672,56205
release_1.1 afa5a1d,sign-off (ECO variant),6.7,0.0,3.3,0,0,8672,56205
release_1.2 71ca735,sign-off (ECO variant),12.8,0.0,8.8,0,0,8307,52827
release_1.3 82479ad,sign-off (ECO variant),24.6,0.0,4.4,0,0,8448,53855
release_1.4 29b634e,global placement (stopped in spare-cell insertion),,,,,,,
release_1.4 6b4268b,sign-off (ECO variant),6.5,0.0,8.8,0,0,8416,53657
