# ECO 1 keeps the limits of the released top that it starts from
kind = "block"
kit = "asap7"

# twice the planned 30,000 own cells
cells = 60000

[limits]
# top share of the 3% drop, with 2.0% inside a lane
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# the 1.2 GHz figures scaled with the clock
macro_mw.fakeram_256x64 = 3.25
macro_mw.fakeram7_256x256 = 6.5

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_evt"]
modes = ["func"]
period_ns = 1.5384
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 0.7142
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.025]

# port budgets in functional mode, at the 1.2 GHz budgets' share of the period

[[timing.port]]
name = ["lookup*"]
modes = ["func"]
input_ns = [0.025, 0.3046]
output_ns = [0.0, 0.3323]

[[timing.port]]
name = ["evt_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.7385]
output_ns = [0.0, 0.7385]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["desc_in", "desc_out"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency

[[goal]]
figure = "leaf_cycles_times_pipelines"
value = "bench_leaf_cycles * bench_rewrite_pipelines"
max = 64

[[goal]]
figure = "bench_lookup_cycles"
max = 5

[[goal]]
figure = "bench_desc_cycles"
min = 2
max = 2

# the 1.2 GHz grade's outline, so that either grade fits the chip's floorplan: 649.512 x 325.080 um, eight lanes and 10 um channels, aspect about 2:1
[[goal]]
figure = "die_area_um2"
max = 211250
