# Kyllini-SDE low-power revision, the specification's limits for the level kyllini_sde_lp: those of the level
# kyllini_sde, in its outline, with the power at the workload at least 15% below release 1.3's 85.0 mW
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram_256x128 = 1.0
# the workload run that gave release 1.3 its 85.0 mW, over the whole run, so that both figures compare
workload = "+test=workload +seed=1"

[timing]
max_delay_ns = 0.84

# core clock 1.188 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.008, 0.025]

# APB clock 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# pixels from the rectifier on the west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# guide luma from the DMA across the die
[[timing.port]]
name = "lum_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

# depth to the stitcher on the east edge
[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# one tile per 16,448 cycles, from the workload's FIGURE tile_cycles line
[[goal]]
figure = "bench_tile_cycles"
max = 16448

# guide beat to depth beat, from the workload's FIGURE slice_latency line
[[goal]]
figure = "bench_slice_latency"
max = 7

# outline of the frozen RTL: the core at 52% starting utilization, 1.6 to 1, with its margins
[[goal]]
figure = "die_area_um2"
max = 71640

# power at the workload, typical corner, macros included: 15% below release 1.3's 85.0 mW
[[goal]]
figure = "power_mw"
max = 72.2
