# Revision A1: functional ECOs 2 (rise-only reports) and 3 (withdrawn register requests) made in
# metal on revision A0's routed database, from A0's spare cells
include = "signoff/cactus_hcd_a1.limits.toml"
design = "build/a1/design.json"

[files]
synth = "build/a1/syn/cactus_hcd.synth.v"
def = "build/a1/pnr/7_eco.def"
gds = "build/a1/pnr/7_eco.gds"

# Seven-layer technology LEF from scripts/make_kit.py, then the stock cells
[platform]
lef = [
  "build/kit/lef/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cactus_hcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cactus_hcd_shift.sdc"]

# Scan ends idle in func mode; they keep the descriptors' budget on their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "shift"]
reason = "each reset pin is asynchronous and enters its own domain's two-flop synchronizer, in shift too, where scan_en is free"

# Register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level*", "u_regfile.ack_level*"]
reason = "request and acknowledge levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_write*", "u_reg_port.command_addr*", "u_reg_port.command_wdata*"]
reason = "the command is held while the request level is high, and the core captures it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data*"]
reason = "the read data is loaded before the acknowledge level rises and held until the request falls, and clk_reg takes it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"

# Feed points of the chip redistribution on M7, 40 um lattice with the block's fixed phase
# (A1 keeps A0's grid and outline, so these are A0's feed points)
[power]
sources.VDD = [["M7", 18.000, 20.000], ["M7", 18.000, 60.000], ["M7", 18.000, 100.000], ["M7", 18.000, 140.000], ["M7", 18.000, 180.000], ["M7", 58.000, 20.000], ["M7", 58.000, 60.000], ["M7", 58.000, 100.000], ["M7", 58.000, 140.000], ["M7", 58.000, 180.000], ["M7", 98.000, 20.000], ["M7", 98.000, 60.000], ["M7", 98.000, 100.000], ["M7", 98.000, 140.000], ["M7", 98.000, 180.000], ["M7", 138.000, 20.000], ["M7", 138.000, 60.000], ["M7", 138.000, 100.000], ["M7", 138.000, 140.000], ["M7", 138.000, 180.000], ["M7", 178.000, 20.000], ["M7", 178.000, 60.000], ["M7", 178.000, 100.000], ["M7", 178.000, 140.000], ["M7", 178.000, 180.000], ["M7", 218.000, 20.000], ["M7", 218.000, 60.000], ["M7", 218.000, 100.000], ["M7", 218.000, 140.000], ["M7", 218.000, 180.000], ["M7", 258.000, 20.000], ["M7", 258.000, 60.000], ["M7", 258.000, 100.000], ["M7", 258.000, 140.000], ["M7", 258.000, 180.000], ["M7", 298.000, 20.000], ["M7", 298.000, 60.000], ["M7", 298.000, 100.000], ["M7", 298.000, 140.000], ["M7", 298.000, 180.000]]
sources.VSS = [["M7", 14.000, 35.000], ["M7", 14.000, 75.000], ["M7", 14.000, 115.000], ["M7", 14.000, 155.000], ["M7", 14.000, 195.000], ["M7", 54.000, 35.000], ["M7", 54.000, 75.000], ["M7", 54.000, 115.000], ["M7", 54.000, 155.000], ["M7", 54.000, 195.000], ["M7", 94.000, 35.000], ["M7", 94.000, 75.000], ["M7", 94.000, 115.000], ["M7", 94.000, 155.000], ["M7", 94.000, 195.000], ["M7", 134.000, 35.000], ["M7", 134.000, 75.000], ["M7", 134.000, 115.000], ["M7", 134.000, 155.000], ["M7", 134.000, 195.000], ["M7", 174.000, 35.000], ["M7", 174.000, 75.000], ["M7", 174.000, 115.000], ["M7", 174.000, 155.000], ["M7", 174.000, 195.000], ["M7", 214.000, 35.000], ["M7", 214.000, 75.000], ["M7", 214.000, 115.000], ["M7", 214.000, 155.000], ["M7", 214.000, 195.000], ["M7", 254.000, 35.000], ["M7", 254.000, 75.000], ["M7", 254.000, 115.000], ["M7", 254.000, 155.000], ["M7", 254.000, 195.000], ["M7", 294.000, 35.000], ["M7", 294.000, 75.000], ["M7", 294.000, 115.000], ["M7", 294.000, 155.000], ["M7", 294.000, 195.000]]

# No register is wider than 17 bits, so the upper read-data bits are tied low
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the register map is 17 bits wide at most and the upper bits of reg_rdata read 0 by specification"

# A metal-only change: A0's cells, places, fill, tree, boundary and pins stand as they are
[frozen]
start = "build/a0/pnr/7_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_002_flop_0"]
reason = "revision A1 is a metal fix of A0: every cell, its place and the fill stay, the function changes only by the wiring of spare cells, and the tree, ports, pins and outline are A0's. A0's spare flops all hang on the clk_core tree, and ECO 3 needs one on clk_reg, so the spare flop that holds the register port's withdrawn flag is moved in metal from a clk_core leaf net to the leaf net of the port's own flops"
