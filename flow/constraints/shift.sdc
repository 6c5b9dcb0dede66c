create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# tester timing at 100 MHz
# scan_en is left free and timed as a tester input, so that its changes into and out of shift are
# checked at the SE pin of every flop and clock gate. Held at 1 it would also stop the rising edge
# at the kit's clock gates in a plain OpenSTA run.
set_input_delay {*}$outside -max 4000 [get_ports {pi_valid pi_data[*] pi_sof pi_eol pi_eof po_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pi_valid pi_data[*] pi_sof pi_eol pi_eof po_ready scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset, west edge
# rst_n is asynchronous at the pin and reaches only the first stage of its synchronizer. It is
# timed from the pin with no outside delay, bounded by 889 ps instead of a setup check, and
# has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
