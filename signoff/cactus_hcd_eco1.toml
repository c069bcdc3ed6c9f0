# Release 1.2: functional ECO 1 on the routed layout of release 1.1
include = "signoff/cactus_hcd.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/syn/cactus_hcd.synth.v"
def = "build/eco1/pnr/7_eco.def"
gds = "build/eco1/pnr/7_eco.gds"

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
# (written by flow/pdn.tcl into build/pnr/power_sources.toml for the layout of release 1.1)
[power]
sources.VDD = [["M7", 18.000, 20.000], ["M7", 18.000, 60.000], ["M7", 18.000, 100.000], ["M7", 18.000, 140.000], ["M7", 18.000, 180.000], ["M7", 58.000, 20.000], ["M7", 58.000, 60.000], ["M7", 58.000, 100.000], ["M7", 58.000, 140.000], ["M7", 58.000, 180.000], ["M7", 98.000, 20.000], ["M7", 98.000, 60.000], ["M7", 98.000, 100.000], ["M7", 98.000, 140.000], ["M7", 98.000, 180.000], ["M7", 138.000, 20.000], ["M7", 138.000, 60.000], ["M7", 138.000, 100.000], ["M7", 138.000, 140.000], ["M7", 138.000, 180.000], ["M7", 178.000, 20.000], ["M7", 178.000, 60.000], ["M7", 178.000, 100.000], ["M7", 178.000, 140.000], ["M7", 178.000, 180.000], ["M7", 218.000, 20.000], ["M7", 218.000, 60.000], ["M7", 218.000, 100.000], ["M7", 218.000, 140.000], ["M7", 218.000, 180.000], ["M7", 258.000, 20.000], ["M7", 258.000, 60.000], ["M7", 258.000, 100.000], ["M7", 258.000, 140.000], ["M7", 258.000, 180.000], ["M7", 298.000, 20.000], ["M7", 298.000, 60.000], ["M7", 298.000, 100.000], ["M7", 298.000, 140.000], ["M7", 298.000, 180.000]]
sources.VSS = [["M7", 14.000, 35.000], ["M7", 14.000, 75.000], ["M7", 14.000, 115.000], ["M7", 14.000, 155.000], ["M7", 14.000, 195.000], ["M7", 54.000, 35.000], ["M7", 54.000, 75.000], ["M7", 54.000, 115.000], ["M7", 54.000, 155.000], ["M7", 54.000, 195.000], ["M7", 94.000, 35.000], ["M7", 94.000, 75.000], ["M7", 94.000, 115.000], ["M7", 94.000, 155.000], ["M7", 94.000, 195.000], ["M7", 134.000, 35.000], ["M7", 134.000, 75.000], ["M7", 134.000, 115.000], ["M7", 134.000, 155.000], ["M7", 134.000, 195.000], ["M7", 174.000, 35.000], ["M7", 174.000, 75.000], ["M7", 174.000, 115.000], ["M7", 174.000, 155.000], ["M7", 174.000, 195.000], ["M7", 214.000, 35.000], ["M7", 214.000, 75.000], ["M7", 214.000, 115.000], ["M7", 214.000, 155.000], ["M7", 214.000, 195.000], ["M7", 254.000, 35.000], ["M7", 254.000, 75.000], ["M7", 254.000, 115.000], ["M7", 254.000, 155.000], ["M7", 254.000, 195.000], ["M7", 294.000, 35.000], ["M7", 294.000, 75.000], ["M7", 294.000, 115.000], ["M7", 294.000, 155.000], ["M7", 294.000, 195.000]]

# No register is wider than 17 bits, so the upper read-data bits are tied low
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the register map is 17 bits wide at most and the upper bits of reg_rdata read 0 by specification"

