# Low-power build at 1.0 GHz
# The function of release 1.2 (the ECO 1 patches) with the low-power patch in lp/, applied to a
# copy under $(LP_DIR), synthesized at 1.0 GHz with the release's settings and constraints, and
# laid out by the release's stages with release 1.1's outline and pins. The tree step hangs each
# bank's clock gate on the register tree (flow/lowpower.tcl, flow/cts.tcl).

LP_DIR := $(BUILD)/lp
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_DESIGN := $(LP_DIR)/design.json
LP_SYN := $(LP_DIR)/syn
LP_NETLIST := $(LP_SYN)/cactus_hcd.synth.v
LP_PNR := $(LP_DIR)/pnr
LP_SDC := constraints/cactus_hcd_func.sdc
LP_SHIFT_SDC := constraints/cactus_hcd_shift.sdc
LP_SETTINGS := flow/lowpower.tcl
LP_PINS := $(LP_DIR)/pins_1_1.tcl
LP_CONFIG := signoff/cactus_hcd_lp.toml
LP_PERIOD_NS := 1
LP_LIBS = $(filter-out %fakeram7_256x256.lib,$(SYN_LIBS))

# The release's stages in the build's folder
LP_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR) NETLIST=$(LP_NETLIST) PNR_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(LP_SETTINGS) GRADE_PINS=$(LP_PINS) LP_STAGES=1

.PHONY: lp lp-src lp-synth lp-floorplan lp-place lp-cts lp-route lp-final lp-gds lp-eco

# The build's layout is the timing ECO stage's, on the filled and routed block
lp: lp-eco
lp-src: $(LP_DESIGN)
lp-synth: $(LP_NETLIST)

ifneq ($(LP_STAGES),1)
lp-floorplan lp-place lp-cts lp-route lp-final lp-gds lp-eco: $(LP_NETLIST) $(LP_PINS)
	$(LP_MAKE) $(patsubst lp-%,%,$(subst final,finish,$@))
endif

