include = "signoff/monrovia.limits.toml"
design = "designs/monrovia.json"
patience = 4

[vars]
top = "build/monrovia"
top_final = "11_eco_vt"
tile = "build/monrovia_tile"
tile_final = "7_eco"

[files]
synth = "$top/1_synth.v"
odb = "$top/$top_final.odb"
gds = "$top/$top_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "monrovia_tile"
lef = "$tile/monrovia_tile.lef"
gds = "$tile/$tile_final.gds"
lib = { slow = "$tile/monrovia_tile_SS.lib", typical = "$tile/monrovia_tile_TT.lib", fast = "$tile/monrovia_tile_FF.lib" }

# budgets the specification leaves open: hresetn is timed as an AHB-Lite input, and the scan
# ports, idle outside shift, give the outside 20% of the cycle in func and bist
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and their chains, and the buffers that take the tiles' chains through the top, are put in by the flow after synthesis; scan_out is tied low in the RTL"

# The AHB-Lite slave answers every transfer in its first data phase with OKAY (requirements,
# configuration interface): hreadyout is tied high and hresp low.
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "a zero-wait AHB-Lite slave that always answers OKAY: hreadyout is tied high and hresp low"

# Inputs of the AHB-Lite port that the register map does not need (55 bits, as the structure
# check on run top-r2 listed them).
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]",
         "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]",
         "haddr[31]"]
reason = "the register map decodes word addresses haddr[11:2]; the byte offset and the bits above the map's 4 KB window are not read"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes every transfer as a single 32-bit word: size, burst, protection and lock carry nothing it uses, and htrans[1] alone tells an active transfer (NONSEQ or SEQ) from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[16]", "hwdata[17]",
         "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
         "hwdata[30]", "hwdata[31]"]
reason = "the widest register, the control word, holds bits 2:0 (hash) and 15:8 (port enables); the other write-data bits are reserved and read as zero"

# Crossings between hclk and clk (interface manual, configuration and status): every control
# signal goes through a two-stage synchroniser; data words are held by their handshake.
[[crossing]]
scheme = "synchroniser"
from = ["cfg_ctrl.cfg_ack", "cfg_ctrl.need_config", "cfg_ctrl.snap_ack", "clock_ctrl.core_rst_n",
        "clock_ctrl.gate_enable", "mbist.bist_ack", "mbist.bist_started", "mbist.bist_ended"]
reason = "clk-domain acknowledges and status bits, each into a two-stage synchroniser in the AHB-Lite slave"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.bist_req", "ahb_slave.snap_req", "ahb_slave.cfg_req", "hresetn"]
to = ["mbist.bist_req_synchroniser.stage_q", "cfg_ctrl.snap_req_synchroniser.stage_q",
      "cfg_ctrl.cfg_req_synchroniser.stage_q", "cfg_ctrl.hresetn_synchroniser.stage_q"]
gated_by = ["clock_ctrl.core_rst_n"]
reason = "hclk-domain requests of the four-phase handshakes, and hresetn, each into a two-stage synchroniser in the clk domain; the stages are cleared by the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["gen_port_reset[*].port_reset_synchroniser.stage_q", "reset_synchroniser.stage_q"]
reason = "rst_n is asserted asynchronously and released through the core and port reset synchronisers"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.cfg_data"]
to = ["cfg_ctrl.captured_q"]
reason = "the configuration word is held while cfg_req is high and captured only once the synchronised cfg_req is seen"

[[crossing]]
scheme = "static"
from = ["counters.gen_counter[*].snapshot_q", "gen_bank[*].bist_mux.fail"]
to = ["ahb_slave.hrdata"]
reason = "snapshot words change only under the snapshot handshake and BIST results only while BIST runs; software reads them once STATUS shows the handshake or BIST done"

[[mode]]
name = "func"
sdc = ["constraints/monrovia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monrovia_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/monrovia_bist.sdc"]

