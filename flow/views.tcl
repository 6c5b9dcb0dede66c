# Each timing view is written in a session of its own, with only its corner's Liberty read,
# because with several corners loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set step "the final layout of the eco step (eco/6_final.odb)"
file mkdir $views

proc label {path text} {
  set stream [open $path]
  set body [read $stream]
  close $stream
  set stream [open $path w]
  puts $stream $text
  puts -nonewline $stream $body
  close $stream
}

# parasitics
# ASAP7 has one set of extraction rules, so the maximum RC view (slow) and the minimum RC view
# (fast) come from the same rules, and the two files differ only in their date line. The via
# resistances are those of sign-off's own extraction, which both views then equal.
set rc [dict get {slow rcmax fast rcmin} $corner]
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/chert_cac_$rc.spef
read_spef $views/chert_cac_$rc.spef

# The model would count the neighbour's driver into every arc, the clock's too, so the views are
# timed from the functional constraints without set_driving_cell.
set ::clock_tree_built 1
set stream [open flow/constraints/func.sdc]
set constraints [read $stream]
close $stream
eval [regsub -all -line {^set_driving_cell .*$} $constraints {}]

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/chert_cac_$corner.lib
label $views/chert_cac_$corner.lib "/* written by make views (flow/views.tcl) from $step, $corner corner */"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/chert_cac.lef
  label $views/chert_cac.lef "# written by make views (flow/views.tcl) from $step"
  write_verilog -remove_cells [find_physical_only_masters] $views/chert_cac.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/chert_cac.gds
  file copy -force flow/constraints/func.sdc $views/chert_cac_func.sdc
  file copy -force flow/constraints/shift.sdc $views/chert_cac_shift.sdc
}
