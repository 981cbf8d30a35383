include = "signoff/pic_lane_1300.limits.toml"
design = "designs/pic_lane_1300.json"

[files]
synth = "build/pic_lane_1300/out/synth.v"
def = "build/pic_lane_1300/out/final.def"
gds = "build/pic_lane_1300/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pic_lane_1300.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_lane_1300.shift.sdc"]

# memories

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# port budgets, derived from the top's for the grade in the constraints reference

[[timing.port]]
name = ["lookup_req_*"]
modes = ["func", "shift"]
input_ns = [0.025, 0.536]

[[timing.port]]
name = ["lookup_rsp_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.546]

[[timing.port]]
name = ["slice_*", "table_*", "lane_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4615]
output_ns = [0.0, 0.4615]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4615]
output_ns = [0.0, 0.4615]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"