[power]
# written by flow/top/bumps.tcl from the supply mesh in build/monrovia/3_pdn.odb
sources.VDD = [
    ["M9", 27.000, 19.000],
    ["M9", 27.000, 25.000],
    ["M9", 27.000, 31.000],
    ["M9", 17.000, 19.000],
    ["M9", 17.000, 25.000],
    ["M9", 17.000, 31.000],
    ["M9", 27.000, 119.000],
    ["M9", 27.000, 125.000],
    ["M9", 27.000, 131.000],
    ["M9", 17.000, 119.000],
    ["M9", 17.000, 125.000],
    ["M9", 17.000, 131.000],
    ["M9", 27.000, 219.000],
    ["M9", 27.000, 225.000],
    ["M9", 27.000, 231.000],
    ["M9", 17.000, 219.000],
    ["M9", 17.000, 225.000],
    ["M9", 17.000, 231.000],
    ["M9", 77.000, 69.000],
    ["M9", 77.000, 75.000],
    ["M9", 77.000, 81.000],
    ["M9", 67.000, 69.000],
    ["M9", 67.000, 75.000],
    ["M9", 67.000, 81.000],
    ["M9", 77.000, 169.000],
    ["M9", 77.000, 175.000],
    ["M9", 77.000, 181.000],
    ["M9", 67.000, 169.000],
    ["M9", 67.000, 175.000],
    ["M9", 67.000, 181.000],
    ["M9", 127.000, 19.000],
    ["M9", 127.000, 25.000],
    ["M9", 127.000, 31.000],
    ["M9", 117.000, 19.000],
    ["M9", 117.000, 25.000],
    ["M9", 117.000, 31.000],
    ["M9", 127.000, 119.000],
    ["M9", 127.000, 125.000],
    ["M9", 127.000, 131.000],
    ["M9", 117.000, 119.000],
    ["M9", 117.000, 125.000],
    ["M9", 117.000, 131.000],
    ["M9", 127.000, 219.000],
    ["M9", 127.000, 225.000],
    ["M9", 127.000, 231.000],
    ["M9", 117.000, 219.000],
    ["M9", 117.000, 225.000],
    ["M9", 117.000, 231.000],
    ["M9", 177.000, 69.000],
    ["M9", 177.000, 75.000],
    ["M9", 177.000, 81.000],
    ["M9", 167.000, 69.000],
    ["M9", 167.000, 75.000],
    ["M9", 167.000, 81.000],
    ["M9", 177.000, 169.000],
    ["M9", 177.000, 175.000],
    ["M9", 177.000, 181.000],
    ["M9", 167.000, 169.000],
    ["M9", 167.000, 175.000],
    ["M9", 167.000, 181.000],
    ["M9", 227.000, 19.000],
    ["M9", 227.000, 25.000],
    ["M9", 227.000, 31.000],
    ["M9", 217.000, 19.000],
    ["M9", 217.000, 25.000],
    ["M9", 217.000, 31.000],
    ["M9", 227.000, 119.000],
    ["M9", 227.000, 125.000],
    ["M9", 227.000, 131.000],
    ["M9", 217.000, 119.000],
    ["M9", 217.000, 125.000],
    ["M9", 217.000, 131.000],
    ["M9", 227.000, 219.000],
    ["M9", 227.000, 225.000],
    ["M9", 227.000, 231.000],
    ["M9", 217.000, 219.000],
    ["M9", 217.000, 225.000],
    ["M9", 217.000, 231.000],
    ["M9", 277.000, 69.000],
    ["M9", 277.000, 75.000],
    ["M9", 277.000, 81.000],
    ["M9", 267.000, 69.000],
    ["M9", 267.000, 75.000],
    ["M9", 267.000, 81.000],
    ["M9", 277.000, 169.000],
    ["M9", 277.000, 175.000],
    ["M9", 277.000, 181.000],
    ["M9", 267.000, 169.000],
    ["M9", 267.000, 175.000],
    ["M9", 267.000, 181.000],
    ["M9", 327.000, 19.000],
    ["M9", 327.000, 25.000],
    ["M9", 327.000, 31.000],
    ["M9", 317.000, 19.000],
    ["M9", 317.000, 25.000],
    ["M9", 317.000, 31.000],
    ["M9", 327.000, 119.000],
    ["M9", 327.000, 125.000],
    ["M9", 327.000, 131.000],
    ["M9", 317.000, 119.000],
    ["M9", 317.000, 125.000],
    ["M9", 317.000, 131.000],
    ["M9", 327.000, 219.000],
    ["M9", 327.000, 225.000],
    ["M9", 327.000, 231.000],
    ["M9", 317.000, 219.000],
    ["M9", 317.000, 225.000],
    ["M9", 317.000, 231.000],
    ["M9", 377.000, 69.000],
    ["M9", 377.000, 75.000],
    ["M9", 377.000, 81.000],
    ["M9", 367.000, 69.000],
    ["M9", 367.000, 75.000],
    ["M9", 367.000, 81.000],
    ["M9", 377.000, 169.000],
    ["M9", 377.000, 175.000],
    ["M9", 377.000, 181.000],
    ["M9", 367.000, 169.000],
    ["M9", 367.000, 175.000],
    ["M9", 367.000, 181.000],
    ["M9", 427.000, 19.000],
    ["M9", 427.000, 25.000],
    ["M9", 427.000, 31.000],
    ["M9", 417.000, 19.000],
    ["M9", 417.000, 25.000],
    ["M9", 417.000, 31.000],
    ["M9", 427.000, 119.000],
    ["M9", 427.000, 125.000],
    ["M9", 427.000, 131.000],
    ["M9", 417.000, 119.000],
    ["M9", 417.000, 125.000],
    ["M9", 417.000, 131.000],
    ["M9", 427.000, 219.000],
    ["M9", 427.000, 225.000],
    ["M9", 427.000, 231.000],
    ["M9", 417.000, 219.000],
    ["M9", 417.000, 225.000],
    ["M9", 417.000, 231.000],
    ["M9", 477.000, 69.000],
    ["M9", 477.000, 75.000],
    ["M9", 477.000, 81.000],
    ["M9", 467.000, 69.000],
    ["M9", 467.000, 75.000],
    ["M9", 467.000, 81.000],
    ["M9", 477.000, 169.000],
    ["M9", 477.000, 175.000],
    ["M9", 477.000, 181.000],
    ["M9", 467.000, 169.000],
    ["M9", 467.000, 175.000],
    ["M9", 467.000, 181.000],
    ["M9", 527.000, 19.000],
    ["M9", 527.000, 25.000],
    ["M9", 527.000, 31.000],
    ["M9", 517.000, 19.000],
    ["M9", 517.000, 25.000],
    ["M9", 517.000, 31.000],
    ["M9", 527.000, 119.000],
    ["M9", 527.000, 125.000],
    ["M9", 527.000, 131.000],
    ["M9", 517.000, 119.000],
    ["M9", 517.000, 125.000],
    ["M9", 517.000, 131.000],
    ["M9", 527.000, 219.000],
    ["M9", 527.000, 225.000],
    ["M9", 527.000, 231.000],
    ["M9", 517.000, 219.000],
    ["M9", 517.000, 225.000],
    ["M9", 517.000, 231.000],
    ["M9", 577.000, 69.000],
    ["M9", 577.000, 75.000],
    ["M9", 577.000, 81.000],
    ["M9", 567.000, 69.000],
    ["M9", 567.000, 75.000],
    ["M9", 567.000, 81.000],
    ["M9", 577.000, 169.000],
    ["M9", 577.000, 175.000],
    ["M9", 577.000, 181.000],
    ["M9", 567.000, 169.000],
    ["M9", 567.000, 175.000],
    ["M9", 567.000, 181.000],
    ["M9", 627.000, 19.000],
    ["M9", 627.000, 25.000],
    ["M9", 627.000, 31.000],
    ["M9", 617.000, 19.000],
    ["M9", 617.000, 25.000],
    ["M9", 617.000, 31.000],
    ["M9", 627.000, 119.000],
    ["M9", 627.000, 125.000],
    ["M9", 627.000, 131.000],
    ["M9", 617.000, 119.000],
    ["M9", 617.000, 125.000],
    ["M9", 617.000, 131.000],
    ["M9", 627.000, 219.000],
    ["M9", 627.000, 225.000],
    ["M9", 627.000, 231.000],
    ["M9", 617.000, 219.000],
    ["M9", 617.000, 225.000],
    ["M9", 617.000, 231.000],
    ["M9", 677.000, 69.000],
    ["M9", 677.000, 75.000],
    ["M9", 677.000, 81.000],
    ["M9", 667.000, 69.000],
    ["M9", 667.000, 75.000],
    ["M9", 667.000, 81.000],
    ["M9", 677.000, 169.000],
    ["M9", 677.000, 175.000],
    ["M9", 677.000, 181.000],
    ["M9", 667.000, 169.000],
    ["M9", 667.000, 175.000],
    ["M9", 667.000, 181.000],
    ["M9", 727.000, 19.000],
    ["M9", 727.000, 25.000],
    ["M9", 727.000, 31.000],
    ["M9", 717.000, 19.000],
    ["M9", 717.000, 25.000],
    ["M9", 717.000, 31.000],
    ["M9", 727.000, 119.000],
    ["M9", 727.000, 125.000],
    ["M9", 727.000, 131.000],
    ["M9", 717.000, 119.000],
    ["M9", 717.000, 125.000],
    ["M9", 717.000, 131.000],
    ["M9", 727.000, 219.000],
    ["M9", 727.000, 225.000],
    ["M9", 727.000, 231.000],
    ["M9", 717.000, 219.000],
    ["M9", 717.000, 225.000],
    ["M9", 717.000, 231.000],
    ["M9", 777.000, 69.000],
    ["M9", 777.000, 75.000],
    ["M9", 777.000, 81.000],
    ["M9", 767.000, 69.000],
    ["M9", 767.000, 75.000],
    ["M9", 767.000, 81.000],
    ["M9", 777.000, 169.000],
    ["M9", 777.000, 175.000],
    ["M9", 777.000, 181.000],
    ["M9", 767.000, 169.000],
    ["M9", 767.000, 175.000],
    ["M9", 767.000, 181.000],
    ["M9", 827.000, 19.000],
    ["M9", 827.000, 25.000],
    ["M9", 827.000, 31.000],
    ["M9", 817.000, 19.000],
    ["M9", 817.000, 25.000],
    ["M9", 817.000, 31.000],
    ["M9", 827.000, 119.000],
    ["M9", 827.000, 125.000],
    ["M9", 827.000, 131.000],
    ["M9", 817.000, 119.000],
    ["M9", 817.000, 125.000],
    ["M9", 817.000, 131.000],
    ["M9", 827.000, 219.000],
    ["M9", 827.000, 225.000],
    ["M9", 827.000, 231.000],
    ["M9", 817.000, 219.000],
    ["M9", 817.000, 225.000],
    ["M9", 817.000, 231.000],
    ["M9", 877.000, 69.000],
    ["M9", 877.000, 75.000],
    ["M9", 877.000, 81.000],
    ["M9", 867.000, 69.000],
    ["M9", 867.000, 75.000],
    ["M9", 867.000, 81.000],
    ["M9", 877.000, 169.000],
    ["M9", 877.000, 175.000],
    ["M9", 877.000, 181.000],
    ["M9", 867.000, 169.000],
    ["M9", 867.000, 175.000],
    ["M9", 867.000, 181.000],
    ["M9", 927.000, 19.000],
    ["M9", 927.000, 25.000],
    ["M9", 927.000, 31.000],
    ["M9", 917.000, 19.000],
    ["M9", 917.000, 25.000],
    ["M9", 917.000, 31.000],
    ["M9", 927.000, 119.000],
    ["M9", 927.000, 125.000],
    ["M9", 927.000, 131.000],
    ["M9", 917.000, 119.000],
    ["M9", 917.000, 125.000],
    ["M9", 917.000, 131.000],
    ["M9", 927.000, 219.000],
    ["M9", 927.000, 225.000],
    ["M9", 927.000, 231.000],
    ["M9", 917.000, 219.000],
    ["M9", 917.000, 225.000],
    ["M9", 917.000, 231.000],
]
sources.VSS = [
    ["M9", 32.000, 69.000],
    ["M9", 32.000, 75.000],
    ["M9", 32.000, 81.000],
    ["M9", 22.000, 69.000],
    ["M9", 22.000, 75.000],
    ["M9", 22.000, 81.000],
    ["M9", 32.000, 169.000],
    ["M9", 32.000, 175.000],
    ["M9", 32.000, 181.000],
    ["M9", 22.000, 169.000],
    ["M9", 22.000, 175.000],
    ["M9", 22.000, 181.000],
    ["M9", 82.000, 19.000],
    ["M9", 82.000, 25.000],
    ["M9", 82.000, 31.000],
    ["M9", 72.000, 19.000],
    ["M9", 72.000, 25.000],
    ["M9", 72.000, 31.000],
    ["M9", 82.000, 119.000],
    ["M9", 82.000, 125.000],
    ["M9", 82.000, 131.000],
    ["M9", 72.000, 119.000],
    ["M9", 72.000, 125.000],
    ["M9", 72.000, 131.000],
    ["M9", 82.000, 219.000],
    ["M9", 82.000, 225.000],
    ["M9", 82.000, 231.000],
    ["M9", 72.000, 219.000],
    ["M9", 72.000, 225.000],
    ["M9", 72.000, 231.000],
    ["M9", 132.000, 69.000],
    ["M9", 132.000, 75.000],
    ["M9", 132.000, 81.000],
    ["M9", 122.000, 69.000],
    ["M9", 122.000, 75.000],
    ["M9", 122.000, 81.000],
    ["M9", 132.000, 169.000],
    ["M9", 132.000, 175.000],
    ["M9", 132.000, 181.000],
    ["M9", 122.000, 169.000],
    ["M9", 122.000, 175.000],
    ["M9", 122.000, 181.000],
    ["M9", 182.000, 19.000],
    ["M9", 182.000, 25.000],
    ["M9", 182.000, 31.000],
    ["M9", 172.000, 19.000],
    ["M9", 172.000, 25.000],
    ["M9", 172.000, 31.000],
    ["M9", 182.000, 119.000],
    ["M9", 182.000, 125.000],
    ["M9", 182.000, 131.000],
    ["M9", 172.000, 119.000],
    ["M9", 172.000, 125.000],
    ["M9", 172.000, 131.000],
    ["M9", 182.000, 219.000],
    ["M9", 182.000, 225.000],
    ["M9", 182.000, 231.000],
    ["M9", 172.000, 219.000],
    ["M9", 172.000, 225.000],
    ["M9", 172.000, 231.000],
    ["M9", 232.000, 69.000],
    ["M9", 232.000, 75.000],
    ["M9", 232.000, 81.000],
    ["M9", 222.000, 69.000],
    ["M9", 222.000, 75.000],
    ["M9", 222.000, 81.000],
    ["M9", 232.000, 169.000],
    ["M9", 232.000, 175.000],
    ["M9", 232.000, 181.000],
    ["M9", 222.000, 169.000],
    ["M9", 222.000, 175.000],
    ["M9", 222.000, 181.000],
    ["M9", 282.000, 19.000],
    ["M9", 282.000, 25.000],
    ["M9", 282.000, 31.000],
    ["M9", 272.000, 19.000],
    ["M9", 272.000, 25.000],
    ["M9", 272.000, 31.000],
    ["M9", 282.000, 119.000],
    ["M9", 282.000, 125.000],
    ["M9", 282.000, 131.000],
    ["M9", 272.000, 119.000],
    ["M9", 272.000, 125.000],
    ["M9", 272.000, 131.000],
    ["M9", 282.000, 219.000],
    ["M9", 282.000, 225.000],
    ["M9", 282.000, 231.000],
    ["M9", 272.000, 219.000],
    ["M9", 272.000, 225.000],
    ["M9", 272.000, 231.000],
    ["M9", 332.000, 69.000],
    ["M9", 332.000, 75.000],
    ["M9", 332.000, 81.000],
    ["M9", 322.000, 69.000],
    ["M9", 322.000, 75.000],
    ["M9", 322.000, 81.000],
    ["M9", 332.000, 169.000],
    ["M9", 332.000, 175.000],
    ["M9", 332.000, 181.000],
    ["M9", 322.000, 169.000],
    ["M9", 322.000, 175.000],
    ["M9", 322.000, 181.000],
    ["M9", 382.000, 19.000],
    ["M9", 382.000, 25.000],
    ["M9", 382.000, 31.000],
    ["M9", 372.000, 19.000],
    ["M9", 372.000, 25.000],
    ["M9", 372.000, 31.000],
    ["M9", 382.000, 119.000],
    ["M9", 382.000, 125.000],
    ["M9", 382.000, 131.000],
    ["M9", 372.000, 119.000],
    ["M9", 372.000, 125.000],
    ["M9", 372.000, 131.000],
    ["M9", 382.000, 219.000],
    ["M9", 382.000, 225.000],
    ["M9", 382.000, 231.000],
    ["M9", 372.000, 219.000],
    ["M9", 372.000, 225.000],
    ["M9", 372.000, 231.000],
    ["M9", 432.000, 69.000],
    ["M9", 432.000, 75.000],
    ["M9", 432.000, 81.000],
    ["M9", 422.000, 69.000],
    ["M9", 422.000, 75.000],
    ["M9", 422.000, 81.000],
    ["M9", 432.000, 169.000],
    ["M9", 432.000, 175.000],
    ["M9", 432.000, 181.000],
    ["M9", 422.000, 169.000],
    ["M9", 422.000, 175.000],
    ["M9", 422.000, 181.000],
    ["M9", 482.000, 19.000],
    ["M9", 482.000, 25.000],
    ["M9", 482.000, 31.000],
    ["M9", 472.000, 19.000],
    ["M9", 472.000, 25.000],
    ["M9", 472.000, 31.000],
    ["M9", 482.000, 119.000],
    ["M9", 482.000, 125.000],
    ["M9", 482.000, 131.000],
    ["M9", 472.000, 119.000],
    ["M9", 472.000, 125.000],
    ["M9", 472.000, 131.000],
    ["M9", 482.000, 219.000],
    ["M9", 482.000, 225.000],
    ["M9", 482.000, 231.000],
    ["M9", 472.000, 219.000],
    ["M9", 472.000, 225.000],
    ["M9", 472.000, 231.000],
    ["M9", 532.000, 69.000],
    ["M9", 532.000, 75.000],
    ["M9", 532.000, 81.000],
    ["M9", 522.000, 69.000],
    ["M9", 522.000, 75.000],
    ["M9", 522.000, 81.000],
    ["M9", 532.000, 169.000],
    ["M9", 532.000, 175.000],
    ["M9", 532.000, 181.000],
    ["M9", 522.000, 169.000],
    ["M9", 522.000, 175.000],
    ["M9", 522.000, 181.000],
    ["M9", 582.000, 19.000],
    ["M9", 582.000, 25.000],
    ["M9", 582.000, 31.000],
    ["M9", 572.000, 19.000],
    ["M9", 572.000, 25.000],
    ["M9", 572.000, 31.000],
    ["M9", 582.000, 119.000],
    ["M9", 582.000, 125.000],
    ["M9", 582.000, 131.000],
    ["M9", 572.000, 119.000],
    ["M9", 572.000, 125.000],
    ["M9", 572.000, 131.000],
    ["M9", 582.000, 219.000],
    ["M9", 582.000, 225.000],
    ["M9", 582.000, 231.000],
    ["M9", 572.000, 219.000],
    ["M9", 572.000, 225.000],
    ["M9", 572.000, 231.000],
    ["M9", 632.000, 69.000],
    ["M9", 632.000, 75.000],
    ["M9", 632.000, 81.000],
    ["M9", 622.000, 69.000],
    ["M9", 622.000, 75.000],
    ["M9", 622.000, 81.000],
    ["M9", 632.000, 169.000],
    ["M9", 632.000, 175.000],
    ["M9", 632.000, 181.000],
    ["M9", 622.000, 169.000],
    ["M9", 622.000, 175.000],
    ["M9", 622.000, 181.000],
    ["M9", 682.000, 19.000],
    ["M9", 682.000, 25.000],
    ["M9", 682.000, 31.000],
    ["M9", 672.000, 19.000],
    ["M9", 672.000, 25.000],
    ["M9", 672.000, 31.000],
    ["M9", 682.000, 119.000],
    ["M9", 682.000, 125.000],
    ["M9", 682.000, 131.000],
    ["M9", 672.000, 119.000],
    ["M9", 672.000, 125.000],
    ["M9", 672.000, 131.000],
    ["M9", 682.000, 219.000],
    ["M9", 682.000, 225.000],
    ["M9", 682.000, 231.000],
    ["M9", 672.000, 219.000],
    ["M9", 672.000, 225.000],
    ["M9", 672.000, 231.000],
    ["M9", 732.000, 69.000],
    ["M9", 732.000, 75.000],
    ["M9", 732.000, 81.000],
    ["M9", 722.000, 69.000],
    ["M9", 722.000, 75.000],
    ["M9", 722.000, 81.000],
    ["M9", 732.000, 169.000],
    ["M9", 732.000, 175.000],
    ["M9", 732.000, 181.000],
    ["M9", 722.000, 169.000],
    ["M9", 722.000, 175.000],
    ["M9", 722.000, 181.000],
    ["M9", 782.000, 19.000],
    ["M9", 782.000, 25.000],
    ["M9", 782.000, 31.000],
    ["M9", 772.000, 19.000],
    ["M9", 772.000, 25.000],
    ["M9", 772.000, 31.000],
    ["M9", 782.000, 119.000],
    ["M9", 782.000, 125.000],
    ["M9", 782.000, 131.000],
    ["M9", 772.000, 119.000],
    ["M9", 772.000, 125.000],
    ["M9", 772.000, 131.000],
    ["M9", 782.000, 219.000],
    ["M9", 782.000, 225.000],
    ["M9", 782.000, 231.000],
    ["M9", 772.000, 219.000],
    ["M9", 772.000, 225.000],
    ["M9", 772.000, 231.000],
    ["M9", 832.000, 69.000],
    ["M9", 832.000, 75.000],
    ["M9", 832.000, 81.000],
    ["M9", 822.000, 69.000],
    ["M9", 822.000, 75.000],
    ["M9", 822.000, 81.000],
    ["M9", 832.000, 169.000],
    ["M9", 832.000, 175.000],
    ["M9", 832.000, 181.000],
    ["M9", 822.000, 169.000],
    ["M9", 822.000, 175.000],
    ["M9", 822.000, 181.000],
    ["M9", 882.000, 19.000],
    ["M9", 882.000, 25.000],
    ["M9", 882.000, 31.000],
    ["M9", 872.000, 19.000],
    ["M9", 872.000, 25.000],
    ["M9", 872.000, 31.000],
    ["M9", 882.000, 119.000],
    ["M9", 882.000, 125.000],
    ["M9", 882.000, 131.000],
    ["M9", 872.000, 119.000],
    ["M9", 872.000, 125.000],
    ["M9", 872.000, 131.000],
    ["M9", 882.000, 219.000],
    ["M9", 882.000, 225.000],
    ["M9", 882.000, 231.000],
    ["M9", 872.000, 219.000],
    ["M9", 872.000, 225.000],
    ["M9", 872.000, 231.000],
    ["M9", 932.000, 69.000],
    ["M9", 932.000, 75.000],
    ["M9", 932.000, 81.000],
    ["M9", 922.000, 69.000],
    ["M9", 922.000, 75.000],
    ["M9", 922.000, 81.000],
    ["M9", 932.000, 169.000],
    ["M9", 932.000, 175.000],
    ["M9", 932.000, 181.000],
    ["M9", 922.000, 169.000],
    ["M9", 922.000, 175.000],
    ["M9", 922.000, 181.000],
]

# Faults of this project, each planted in a copy of it, that the four-state test must catch. The
# bench runs in Verilator, a two-state simulator that reads an undriven net as 0, so the first
# fails no bench run (all 12 passed on a copy with it planted); the second also fails the
# bench's run test=ahb.
[[fault]]
name = "straight_route_cross_undriven"
patch = "tests/cases/fourstate_straight_route_cross.patch"
command = "make fourstate"
says = "FAIL reads_returned port"

[[fault]]
name = "snap_valid_unreset"
patch = "tests/cases/fourstate_snap_valid_reset.patch"
command = "make fourstate"
says = "FAIL status_read"
