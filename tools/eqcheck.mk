# Equivalence of the netlists with the RTL, with scan held off (eqcheck)
#
# eqcheck refuses paths through the build link and inputs in its own folder,
# so each job runs in the real folder with its inputs copied one level below.
# The scan outputs are taken off both sides: the RTL ties them low and the
# layout stitches the chains to them.

EQ_DIR := $(BUILD)/eq
EQ_REF := $(EQ_DIR)/ref/cactus_hcd.ref.v
EQ_PLACED_NETLIST ?= $(BUILD)/pnr/3_place.v

.PHONY: equiv equiv-synth equiv-placed equiv-final
equiv: equiv-synth

# Second expansion, because tools/synth.mk, which sets RTL_FILES and
# SYN_NETLIST, is read after this file.
.SECONDEXPANSION:

$(EQ_REF): $$(RTL_FILES) design.json
	mkdir -p $(dir $@)
	$(SYNTH) ref --top cactus_hcd $(addprefix --lib ,$(SYN_LIBS)) -G PEEL_DEPTH=$(PEEL_DEPTH) \
	  --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $@ $(RTL_FILES)

# Job folder, netlist, hint folder (may be empty), cells to drop (may be empty), and the exit status
# that passes if not 0
define eq_job
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQ_REF) $(EQ_REF).boxes $(1)/in/
	python3 scripts/drop_output_port.py $(2) scan_out -o $(1)/in/netlist.v
	$(if $(3),cp -r $(3) $(1)/in/hints)
	{ echo "input_paths:"; \
	  echo "  - ['in/cactus_hcd.ref.v', 'in/cactus_hcd.ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/cactus_hcd.ref.v.boxes']"; \
	  echo "verilog_design1_top: cactus_hcd"; \
	  echo "verilog_design2_top: cactus_hcd"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYN_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(EQ_DIR)/ref/findings.txt; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $(3),echo "hints: ['in/hints']";) \
	  $(if $(4),echo "ignored_cells: [$(subst $(eval) ,$(comma) ,$(foreach cell,$(4),'$(cell)'))]";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep "Verdict" eqcheck.log; $(if $(5),test $$status -eq $(5),exit $$status); }
endef

comma := ,

equiv-synth: $(EQ_REF) $$(SYN_NETLIST)
	$(call eq_job,$(EQ_DIR)/synth,$(SYN_NETLIST),$(SYN_DIR)/stages)

# Taps and fill have no function and no counterpart in the RTL.
equiv-placed: $(EQ_REF) $(EQ_PLACED_NETLIST)
	$(call eq_job,$(EQ_DIR)/placed,$(EQ_PLACED_NETLIST),$(SYN_DIR)/stages,TAPCELL* FILLER* DECAP*)

# The final routed netlist, with fill and decap beside the taps
equiv-final: $(EQ_REF) $(BUILD)/pnr/6_final.v
	$(call eq_job,$(EQ_DIR)/final,$(BUILD)/pnr/6_final.v,$(SYN_DIR)/stages,TAPCELL* FILLER* DECAP*)

# The final netlist of a metal fix, with the stages of a synthesis of the fix's RTL as hints
# Their ladder pairs the registers by the instance names of that synthesis (registers.tsv), so the
# spare flops that hold new registers must carry those names in the netlist. Where one register
# has no partner, eqcheck drops the whole ladder and searches for a relation between the registers
# on its own, which on a netlist of this size does not always end in an answer.
EQ_ECO_NETLIST ?= $(BUILD)/pnr/7_eco.v
EQ_ECO_HINTS ?=

.PHONY: equiv-eco equiv-eco-bad
equiv-eco: $(EQ_REF) $(EQ_ECO_NETLIST)
	$(call eq_job,$(EQ_DIR)/eco,$(EQ_ECO_NETLIST),$(EQ_ECO_HINTS),TAPCELL* FILLER* DECAP*)

# The same job on a faulty copy passes only on a difference (exit 1), not on an undecided end (2)
equiv-eco-bad: $(EQ_REF) $(EQ_ECO_NETLIST)
	$(call eq_job,$(EQ_DIR)/eco_bad,$(EQ_ECO_NETLIST),$(EQ_ECO_HINTS),TAPCELL* FILLER* DECAP*,1)
