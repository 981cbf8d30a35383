include = "signoff/pic_top_1300_eco1.limits.toml"
design = "designs/pic_top_1300_eco1.json"

# clk_evt is divided from the core PLL and timed with clk_core
related_clocks = [["clk_core", "clk_evt"]]

[files]
# the patched RTL's synthesis by the frozen script, the reference netlist
synth = "build/pic_top_1300_eco1/out/synth.v"
def = "build/pic_top_1300_eco1/out/final.def"
gds = "build/pic_top_1300_eco1/out/final.gds"

# ECO 1 edits the released routed top and leaves the rest as it was
[frozen]
start = "build/pic_top_1300/out/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
except = ["_21223_", "_21224_", "hold20543", "hold20544", "hold20545", "hold20688", "hold21253", "_12579_"]
reason = "removed by the ECO: the operation-3 term gate and the inverter and hold buffers that only served it and the net _12579_, the term's own output, whose wiring runs on M5 to M7 from the term gate to the rejection gate and goes with it"

[[mode]]
name = "func"
sdc = ["constraints/pic_top_1300.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_top_1300.shift.sdc"]

# memories, the lane's too

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

# hardened lane, as released

[[macro]]
name = "pic_lane"
lef = "build/pic_lane_1300/out/pic_lane.lef"
gds = "build/pic_lane_1300/out/final.gds"
lib = { slow = "build/pic_lane_1300/out/pic_lane_SS.lib", typical = "build/pic_lane_1300/out/pic_lane_TT.lib", fast = "build/pic_lane_1300/out/pic_lane_FF.lib" }

# port budgets beyond the specification's: scan ports, and the shift mode

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["lookup*"]
modes = ["shift"]
input_ns = [0.025, 0.3046]
output_ns = [0.0, 0.3323]

[[timing.port]]
name = ["evt_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.7385]
output_ns = [0.0, 0.7385]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["desc_in", "desc_out"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_evt_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain and used synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request*", "u_apb_reset_sync.sync_n*"]
to = ["u_sequencer.u_request_sync.meta*", "u_sequencer.u_live_sync.meta*"]
reason = "APB command request and the APB reset state, each into a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.core_ack*", "u_sequencer.core_busy*", "u_sequencer.core_wait*"]
to = ["u_apb.u_ack_sync.meta*", "u_apb.u_busy_sync.meta*", "u_apb.u_wait_sync.meta*"]
reason = "acknowledge and core state back to pclk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_register*", "u_apb.g_data*"]
reason = "command and data held by the APB side while the request is high, copied by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.command_data*"]
reason = "read result held by the core while the acknowledge is high, loaded by the APB side once the synchronized acknowledge is seen"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

[[allow]]
what = "unread_input"
names = ["evt_data[22]", "evt_data[23]", "paddr[0]", "paddr[1]"]
reason = "the interface ignores event bits 23:22 and the byte offset of APB addresses"

# ECO 1's own targets, derived from the patch and the released netlist before
# the ECO stage first ran: the operation-3 term gate (OR3x2, the term's
# complement), its inverter and five hold buffers removed; three readers of
# the term narrowed in place (AO221x2 and AO221x1 to OR3, AND3x1 to AND2x2);
# no logic cell added and none moved; 14 nets rewired (3 lose a pin, 10 have
# pins moved, 1 gains one) and 7 removed. New cells may only be fillers of the
# 43 freed sites.

[[goal]]
figure = "cells_removed"
min = 7
max = 7

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 43

[[goal]]
figure = "nets_rerouted"
max = 21
