kind = "block"
kit = "asap7"

# twice the planned 30,000 cells
cells = 60000

[limits]
# lane share of the 3% drop, with 1.0% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# the 1.2 GHz figures scaled with the clock
macro_mw.fakeram_256x128 = 4.33

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7692
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.025]

# the 1.2 GHz grade's outline, so that either grade fits the chip's floorplan: 70.416 x 207.36 um from the 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14610
