include = "signoff/monrovia_tile.limits.toml"
design = "designs/monrovia_tile.json"

[vars]
final = "7_eco"

[files]
synth = "build/monrovia_tile/1_synth.v"
odb = "build/monrovia_tile/$final.odb"
gds = "build/monrovia_tile/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/monrovia_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monrovia_tile_shift.sdc"]

# port budgets against the mean register clock, derived from the top's
[[timing.port]]
name = ["req_valid", "req_write", "req_addr*", "req_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["req_ready", "rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["s1_in_*", "r3_in_*"]
modes = ["func"]
input_ns = [0.0, 0.19]

[[timing.port]]
name = ["s2_in_*", "r2_in_*"]
modes = ["func"]
input_ns = [0.0, 0.39]

# the stage-3 and return stage-1 links end in a link register at the tile's pins
[[timing.port]]
name = ["s3_in_*", "r1_in_*"]
modes = ["func"]
input_ns = [0.03, 0.68]

[[timing.port]]
name = ["s1_out_*", "s2_out_*", "s3_out_*", "r1_out_*", "r2_out_*", "r3_out_*"]
modes = ["func"]
output_ns = [0.0, 0.763]

[[timing.port]]
name = ["bank0_ce", "bank0_we", "bank0_addr*", "bank0_wdata*", "bank1_ce", "bank1_we", "bank1_addr*", "bank1_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["bank0_rdata*", "bank1_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["cfg_*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.39]

# registered at the pin: the cycle less the uncertainty, that flop's setup and about 170 ps of margin
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["tile_busy", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.763]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.05]

# the links into link registers keep their functional minimum in shift
[[timing.port]]
name = ["s3_in_*", "r1_in_*"]
modes = ["shift"]
input_ns = [0.03, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in by the flow after synthesis; scan_out is tied low in the RTL"

# the SRAMs of the top's bench, in which the tile is tested
[[macro]]
name = "fakeram_256x128"

[[allow]]
what = "unread_input"
names = ["s1_in_flit[136]", "s2_in_flit[137]", "s3_in_flit[138]", "r3_in_flit[128]", "r3_in_flit[129]", "r3_in_flit[130]"]
reason = "a node output receives only flits whose bank bit of its stage matches its own tile, and writes the cross bit in its place; the return stage-3 output reaches the reorder buffer by tag, so the port bits are not read there"
