source flow/constraints/func.sdc

# Placement and repair see scan_en free, so that the shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]

# scan_en is held low in functional mode and changes only in shift mode, at 10 ns. Its paths
# get eleven cycles here, as in shift, and keep their hold check at the launch edge, so that
# repair does not size the scan enable tree for 889 ps.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]
