# Butterfly-MLD top with its eight tiles: implementation settings for sign-off
include = "signoff/mld_top.limits.toml"
design = "designs/mld_top.json"
patience = 4

[files]
synth = "build/synth/mld_top/synth.v"
def = "build/flow/mld_top/final.def"
gds = "build/flow/mld_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mld_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_top_shift.sdc"]

# SRAMs, with the project's own models (the kit has none for 64x28)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# the hardened tile, placed eight times
[[macro]]
name = "mld_tile"
lef = "build/flow/mld_tile/mld_tile.lef"
gds = "build/flow/mld_tile/final.gds"
lib = { slow = "build/flow/mld_tile/mld_tile_ss.lib", typical = "build/flow/mld_tile/mld_tile_tt.lib", fast = "build/flow/mld_tile/mld_tile_ff.lib" }

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and passes the two-flop reset synchronizer"

# threshold set crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req_q", "u_cfg_cdc.ack_q"]
reason = "request and acknowledge toggles of the threshold set crossing"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_q"]
reason = "the snapshot is held from the request toggle until the acknowledge returns, and is copied only on a synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after a first placement"

# AHB-Lite slave without wait states or error responses
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the registers answer every transfer in its data phase with OKAY, so HREADYOUT is always high and HRESP always low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a word decoded on haddr[7:2] and only word writes take effect; SEQ and NONSEQ transfers are served alike, so only htrans[1] is read"
