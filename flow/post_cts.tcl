# The port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the timing repair of the stage runs after them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Wide leaves are split, then macros and port registers are brought to the mean register arrival
# at the slow corner (clock_balance.tcl). The placement estimate of a leaf's slew is about 20 ps
# below the routed one, so leaves are split from 35 ps, and from 50 um of half perimeter.
source flow/clock_balance.tcl
::clock_balance::split_leaves slow 35.0 50.0
estimate_parasitics -placement
::clock_balance::run slow

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
