# The port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the timing repair of the stage runs after them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# macros and port registers to the mean register arrival at the slow corner (clock_balance.tcl)
source flow/clock_balance.tcl
::clock_balance::run slow

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
