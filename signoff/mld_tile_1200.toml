# Butterfly-MLD tile, 1.2 GHz grade: implementation settings for sign-off
include = "signoff/mld_tile_1200.limits.toml"
design = "designs/mld_tile.json"

[files]
synth = "build/synth/mld_tile/synth.v"
def = "build/flow/mld_tile/final.def"
gds = "build/flow/mld_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mld_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_tile_shift.sdc"]

# survivor, context and R row from the west neighbour, threshold set from the top
[[timing.port]]
name = ["west_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.020, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the same inputs in scan shift: a quarter of the period, with the functional hold budget
[[timing.port]]
name = ["west_*", "cfg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.020, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# survivors to the east neighbour, path entries to the path memory
[[timing.port]]
name = ["east_*", "path_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4.0

# scan ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after a first placement"
