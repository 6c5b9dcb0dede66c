create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in functional mode, which opens every clock gate to its own enable only
set_case_analysis 0 [get_ports scan_en]

# neighbours abut the strip
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram Liberty views are typical only, so their delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream, north edge
set_input_delay {*}$outside -max 320 [get_ports {pi_valid pi_data[*] pi_sof pi_eol pi_eof}]
set_input_delay {*}$outside -min 0 [get_ports {pi_valid pi_data[*] pi_sof pi_eol pi_eof}]
set_output_delay {*}$outside -max 400 [get_ports pi_ready]
set_output_delay {*}$outside -min 0 [get_ports pi_ready]

# output stream, south edge
set_input_delay {*}$outside -max 400 [get_ports po_ready]
set_input_delay {*}$outside -min 0 [get_ports po_ready]
set_output_delay {*}$outside -max 355 [get_ports {po_valid po_data[*] po_sof po_eol po_eof}]
set_output_delay {*}$outside -min 0 [get_ports {po_valid po_data[*] po_sof po_eol po_eof}]

# scan ports, west edge
set_input_delay {*}$outside -max 320 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset, west edge
# rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer. It is
# timed from the pin with no outside delay, bounded by one period instead of a setup check, and
# has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