# Functional ECO 1 starts from the routed layout of release 1.1
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 1 adds the empty-peel and finder-clear logic to the routed layout of release 1.1 and keeps its floorplan, pins, tree and placed cells; the cells listed here are the ones that the new logic replaced or added"
except = [
  # Removed cells, as printed by scripts/frozen_except.py from the two layouts
  # repair and hold buffers that drove only the replaced gates
  "hold5967", "hold6114", "hold6115", "hold6120", "hold6121", "hold6122", "hold6123", "hold6128",
  "hold6129", "hold6130", "hold6131", "hold6132", "hold6133", "hold6145", "hold6156", "hold6157",
  "rebuffer649", "rebuffer650", "rebuffer4753",
  # STATUS bit 2 input, replaced by the cone that takes the rows' new alias term
  "u_regfile._0647_", "u_regfile._0648_", "u_regfile._0649_",
  # write enable and operation decode of each bank, replaced by the cone with the zero test
  "u_sketch.u_row0.u_bank0._0357_", "u_sketch.u_row0.u_bank0._0361_",
  "u_sketch.u_row0.u_bank0._0363_", "u_sketch.u_row0.u_bank0._0364_",
  "u_sketch.u_row0.u_bank0.u_sram._1760_",
  "u_sketch.u_row0.u_bank1._0359_", "u_sketch.u_row0.u_bank1._0363_",
  "u_sketch.u_row0.u_bank1._0365_", "u_sketch.u_row0.u_bank1._0366_",
  "u_sketch.u_row0.u_bank1.u_sram._1770_",
  "u_sketch.u_row0.u_bank2._0359_", "u_sketch.u_row0.u_bank2._0363_",
  "u_sketch.u_row0.u_bank2._0365_", "u_sketch.u_row0.u_bank2._0366_",
  "u_sketch.u_row0.u_bank2.u_sram._1756_",
  "u_sketch.u_row1.u_bank0._0357_", "u_sketch.u_row1.u_bank0._0361_",
  "u_sketch.u_row1.u_bank0._0363_", "u_sketch.u_row1.u_bank0._0364_",
  "u_sketch.u_row1.u_bank0.u_sram._1779_",
  "u_sketch.u_row1.u_bank1._0357_", "u_sketch.u_row1.u_bank1._0361_",
  "u_sketch.u_row1.u_bank1._0363_", "u_sketch.u_row1.u_bank1._0364_",
  "u_sketch.u_row1.u_bank1.u_sram._1774_",
  "u_sketch.u_row1.u_bank2._0355_", "u_sketch.u_row1.u_bank2._0359_",
  "u_sketch.u_row1.u_bank2._0361_", "u_sketch.u_row1.u_bank2._0362_",
  "u_sketch.u_row1.u_bank2.u_sram._1754_",
  "u_sketch.u_row2.u_bank0._0351_", "u_sketch.u_row2.u_bank0._0355_",
  "u_sketch.u_row2.u_bank0._0357_", "u_sketch.u_row2.u_bank0._0358_",
  "u_sketch.u_row2.u_bank0.u_sram._1770_",
  "u_sketch.u_row2.u_bank1._0351_", "u_sketch.u_row2.u_bank1._0355_",
  "u_sketch.u_row2.u_bank1._0357_", "u_sketch.u_row2.u_bank1._0358_",
  "u_sketch.u_row2.u_bank1.u_sram._1759_",
  "u_sketch.u_row2.u_bank2._0353_", "u_sketch.u_row2.u_bank2._0357_",
  "u_sketch.u_row2.u_bank2._0359_", "u_sketch.u_row2.u_bank2._0360_",
  "u_sketch.u_row2.u_bank2.u_sram._1763_",
  # new registers, scan flops on the clock leaf of a register of their own group
  # These two patterns match exactly the 105 new registers and no cell of release 1.1.
  "u_sketch.u_row*.u_bank*.empty_peel*",
  "u_sketch.u_row*.u_queue.g_entry*.word[48]*",
]

# Goals of the ECO, printed by the false-pure run of the bench
[[goal]]
figure = "bench_false_key_reports"
max = 2

[[goal]]
figure = "bench_max_decode_cycles"
max = 8192
