kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 0.3

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# neighbours abut the strip, so every port sees the same driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pi_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["po_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["pi_valid", "pi_data", "pi_sof", "pi_eol", "pi_eof"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["po_valid", "po_data", "po_sof", "po_eol", "po_eof"]
modes = ["func"]
output_ns = [0.0, 0.355]

# scan ports in functional mode, held like the pixel ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

# tester timing for shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one output pixel per cycle inside a frame, with no stall on either side
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.999

# five stripe lines of 512 pixels plus 24 cycles, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 2584

# outline at RTL freeze: die 334.692 x 86.940 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 29100
