# Synthesis with gatesyn, and the cell count by unit

# The depth comes from the package, so the netlist matches the RTL as written
PEEL_DEPTH ?= $(shell sed -n 's/.*PEEL_DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/hcd_pkg.sv | head -1)
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/cactus_hcd.synth.v
SYN_SDC := constraints/cactus_hcd_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
           $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
           $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
           $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
           $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
           $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

.PHONY: synth
synth: $(SYN_NETLIST)

# Synthesis runs again only when the content of an input changes, not its date
$(SYN_DIR)/synth.sum: FORCE | $(BUILD)/kit/lef/asap7_tech_7m.lef
	@mkdir -p $(@D)
	@{ echo "depth $(PEEL_DEPTH) files $(RTL_FILES)"; \
	   sha256sum tools/synth.tcl $(SYN_SDC) $(RTL_FILES) $(BUILD)/kit/lef/asap7_tech_7m.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

# $(call synth_run,OUT_DIR,RTL_FILES): a synthesis with the release's script and settings
synth_run = mkdir -p $(1) && $(SYNTH) tools/synth.tcl $(1) $(PEEL_DEPTH) $(SYN_SDC) $(BUILD)/kit $(THREADS) $(2) \
  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# $(call synth_grade,OUT_DIR,SDC,RTL_FILES): a speed grade's synthesis, with SLVT beside LVT
synth_grade = mkdir -p $(1) && SYNTH_FLAVOURS="LVT SLVT" $(SYNTH) tools/synth.tcl $(1) $(PEEL_DEPTH) $(2) $(BUILD)/kit $(THREADS) $(3) \
  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

$(SYN_NETLIST): $(SYN_DIR)/synth.sum
	mkdir -p $(SYN_DIR)
	$(SYNTH) tools/synth.tcl $(SYN_DIR) $(PEEL_DEPTH) $(SYN_SDC) $(BUILD)/kit $(THREADS) $(RTL_FILES) \
	  > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYN_DIR)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --lib ,$(filter-out %fakeram7_256x256.lib,$(SYN_LIBS))) \
	  > $(SYN_DIR)/cells_by_unit.txt
