# Each timing view is written in a session of its own, with only its corner's Liberty read,
# because with several corners loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set corner $::env(CORNERS)

# The model would count the neighbour's driver into every arc, the clock's too, so the views are
# timed from the functional constraints without set_driving_cell.
set ::clock_tree_built 1
set stream [open flow/constraints/func.sdc]
set constraints [read $stream]
close $stream
eval [regsub -all -line {^set_driving_cell .*$} $constraints {}]

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/chert_cac_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/chert_cac.lef
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/chert_cac.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $::env(RESULTS_DIR)/chert_cac.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/chert_cac.spef
  file copy -force flow/constraints/func.sdc $::env(RESULTS_DIR)/chert_cac_func.sdc
  file copy -force flow/constraints/shift.sdc $::env(RESULTS_DIR)/chert_cac_shift.sdc
}
