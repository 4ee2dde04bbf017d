# Butterfly-MLD top that ships, after the second metal-only ECO on the routed top
include = "signoff/mld_top.limits.toml"
design = "designs/mld_top_eco2.json"
patience = 4

# The netlist synthesized from the RTL with both changes, and the top after stage 13
[files]
synth = "build/eco2/synth/mld_top/synth.v"
def = "build/flow/mld_top_eco2/final.def"
gds = "build/flow/mld_top_eco2/final.gds"

# The second change's constraint, which replaces the first's: the path of
# the list-empty event flag across the crossing
[[mode]]
name = "func"
sdc = ["constraints/mld_top_func.sdc", "eco/list_emptied_reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_top_shift.sdc", "eco/list_emptied_reset.sdc"]

[frozen]
start = "build/flow/mld_top/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "both changes of function are made in metal alone, the second on the first, from the routed base top: spare cells are reconnected and nets rerouted, and no cell is added, removed, moved or resized"

[power]
sources.VDD = [["M9", 8.720, 25.0], ["M9", 8.720, 75.0], ["M9", 8.720, 125.0], ["M9", 8.720, 175.0], ["M9", 18.720, 25.0], ["M9", 18.720, 75.0], ["M9", 18.720, 125.0], ["M9", 18.720, 175.0], ["M9", 28.720, 25.0], ["M9", 28.720, 75.0], ["M9", 28.720, 125.0], ["M9", 28.720, 175.0], ["M9", 38.720, 25.0], ["M9", 38.720, 75.0], ["M9", 38.720, 125.0], ["M9", 38.720, 175.0], ["M9", 48.720, 25.0], ["M9", 48.720, 75.0], ["M9", 48.720, 125.0], ["M9", 48.720, 175.0], ["M9", 58.720, 25.0], ["M9", 58.720, 75.0], ["M9", 58.720, 125.0], ["M9", 58.720, 175.0], ["M9", 68.720, 25.0], ["M9", 68.720, 75.0], ["M9", 68.720, 125.0], ["M9", 68.720, 175.0], ["M9", 78.720, 25.0], ["M9", 78.720, 75.0], ["M9", 78.720, 125.0], ["M9", 78.720, 175.0], ["M9", 88.720, 25.0], ["M9", 88.720, 75.0], ["M9", 88.720, 125.0], ["M9", 88.720, 175.0], ["M9", 98.720, 25.0], ["M9", 98.720, 75.0], ["M9", 98.720, 125.0], ["M9", 98.720, 175.0], ["M9", 108.720, 25.0], ["M9", 108.720, 75.0], ["M9", 108.720, 125.0], ["M9", 108.720, 175.0], ["M9", 118.720, 25.0], ["M9", 118.720, 75.0], ["M9", 118.720, 125.0], ["M9", 118.720, 175.0], ["M9", 128.720, 25.0], ["M9", 128.720, 75.0], ["M9", 128.720, 125.0], ["M9", 128.720, 175.0], ["M9", 138.720, 25.0], ["M9", 138.720, 75.0], ["M9", 138.720, 125.0], ["M9", 138.720, 175.0], ["M9", 148.720, 25.0], ["M9", 148.720, 75.0], ["M9", 148.720, 125.0], ["M9", 148.720, 175.0], ["M9", 158.720, 25.0], ["M9", 158.720, 75.0], ["M9", 158.720, 125.0], ["M9", 158.720, 175.0], ["M9", 168.720, 25.0], ["M9", 168.720, 75.0], ["M9", 168.720, 125.0], ["M9", 168.720, 175.0], ["M9", 178.720, 25.0], ["M9", 178.720, 75.0], ["M9", 178.720, 125.0], ["M9", 178.720, 175.0], ["M9", 188.720, 25.0], ["M9", 188.720, 75.0], ["M9", 188.720, 125.0], ["M9", 188.720, 175.0], ["M9", 198.720, 25.0], ["M9", 198.720, 75.0], ["M9", 198.720, 125.0], ["M9", 198.720, 175.0], ["M9", 208.720, 25.0], ["M9", 208.720, 75.0], ["M9", 208.720, 125.0], ["M9", 208.720, 175.0], ["M9", 218.720, 25.0], ["M9", 218.720, 75.0], ["M9", 218.720, 125.0], ["M9", 218.720, 175.0], ["M9", 228.720, 25.0], ["M9", 228.720, 75.0], ["M9", 228.720, 125.0], ["M9", 228.720, 175.0], ["M9", 238.720, 25.0], ["M9", 238.720, 75.0], ["M9", 238.720, 125.0], ["M9", 238.720, 175.0], ["M9", 248.720, 25.0], ["M9", 248.720, 75.0], ["M9", 248.720, 125.0], ["M9", 248.720, 175.0], ["M9", 258.720, 25.0], ["M9", 258.720, 75.0], ["M9", 258.720, 125.0], ["M9", 258.720, 175.0], ["M9", 268.720, 25.0], ["M9", 268.720, 75.0], ["M9", 268.720, 125.0], ["M9", 268.720, 175.0], ["M9", 278.720, 25.0], ["M9", 278.720, 75.0], ["M9", 278.720, 125.0], ["M9", 278.720, 175.0], ["M9", 288.720, 25.0], ["M9", 288.720, 75.0], ["M9", 288.720, 125.0], ["M9", 288.720, 175.0], ["M9", 298.720, 25.0], ["M9", 298.720, 75.0], ["M9", 298.720, 125.0], ["M9", 298.720, 175.0], ["M9", 308.720, 25.0], ["M9", 308.720, 75.0], ["M9", 308.720, 125.0], ["M9", 308.720, 175.0], ["M9", 318.720, 25.0], ["M9", 318.720, 75.0], ["M9", 318.720, 125.0], ["M9", 318.720, 175.0], ["M9", 328.720, 25.0], ["M9", 328.720, 75.0], ["M9", 328.720, 125.0], ["M9", 328.720, 175.0], ["M9", 338.720, 25.0], ["M9", 338.720, 75.0], ["M9", 338.720, 125.0], ["M9", 338.720, 175.0], ["M9", 348.720, 25.0], ["M9", 348.720, 75.0], ["M9", 348.720, 125.0], ["M9", 348.720, 175.0], ["M9", 358.720, 25.0], ["M9", 358.720, 75.0], ["M9", 358.720, 125.0], ["M9", 358.720, 175.0], ["M9", 368.720, 25.0], ["M9", 368.720, 75.0], ["M9", 368.720, 125.0], ["M9", 368.720, 175.0], ["M9", 378.720, 25.0], ["M9", 378.720, 75.0], ["M9", 378.720, 125.0], ["M9", 378.720, 175.0], ["M9", 388.720, 25.0], ["M9", 388.720, 75.0], ["M9", 388.720, 125.0], ["M9", 388.720, 175.0], ["M9", 398.720, 25.0], ["M9", 398.720, 75.0], ["M9", 398.720, 125.0], ["M9", 398.720, 175.0], ["M9", 408.720, 25.0], ["M9", 408.720, 75.0], ["M9", 408.720, 125.0], ["M9", 408.720, 175.0], ["M9", 418.720, 25.0], ["M9", 418.720, 75.0], ["M9", 418.720, 125.0], ["M9", 418.720, 175.0], ["M9", 428.720, 25.0], ["M9", 428.720, 75.0], ["M9", 428.720, 125.0], ["M9", 428.720, 175.0], ["M9", 438.720, 25.0], ["M9", 438.720, 75.0], ["M9", 438.720, 125.0], ["M9", 438.720, 175.0], ["M9", 448.720, 25.0], ["M9", 448.720, 75.0], ["M9", 448.720, 125.0], ["M9", 448.720, 175.0], ["M9", 458.720, 25.0], ["M9", 458.720, 75.0], ["M9", 458.720, 125.0], ["M9", 458.720, 175.0], ["M9", 468.720, 25.0], ["M9", 468.720, 75.0], ["M9", 468.720, 125.0], ["M9", 468.720, 175.0], ["M9", 478.720, 25.0], ["M9", 478.720, 75.0], ["M9", 478.720, 125.0], ["M9", 478.720, 175.0], ["M9", 488.720, 25.0], ["M9", 488.720, 75.0], ["M9", 488.720, 125.0], ["M9", 488.720, 175.0], ["M9", 498.720, 25.0], ["M9", 498.720, 75.0], ["M9", 498.720, 125.0], ["M9", 498.720, 175.0], ["M9", 508.720, 25.0], ["M9", 508.720, 75.0], ["M9", 508.720, 125.0], ["M9", 508.720, 175.0], ["M9", 518.720, 25.0], ["M9", 518.720, 75.0], ["M9", 518.720, 125.0], ["M9", 518.720, 175.0], ["M9", 528.720, 25.0], ["M9", 528.720, 75.0], ["M9", 528.720, 125.0], ["M9", 528.720, 175.0], ["M9", 538.720, 25.0], ["M9", 538.720, 75.0], ["M9", 538.720, 125.0], ["M9", 538.720, 175.0], ["M9", 548.720, 25.0], ["M9", 548.720, 75.0], ["M9", 548.720, 125.0], ["M9", 548.720, 175.0], ["M9", 558.720, 25.0], ["M9", 558.720, 75.0], ["M9", 558.720, 125.0], ["M9", 558.720, 175.0], ["M9", 568.720, 25.0], ["M9", 568.720, 75.0], ["M9", 568.720, 125.0], ["M9", 568.720, 175.0], ["M9", 578.720, 25.0], ["M9", 578.720, 75.0], ["M9", 578.720, 125.0], ["M9", 578.720, 175.0], ["M9", 588.720, 25.0], ["M9", 588.720, 75.0], ["M9", 588.720, 125.0], ["M9", 588.720, 175.0], ["M9", 598.720, 25.0], ["M9", 598.720, 75.0], ["M9", 598.720, 125.0], ["M9", 598.720, 175.0], ["M9", 608.720, 25.0], ["M9", 608.720, 75.0], ["M9", 608.720, 125.0], ["M9", 608.720, 175.0], ["M9", 618.720, 25.0], ["M9", 618.720, 75.0], ["M9", 618.720, 125.0], ["M9", 618.720, 175.0], ["M9", 628.720, 25.0], ["M9", 628.720, 75.0], ["M9", 628.720, 125.0], ["M9", 628.720, 175.0], ["M9", 638.720, 25.0], ["M9", 638.720, 75.0], ["M9", 638.720, 125.0], ["M9", 638.720, 175.0], ["M9", 648.720, 25.0], ["M9", 648.720, 75.0], ["M9", 648.720, 125.0], ["M9", 648.720, 175.0], ["M9", 658.720, 25.0], ["M9", 658.720, 75.0], ["M9", 658.720, 125.0], ["M9", 658.720, 175.0]]
sources.VSS = [["M9", 6.080, 25.0], ["M9", 6.080, 75.0], ["M9", 6.080, 125.0], ["M9", 6.080, 175.0], ["M9", 16.080, 25.0], ["M9", 16.080, 75.0], ["M9", 16.080, 125.0], ["M9", 16.080, 175.0], ["M9", 26.080, 25.0], ["M9", 26.080, 75.0], ["M9", 26.080, 125.0], ["M9", 26.080, 175.0], ["M9", 36.080, 25.0], ["M9", 36.080, 75.0], ["M9", 36.080, 125.0], ["M9", 36.080, 175.0], ["M9", 46.080, 25.0], ["M9", 46.080, 75.0], ["M9", 46.080, 125.0], ["M9", 46.080, 175.0], ["M9", 56.080, 25.0], ["M9", 56.080, 75.0], ["M9", 56.080, 125.0], ["M9", 56.080, 175.0], ["M9", 66.080, 25.0], ["M9", 66.080, 75.0], ["M9", 66.080, 125.0], ["M9", 66.080, 175.0], ["M9", 76.080, 25.0], ["M9", 76.080, 75.0], ["M9", 76.080, 125.0], ["M9", 76.080, 175.0], ["M9", 86.080, 25.0], ["M9", 86.080, 75.0], ["M9", 86.080, 125.0], ["M9", 86.080, 175.0], ["M9", 96.080, 25.0], ["M9", 96.080, 75.0], ["M9", 96.080, 125.0], ["M9", 96.080, 175.0], ["M9", 106.080, 25.0], ["M9", 106.080, 75.0], ["M9", 106.080, 125.0], ["M9", 106.080, 175.0], ["M9", 116.080, 25.0], ["M9", 116.080, 75.0], ["M9", 116.080, 125.0], ["M9", 116.080, 175.0], ["M9", 126.080, 25.0], ["M9", 126.080, 75.0], ["M9", 126.080, 125.0], ["M9", 126.080, 175.0], ["M9", 136.080, 25.0], ["M9", 136.080, 75.0], ["M9", 136.080, 125.0], ["M9", 136.080, 175.0], ["M9", 146.080, 25.0], ["M9", 146.080, 75.0], ["M9", 146.080, 125.0], ["M9", 146.080, 175.0], ["M9", 156.080, 25.0], ["M9", 156.080, 75.0], ["M9", 156.080, 125.0], ["M9", 156.080, 175.0], ["M9", 166.080, 25.0], ["M9", 166.080, 75.0], ["M9", 166.080, 125.0], ["M9", 166.080, 175.0], ["M9", 176.080, 25.0], ["M9", 176.080, 75.0], ["M9", 176.080, 125.0], ["M9", 176.080, 175.0], ["M9", 186.080, 25.0], ["M9", 186.080, 75.0], ["M9", 186.080, 125.0], ["M9", 186.080, 175.0], ["M9", 196.080, 25.0], ["M9", 196.080, 75.0], ["M9", 196.080, 125.0], ["M9", 196.080, 175.0], ["M9", 206.080, 25.0], ["M9", 206.080, 75.0], ["M9", 206.080, 125.0], ["M9", 206.080, 175.0], ["M9", 216.080, 25.0], ["M9", 216.080, 75.0], ["M9", 216.080, 125.0], ["M9", 216.080, 175.0], ["M9", 226.080, 25.0], ["M9", 226.080, 75.0], ["M9", 226.080, 125.0], ["M9", 226.080, 175.0], ["M9", 236.080, 25.0], ["M9", 236.080, 75.0], ["M9", 236.080, 125.0], ["M9", 236.080, 175.0], ["M9", 246.080, 25.0], ["M9", 246.080, 75.0], ["M9", 246.080, 125.0], ["M9", 246.080, 175.0], ["M9", 256.080, 25.0], ["M9", 256.080, 75.0], ["M9", 256.080, 125.0], ["M9", 256.080, 175.0], ["M9", 266.080, 25.0], ["M9", 266.080, 75.0], ["M9", 266.080, 125.0], ["M9", 266.080, 175.0], ["M9", 276.080, 25.0], ["M9", 276.080, 75.0], ["M9", 276.080, 125.0], ["M9", 276.080, 175.0], ["M9", 286.080, 25.0], ["M9", 286.080, 75.0], ["M9", 286.080, 125.0], ["M9", 286.080, 175.0], ["M9", 296.080, 25.0], ["M9", 296.080, 75.0], ["M9", 296.080, 125.0], ["M9", 296.080, 175.0], ["M9", 306.080, 25.0], ["M9", 306.080, 75.0], ["M9", 306.080, 125.0], ["M9", 306.080, 175.0], ["M9", 316.080, 25.0], ["M9", 316.080, 75.0], ["M9", 316.080, 125.0], ["M9", 316.080, 175.0], ["M9", 326.080, 25.0], ["M9", 326.080, 75.0], ["M9", 326.080, 125.0], ["M9", 326.080, 175.0], ["M9", 336.080, 25.0], ["M9", 336.080, 75.0], ["M9", 336.080, 125.0], ["M9", 336.080, 175.0], ["M9", 346.080, 25.0], ["M9", 346.080, 75.0], ["M9", 346.080, 125.0], ["M9", 346.080, 175.0], ["M9", 356.080, 25.0], ["M9", 356.080, 75.0], ["M9", 356.080, 125.0], ["M9", 356.080, 175.0], ["M9", 366.080, 25.0], ["M9", 366.080, 75.0], ["M9", 366.080, 125.0], ["M9", 366.080, 175.0], ["M9", 376.080, 25.0], ["M9", 376.080, 75.0], ["M9", 376.080, 125.0], ["M9", 376.080, 175.0], ["M9", 386.080, 25.0], ["M9", 386.080, 75.0], ["M9", 386.080, 125.0], ["M9", 386.080, 175.0], ["M9", 396.080, 25.0], ["M9", 396.080, 75.0], ["M9", 396.080, 125.0], ["M9", 396.080, 175.0], ["M9", 406.080, 25.0], ["M9", 406.080, 75.0], ["M9", 406.080, 125.0], ["M9", 406.080, 175.0], ["M9", 416.080, 25.0], ["M9", 416.080, 75.0], ["M9", 416.080, 125.0], ["M9", 416.080, 175.0], ["M9", 426.080, 25.0], ["M9", 426.080, 75.0], ["M9", 426.080, 125.0], ["M9", 426.080, 175.0], ["M9", 436.080, 25.0], ["M9", 436.080, 75.0], ["M9", 436.080, 125.0], ["M9", 436.080, 175.0], ["M9", 446.080, 25.0], ["M9", 446.080, 75.0], ["M9", 446.080, 125.0], ["M9", 446.080, 175.0], ["M9", 456.080, 25.0], ["M9", 456.080, 75.0], ["M9", 456.080, 125.0], ["M9", 456.080, 175.0], ["M9", 466.080, 25.0], ["M9", 466.080, 75.0], ["M9", 466.080, 125.0], ["M9", 466.080, 175.0], ["M9", 476.080, 25.0], ["M9", 476.080, 75.0], ["M9", 476.080, 125.0], ["M9", 476.080, 175.0], ["M9", 486.080, 25.0], ["M9", 486.080, 75.0], ["M9", 486.080, 125.0], ["M9", 486.080, 175.0], ["M9", 496.080, 25.0], ["M9", 496.080, 75.0], ["M9", 496.080, 125.0], ["M9", 496.080, 175.0], ["M9", 506.080, 25.0], ["M9", 506.080, 75.0], ["M9", 506.080, 125.0], ["M9", 506.080, 175.0], ["M9", 516.080, 25.0], ["M9", 516.080, 75.0], ["M9", 516.080, 125.0], ["M9", 516.080, 175.0], ["M9", 526.080, 25.0], ["M9", 526.080, 75.0], ["M9", 526.080, 125.0], ["M9", 526.080, 175.0], ["M9", 536.080, 25.0], ["M9", 536.080, 75.0], ["M9", 536.080, 125.0], ["M9", 536.080, 175.0], ["M9", 546.080, 25.0], ["M9", 546.080, 75.0], ["M9", 546.080, 125.0], ["M9", 546.080, 175.0], ["M9", 556.080, 25.0], ["M9", 556.080, 75.0], ["M9", 556.080, 125.0], ["M9", 556.080, 175.0], ["M9", 566.080, 25.0], ["M9", 566.080, 75.0], ["M9", 566.080, 125.0], ["M9", 566.080, 175.0], ["M9", 576.080, 25.0], ["M9", 576.080, 75.0], ["M9", 576.080, 125.0], ["M9", 576.080, 175.0], ["M9", 586.080, 25.0], ["M9", 586.080, 75.0], ["M9", 586.080, 125.0], ["M9", 586.080, 175.0], ["M9", 596.080, 25.0], ["M9", 596.080, 75.0], ["M9", 596.080, 125.0], ["M9", 596.080, 175.0], ["M9", 606.080, 25.0], ["M9", 606.080, 75.0], ["M9", 606.080, 125.0], ["M9", 606.080, 175.0], ["M9", 616.080, 25.0], ["M9", 616.080, 75.0], ["M9", 616.080, 125.0], ["M9", 616.080, 175.0], ["M9", 626.080, 25.0], ["M9", 626.080, 75.0], ["M9", 626.080, 125.0], ["M9", 626.080, 175.0], ["M9", 636.080, 25.0], ["M9", 636.080, 75.0], ["M9", 636.080, 125.0], ["M9", 636.080, 175.0], ["M9", 646.080, 25.0], ["M9", 646.080, 75.0], ["M9", 646.080, 125.0], ["M9", 646.080, 175.0], ["M9", 656.080, 25.0], ["M9", 656.080, 75.0], ["M9", 656.080, 125.0], ["M9", 656.080, 175.0], ["M9", 666.080, 25.0], ["M9", 666.080, 75.0], ["M9", 666.080, 125.0], ["M9", 666.080, 175.0]]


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

# threshold set crossing, which also carries the list-empty flag back
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req_q", "u_cfg_cdc.ack_q"]
reason = "request and acknowledge toggles of the threshold set crossing"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_q"]
reason = "the snapshot is held from the request toggle until the acknowledge returns, and is copied only on a synchronized request"

# The changes build u_cfg_cdc.empty_toggle_q from spare_c05r3_dff1,
# u_cfg_cdc.empty_seen_q from spare_c06r3_hdff1 and u_ahb_regs.list_emptied_q
# from spare_c06r3_hdff0, which keep their names
[[crossing]]
scheme = "qualified"
from = ["spare_c05r3_dff1"]
to = ["spare_c06r3_hdff0", "spare_c06r3_hdff1"]
reason = "the list-empty event flag changes only at a capture, and is taken into STATUS and its hclk copy only in the cycle in which the synchronized acknowledge starts the next transfer"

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
