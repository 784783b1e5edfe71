# Inula-CLB sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 29,000 synthesized cells, the count of the full design with the
# control staging at its deepest (12 entries); this is twice that, as a ceiling
cells = 58000

[limits]
ir_drop_pct = 3

[timing]
# each crossing and asynchronous input is bounded to one core clock period
max_delay_ns = 1.0

# clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift runs every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# drivers and loads, both modes
[[timing.port]]
name = ["phy_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["chi_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# functional budgets, outside the block
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["chi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift budgets, half the shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates from the specification, per macro
[power.macro_mw]
fakeram_256x128 = 5.0
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0

# one frame per cycle in each direction, each with one DAT and one control flit
[[goal]]
figure = "bench_tx_frames_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rx_frames_per_cycle"
min = 1.0

# latency without contention
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 7

# outline frozen with the RTL: 2:1, at 46% starting utilization of the synthesized cells and
# the 19 macros (core 249.5 x 123.7 um)
[[goal]]
figure = "die_area_um2"
max = 31700
