# Waitara-RME: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned size is about 52,000 cells; the ceiling is twice that
cells = 104000

# static drop of 3% per rail at 1.25 times the virus power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7; M8 and M9 carry the top's grid
[routing]
top_layer = "M7"

# SRAM power for IR analysis, at 800 MHz with every cycle active
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.5, fakeregfile_128x64 = 3.0 }

# core and AXI4-Lite clocks in the functional and memory BIST modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

# scan shift clock, driven on the functional clock pins
[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# west edge: ingress streams, receive pipeline adjacent
[[timing.port]]
name = ["rts_*", "rcv_*", "cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east edge: get requests and triggers, transmit scheduler across the die
[[timing.port]]
name = ["get_*", "trg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# north edge: AXI4-Lite, 1.1 ns of its 2.5 ns period
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# other ports in the functional and memory BIST modes
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the testbench's sustained workload and latency runs
[[goal]]
figure = "bench_match_ops_pct"
min = 100

[[goal]]
figure = "bench_cpl_ops_pct"
min = 100

[[goal]]
figure = "bench_rts_get_latency_cycles"
max = 10

# outline fixed at RTL freeze: die 340.578 x 172.530 um (core 336.258 x 168.210 um) for 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58759.0
max = 58761.0