# Patched copy: release 1.2's sources, then the low-power patch
$(LP_DIR)/src.sum: $(ECO1_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(LP_PATCHES) $(ECO1_DESIGN) $(shell find $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/proofs $(ECO1_DIR)/tests -type f -not -name '*.pyc' 2>/dev/null | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lp: sources changed"; fi

$(LP_DESIGN): $(LP_DIR)/src.sum
	rm -rf $(LP_DIR)/rtl $(LP_DIR)/tb $(LP_DIR)/model $(LP_DIR)/proofs $(LP_DIR)/tests $(LP_DESIGN)
	cd $(ECO1_DIR) && cp -r rtl tb model proofs tests design.json $(abspath $(LP_DIR))/
	find $(LP_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -d $(LP_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done

LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')

# Synthesis with the release's script, libraries and constraints
$(LP_SYN)/synth.sum: $(LP_DESIGN) FORCE | $(BUILD)/kit/lef/asap7_tech_7m.lef
	@mkdir -p $(@D)
	@{ echo "depth $(PEEL_DEPTH)"; sha256sum tools/synth.tcl $(SYN_SDC) $(LP_RTL) $(BUILD)/kit/lef/asap7_tech_7m.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "lp: synthesis inputs changed"; fi

$(LP_NETLIST): $(LP_SYN)/synth.sum
	$(call synth_run,$(LP_SYN),$(LP_RTL))
	grep -h "FLOW-040\|PROOF-001" $(LP_SYN)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --lib ,$(LP_LIBS)) > $(LP_SYN)/cells_by_unit.txt

# Outline and pins of release 1.1, which release 1.2 keeps
$(LP_PINS): $(PNR_DIR)/3_place.def scripts/pin_places.py
	@mkdir -p $(@D)
	python3 scripts/pin_places.py $< -o $@

# Views, own checks and sign-off of the build's layout
# The checks of release 1.1 run on the build's checkpoint. The layout files are marked old, so that
# the sub-make never tries to build them.
LP_LAYOUT_FILES := $(addprefix $(LP_PNR)/,1_floorplan.odb 3_place.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
LP_VIEWS := $(LP_DIR)/views
LP_CHECKS := $(LP_DIR)/checks
# The sign-off run that the build's hand-off views are timed against
LP_HANDOFF_REPORT ?= $(BUILD)/signoff/lp-release/report.json
LP_CHECK_MAKE = $(MAKE) --no-print-directory LP_STAGES=1 G12_STAGES=1 ECO1_CHECKS_ONLY=1 PNR_DIR=$(LP_PNR) NETLIST=$(LP_NETLIST) \
  LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco VIEWS_DIR=$(LP_VIEWS) CHECKS_DIR=$(LP_CHECKS) \
  VIEW_FUNC_SDC=$(LP_SDC) VIEW_SHIFT_SDC=$(LP_SHIFT_SDC) SCAN_ENABLE_SDC=$(LP_SHIFT_SDC) \
  RESET_X_DESIGN=$(LP_DESIGN) RESET_X_HARNESS=$(LP_DIR)/tb/reset_x_tb.sv HANDOFF_REPORT=$(LP_HANDOFF_REPORT) \
  GRADE_SETTINGS=$(LP_SETTINGS) GRADE_PINS=$(LP_PINS) $(addprefix -o ,$(LP_LAYOUT_FILES) $(LP_DESIGN))

.PHONY: lp-views lp-check-views lp-own-checks lp-check-handoff-timing lp-check-abstract \
  lp-check-floorplan lp-equiv-placed lp-signoff-function lp-signoff-early lp-signoff-release \
  lp-signoff-record lp-picture

$(LP_VIEWS)/layout.sum: $(LP_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(LP_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(LP_VIEWS); mkdir -p $(LP_VIEWS); \
	  sha256sum $(LP_LAYOUT_FILES) > $@; rm -f $@.new; echo "lp: layout changed, views written again"; fi

lp-views: $(LP_VIEWS)/layout.sum
	$(LP_CHECK_MAKE) views

lp-check-views: lp-views
	$(LP_CHECK_MAKE) check-views

lp-own-checks: $(LP_LAYOUT_FILES) $(LP_DESIGN) lp-views
	$(LP_CHECK_MAKE) own-checks

lp-check-handoff-timing: lp-views
	$(LP_CHECK_MAKE) check-handoff-timing

# The build takes release 1.2's place on the chip: same pins, shapes and outline in the abstract
lp-check-abstract: lp-views $(ECO1_VIEWS)/cactus_hcd.lef
	$(PYTHON) scripts/compare_abstract.py $(ECO1_VIEWS)/cactus_hcd.lef $(LP_VIEWS)/cactus_hcd.lef

lp-check-floorplan: $(LP_PNR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(LP_NETLIST) --settings flow/settings.tcl --kit $(KIT_DIR)

lp-picture: $(LP_PNR)/7_eco.png
$(LP_PNR)/7_eco.png: $(LP_PNR)/7_eco.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

# Equivalence of the build's placed netlist with its RTL
lp-equiv-placed: $(LP_PNR)/3_place.v $(LP_DESIGN)
	$(MAKE) --no-print-directory -o $(LP_DESIGN) EQ_DIR=$(LP_DIR)/eq SYN_DIR=$(LP_SYN) RTL_FILES="$(LP_RTL)" \
	  SYN_LIBS="$(SYN_LIBS)" EQ_PLACED_NETLIST=$(LP_PNR)/3_place.v equiv-placed

lp-signoff-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lp-function

lp-signoff-early: $(LP_PNR)/3_place.def $(LP_NETLIST)
	signoff run $(LP_CONFIG) --early $(LP_PNR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lp-early

lp-signoff-release: $(LP_LAYOUT_FILES) $(LP_NETLIST)
	signoff run $(LP_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lp-release

lp-signoff-record: $(LP_LAYOUT_FILES) $(LP_NETLIST)
	signoff run $(LP_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lp-record

# The EPOCH_COUNT wrap bench on the build's copy
LP_BENCH_DIR := $(LP_DIR)/bench
LP_WRAP_BINARY := $(LP_BENCH_DIR)/wrap/epoch_wrap_tb

.PHONY: lp-epoch-wrap
$(LP_WRAP_BINARY): $(LP_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module epoch_wrap_tb -o epoch_wrap_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(LP_RTL) $(addprefix $(LP_DIR)/,$(BENCH_MODELS) $(BENCH_FILES) tb/epoch_wrap_tb.sv)

lp-epoch-wrap: $(LP_WRAP_BINARY)
	@run=epoch_wrap; start=$$(date +%s.%N); \
	$(LP_WRAP_BINARY) +test=epoch_wrap +seed=13 +period_ns=$(LP_PERIOD_NS) > $(LP_BENCH_DIR)/wrap/epoch_wrap.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(LP_BENCH_DIR)/wrap/epoch_wrap.log); \
	$(bench_line); \
	exit $$failed

# Module-level proofs of the mutants that sign-off's draws leave, on the build's copy
LP_PROOFS ?= $(ECO1_PROOFS)

.PHONY: lp-mutant-proofs
lp-mutant-proofs: $(LP_DESIGN)
	$(MAKE) --no-print-directory PROOF_RTL=$(LP_DIR)/rtl PROOF_CASES=$(LP_DIR)/proofs \
	  PROOF_DIR=$(LP_DIR)/proof_runs PROOFS="$(LP_PROOFS)" mutant-proofs

# The twelve runs of the build's design file in the four-state simulator, and on its routed netlist
.PHONY: lp-bench4 lp-gate-bench
lp-bench4: $(LP_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(LP_DESIGN) bench4-design

lp-gate-bench: $(LP_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(LP_DESIGN) GATE_NETLIST=$(LP_PNR)/7_eco.v gate-bench
