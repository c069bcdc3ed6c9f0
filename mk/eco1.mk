# Functional ECO 1 (release 1.2) on the routed layout of release 1.1
# The RTL, testbench and model changes are patches in eco/, applied to a copy under
# $(ECO1_DIR). The patched RTL is synthesized with the release's settings, and the layout
# stage takes the changed logic from that netlist into the routed database of release 1.1.

ECO1_DIR := $(BUILD)/eco1
ECO1_SYN := $(ECO1_DIR)/syn
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BASE := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/*.m tests/cases/proofs/* tests/cases/row_only_keys.txt))
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_NETLIST := $(ECO1_SYN)/cactus_hcd.synth.v
ECO1_START := $(PNR_DIR)/6_final
ECO1_SETUP_MARGIN ?= 0
ECO1_HOLD_MARGIN ?= 0
ECO1_LIBS = $(filter-out %fakeram7_256x256.lib,$(SYN_LIBS))

.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-gds

eco1: $(ECO1_PNR)/7_eco.gds
eco1-src: $(ECO1_DESIGN)
eco1-synth: $(ECO1_NETLIST)
eco1-patch: $(ECO1_PNR)/eco_patch.tcl
eco1-gds: $(ECO1_PNR)/7_eco.gds

# The build rules of the ECO are left out of the sub-makes that run release 1.1's checks on its
# layout, since those name the same files as release 1.1's own stages there
ifneq ($(ECO1_CHECKS_ONLY),1)

# Patched copy of the RTL, testbench, model and design file
$(ECO1_DIR)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) $(ECO1_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: sources changed"; fi

$(ECO1_DESIGN): $(ECO1_DIR)/src.sum
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/proofs $(ECO1_DIR)/tests $(ECO1_DESIGN)
	cp -r rtl tb model design.json $(ECO1_DIR)/
	cp -r tests/cases/proofs $(ECO1_DIR)/proofs
	mkdir -p $(ECO1_DIR)/tests/cases && cp tests/cases/row_only_keys.txt $(ECO1_DIR)/tests/cases/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s -d $(ECO1_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done

ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

# Synthesis of the patched RTL
$(ECO1_SYN)/synth.sum: $(ECO1_DESIGN) FORCE | $(BUILD)/kit/lef/asap7_tech_7m.lef
	@mkdir -p $(@D)
	@{ echo "depth $(PEEL_DEPTH)"; sha256sum tools/synth.tcl $(SYN_SDC) $(ECO1_RTL) $(BUILD)/kit/lef/asap7_tech_7m.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: synthesis inputs changed"; fi

$(ECO1_NETLIST): $(ECO1_SYN)/synth.sum
	$(call synth_run,$(ECO1_SYN),$(ECO1_RTL))
	grep -h "FLOW-040\|PROOF-001" $(ECO1_SYN)/synth.log

# The patch: changed ends, their cones and the cells left dead
$(ECO1_PNR)/eco_patch.tcl $(ECO1_PNR)/eco_patch.json &: $(ECO1_START).v $(ECO1_NETLIST) scripts/eco_patch.py
	@mkdir -p $(ECO1_PNR)
	python3 scripts/eco_patch.py --routed $(ECO1_START).v --new $(ECO1_NETLIST) \
	  $(addprefix --lib ,$(ECO1_LIBS)) --inserted-port scan_out \
	  --tcl $(ECO1_PNR)/eco_patch.tcl --summary $(ECO1_PNR)/eco_patch.json

# Layout stage on the routed database of release 1.1
INPUTS_eco1 = flow/eco1.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(PNR_SDC) $(ECO1_START).odb \
  $(PNR_DIR)/scan_chains_cts.txt $(ECO1_PNR)/eco_patch.tcl
ECO1_ENV = RESULTS=$(ECO1_PNR) START_DB=$(ECO1_START).odb SDC=$(PNR_SDC) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
  ECO_PATCH=$(ECO1_PNR)/eco_patch.tcl CHAINS_IN=$(PNR_DIR)/scan_chains_cts.txt \
  ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)

$(ECO1_PNR)/7_eco.sum: FORCE $(ECO1_START).odb $(ECO1_PNR)/eco_patch.tcl
	@for input in $(INPUTS_eco1); do test -f $$input || { echo "eco1: needs $$input" >&2; exit 1; }; done
	@sha256sum $(INPUTS_eco1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: layout inputs changed"; fi

$(ECO1_PNR)/7_eco.def $(ECO1_PNR)/7_eco.odb $(ECO1_PNR)/7_eco.v $(ECO1_PNR)/scan_chains_cts.txt &: $(ECO1_PNR)/7_eco.sum
	$(ECO1_ENV) $(call pnr_stage,flow/eco1.tcl,$(ECO1_PNR)/7_eco.log)

$(ECO1_PNR)/7_eco.gds: $(ECO1_PNR)/7_eco.def scripts/merge_gds.py $(KIT_TECH_LEF)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --kit $(KIT_DIR) $< $@

endif

# Checks of the ECO on every landing
ECO1_CONFIG := signoff/cactus_hcd_eco1.toml
ECO1_BENCH_DIR := $(ECO1_DIR)/bench
ECO1_COUNT_BINARY := $(ECO1_BENCH_DIR)/count/report_count_tb

.PHONY: eco1-signoff-function eco1-model-test eco1-model eco1-report-count

eco1-signoff-function: $(ECO1_DESIGN)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco1-function

eco1-model-test: $(ECO1_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(ECO1_DIR)/model/test_reference.py

eco1-model: $(ECO1_DESIGN)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(ECO1_DIR)/model_build
	python3 $(ECO1_DIR)/model/check_models.py --build $(ECO1_DIR)/model_build

# The report-count bench on the patched RTL, where it asserts the bound of the specification
$(ECO1_COUNT_BINARY): $(ECO1_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module report_count_tb -o report_count_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(ECO1_RTL) $(addprefix $(ECO1_DIR)/,$(BENCH_MODELS)) \
	  $(ECO1_DIR)/tb/hcd_tb_pkg.sv $(ECO1_DIR)/tb/report_count_tb.sv

eco1-report-count: $(ECO1_COUNT_BINARY)
	@run=report_count; start=$$(date +%s.%N); \
	$(ECO1_COUNT_BINARY) +period_ns=1 > $(ECO1_BENCH_DIR)/count/report_count.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(ECO1_BENCH_DIR)/count/report_count.log); \
	$(bench_line); \
	exit $$failed

# The EPOCH_COUNT wrap bench on the patched RTL and testbench
ECO1_WRAP_BINARY := $(ECO1_BENCH_DIR)/wrap/epoch_wrap_tb

$(ECO1_WRAP_BINARY): $(ECO1_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module epoch_wrap_tb -o epoch_wrap_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(ECO1_RTL) $(addprefix $(ECO1_DIR)/,$(BENCH_MODELS) $(BENCH_FILES) tb/epoch_wrap_tb.sv)

.PHONY: eco1-epoch-wrap
eco1-epoch-wrap: $(ECO1_WRAP_BINARY)
	@run=epoch_wrap; start=$$(date +%s.%N); \
	$(ECO1_WRAP_BINARY) +test=epoch_wrap +seed=13 +period_ns=1 > $(ECO1_BENCH_DIR)/wrap/epoch_wrap.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(ECO1_BENCH_DIR)/wrap/epoch_wrap.log); \
	$(bench_line); \
	exit $$failed

# The twelve bench runs on the patched RTL in the four-state simulator, and on the ECO's netlist
.PHONY: eco1-bench4 eco1-gate-bench
eco1-bench4: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(ECO1_DESIGN) bench4-design

eco1-gate-bench: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(ECO1_DESIGN) GATE_NETLIST=$(ECO1_PNR)/7_eco.v gate-bench

# Module-level proofs of the mutants that sign-off's draws leave on the patched RTL
ECO1_PROOFS ?= peel_queue_gate report_fifo_gate bank_turnover_flag row_turnover_end \
  row_candidate_clear epoch_tag_load report_fifo_word

.PHONY: eco1-mutant-proofs
eco1-mutant-proofs: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory PROOF_RTL=$(ECO1_DIR)/rtl PROOF_CASES=$(ECO1_DIR)/proofs \
	  PROOF_DIR=$(ECO1_DIR)/proof_runs PROOFS="$(ECO1_PROOFS)" mutant-proofs

# Views, own checks and sign-off of the ECO's layout
# The checks of release 1.1 run again on the ECO's checkpoint. The layout files are marked old, so
# that the sub-make never tries to build them from release 1.1's stages.
ECO1_LAYOUT_FILES := $(addprefix $(ECO1_PNR)/,7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
ECO1_VIEWS := $(ECO1_DIR)/views
# The sign-off run that the ECO's hand-off views are timed against
ECO1_HANDOFF_REPORT ?= $(BUILD)/signoff/eco1-release/report.json
ECO1_MAKE = $(MAKE) --no-print-directory ECO1_CHECKS_ONLY=1 PNR_DIR=$(ECO1_PNR) LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco \
  VIEWS_DIR=$(ECO1_VIEWS) CHECKS_DIR=$(ECO1_DIR)/checks RESET_X_DESIGN=$(ECO1_DESIGN) \
  FLOORPLAN_DEF=$(FLOORPLAN_DEF) HANDOFF_REPORT=$(ECO1_HANDOFF_REPORT) \
  $(addprefix -o ,$(ECO1_LAYOUT_FILES) $(FLOORPLAN_DEF))

.PHONY: eco1-views eco1-check-views eco1-own-checks eco1-check-handoff-timing eco1-check-abstract \
  eco1-signoff-release eco1-signoff-record eco1-drc-windows

# The sub-make takes the layout files as old, so it cannot see them change. The views are
# removed here whenever the layout's content differs from the one they were written from.
$(ECO1_VIEWS)/layout.sum: $(ECO1_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(ECO1_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(ECO1_VIEWS); mkdir -p $(ECO1_VIEWS); \
	  sha256sum $(ECO1_LAYOUT_FILES) > $@; rm -f $@.new; echo "eco1: layout changed, views written again"; fi

eco1-views: $(ECO1_VIEWS)/layout.sum
	$(ECO1_MAKE) views

eco1-check-views: eco1-views
	$(ECO1_MAKE) check-views

# Utilization is a figure of the floorplan, which the ECO keeps, so it reads release 1.1's
eco1-own-checks: $(ECO1_LAYOUT_FILES) $(FLOORPLAN_DEF) eco1-views
	$(ECO1_MAKE) own-checks

eco1-check-handoff-timing: eco1-views
	$(ECO1_MAKE) check-handoff-timing

# The ECO keeps the block's boundary: same pins, shapes and outline in the abstract as release 1.1
eco1-check-abstract: eco1-views views
	$(PYTHON) scripts/compare_abstract.py $(VIEWS_DIR)/cactus_hcd.lef $(ECO1_VIEWS)/cactus_hcd.lef

# Frozen exceptions against the two layouts
# The layouts are read as they stand, so that this check never starts a build of them.
.PHONY: eco1-frozen-except
eco1-frozen-except:
	$(PYTHON) scripts/frozen_except.py $(ECO1_START).def $(ECO1_PNR)/7_eco.def \
	  --patch $(ECO1_PNR)/eco_patch.json --stage-report $(ECO1_PNR)/7_eco.rpt --check $(ECO1_CONFIG)

eco1-signoff-release: $(ECO1_LAYOUT_FILES) $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco1-release

eco1-signoff-record: $(ECO1_LAYOUT_FILES) $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco1-record

eco1-drc-seed-%: $(ECO1_LAYOUT_FILES)
	signoff run $(ECO1_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco1-drc-seed$*

# Share of the die, and of the windows that hold an ECO cell or a rerouted net, that the ECO's
# DRC draws covered
ECO1_DRC_RUNS ?= $(wildcard $(BUILD)/signoff/eco1-release/drc $(BUILD)/signoff/eco1-drc-seed*/drc)

eco1-drc-windows: $(ECO1_LAYOUT_FILES)
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --total $(DRC_WINDOWS) --def $(ECO1_PNR)/7_eco.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --macro fakeram7_256x256 \
	  --changed-from $(ECO1_START).def $(ECO1_DRC_RUNS)

# Picture of the ECO's layout, with the cells of release 1.1 in grey
.PHONY: eco1-picture
eco1-picture: $(ECO1_PNR)/7_eco.png
$(ECO1_PNR)/7_eco.png: $(ECO1_PNR)/7_eco.def $(ECO1_START).def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ --new-from $(ECO1_START).def
