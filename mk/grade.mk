# Speed grade at 1.2 GHz
# The function of release 1.2 (the ECO 1 patches) with the grade's own patches in grade/, applied
# to a copy under $(G12_DIR), synthesized at 833 ps with SLVT beside LVT, and laid out by the
# release's stages with release 1.1's outline and pins.

G12_DIR := $(BUILD)/g1200
G12_PATCHES := $(sort $(wildcard grade/*.patch))
G12_DESIGN := $(G12_DIR)/design.json
G12_SYN := $(G12_DIR)/syn
G12_NETLIST := $(G12_SYN)/cactus_hcd.synth.v
G12_PNR := $(G12_DIR)/pnr
G12_SDC := constraints/cactus_hcd_1200_func.sdc
G12_SHIFT_SDC := constraints/cactus_hcd_1200_shift.sdc
G12_SETTINGS := flow/grade_1200.tcl
G12_PINS := $(G12_DIR)/pins_1_1.tcl
G12_PIN_SOURCE := $(BUILD)/pnr/3_place.def
G12_CONFIG := signoff/cactus_hcd_1200.toml
G12_PERIOD_NS := 0.833
G12_LIBS = $(foreach flavour,LVT SLVT,$(subst _LVT_,_$(flavour)_,$(filter-out %fakeram7_256x256.lib,$(SYN_LIBS))))

# The release's stages in the grade's folder
G12_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(G12_PNR) NETLIST=$(G12_NETLIST) PNR_SDC=$(G12_SDC) \
  GRADE_SETTINGS=$(G12_SETTINGS) GRADE_PINS=$(G12_PINS) G12_STAGES=1

.PHONY: g1200 g1200-src g1200-synth g1200-floorplan g1200-place g1200-cts g1200-route g1200-final g1200-gds g1200-eco

# The grade's layout is the timing ECO stage's, on the filled and routed block
g1200: g1200-eco
g1200-src: $(G12_DESIGN)
g1200-synth: $(G12_NETLIST)

ifneq ($(G12_STAGES),1)
g1200-floorplan g1200-place g1200-cts g1200-route g1200-final g1200-gds g1200-eco: $(G12_NETLIST) $(G12_PINS)
	$(G12_MAKE) $(patsubst g1200-%,%,$(subst final,finish,$@))
endif

# Patched copy: release 1.2's sources, then the grade's patches
$(G12_DIR)/src.sum: $(ECO1_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(G12_PATCHES) $(ECO1_DESIGN) $(shell find $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/model $(ECO1_DIR)/proofs $(ECO1_DIR)/tests -type f -not -name '*.pyc' 2>/dev/null | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "g1200: sources changed"; fi

$(G12_DESIGN): $(G12_DIR)/src.sum
	rm -rf $(G12_DIR)/rtl $(G12_DIR)/tb $(G12_DIR)/model $(G12_DIR)/proofs $(G12_DIR)/tests $(G12_DESIGN)
	cd $(ECO1_DIR) && cp -r rtl tb model proofs tests design.json $(abspath $(G12_DIR))/
	find $(G12_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(G12_PATCHES); do \
	  patch -p1 -s -d $(G12_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done

G12_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G12_DESIGN)"))["files"]))')

# Synthesis at the grade's period
$(G12_SYN)/synth.sum: $(G12_DESIGN) FORCE | $(BUILD)/kit/lef/asap7_tech_7m.lef
	@mkdir -p $(@D)
	@{ echo "depth $(PEEL_DEPTH)"; sha256sum tools/synth.tcl $(G12_SDC) $(G12_RTL) $(BUILD)/kit/lef/asap7_tech_7m.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "g1200: synthesis inputs changed"; fi

$(G12_NETLIST): $(G12_SYN)/synth.sum
	$(call synth_grade,$(G12_SYN),$(G12_SDC),$(G12_RTL))
	grep -h "FLOW-040\|PROOF-001" $(G12_SYN)/synth.log
	python3 scripts/cell_counts.py $@ $(addprefix --lib ,$(G12_LIBS)) \
	  > $(G12_SYN)/cells_by_unit.txt

# Outline and pins of release 1.1
$(G12_PINS): $(G12_PIN_SOURCE) scripts/pin_places.py
	@mkdir -p $(@D)
	python3 scripts/pin_places.py $< -o $@

# Views, own checks and sign-off of the grade's layout
# The checks of release 1.1 run on the grade's checkpoint with the grade's constraints. The layout
# files are marked old, so that the sub-make never tries to build them.
G12_LAYOUT_FILES := $(addprefix $(G12_PNR)/,1_floorplan.odb 3_place.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
G12_VIEWS := $(G12_DIR)/views
G12_CHECKS := $(G12_DIR)/checks
# The sign-off run that the grade's hand-off views are timed against
G12_HANDOFF_REPORT ?= $(BUILD)/signoff/g1200-release/report.json
G12_CHECK_MAKE = $(MAKE) --no-print-directory G12_STAGES=1 ECO1_CHECKS_ONLY=1 PNR_DIR=$(G12_PNR) NETLIST=$(G12_NETLIST) \
  LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco VIEWS_DIR=$(G12_VIEWS) CHECKS_DIR=$(G12_CHECKS) \
  VIEW_FUNC_SDC=$(G12_SDC) VIEW_SHIFT_SDC=$(G12_SHIFT_SDC) SCAN_ENABLE_SDC=$(G12_SHIFT_SDC) VIEW_FLAVOURS="RVT LVT SLVT" \
  RESET_X_DESIGN=$(G12_DESIGN) RESET_X_HARNESS=$(G12_DIR)/tb/reset_x_tb.sv HANDOFF_REPORT=$(G12_HANDOFF_REPORT) \
  GRADE_SETTINGS=$(G12_SETTINGS) GRADE_PINS=$(G12_PINS) $(addprefix -o ,$(G12_LAYOUT_FILES) $(G12_DESIGN))

.PHONY: g1200-views g1200-check-views g1200-own-checks g1200-check-handoff-timing g1200-check-abstract \
  g1200-check-floorplan g1200-slvt-by-unit g1200-equiv-placed g1200-signoff-early g1200-signoff-release \
  g1200-signoff-record g1200-picture

$(G12_VIEWS)/layout.sum: $(G12_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(G12_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(G12_VIEWS); mkdir -p $(G12_VIEWS); \
	  sha256sum $(G12_LAYOUT_FILES) > $@; rm -f $@.new; echo "g1200: layout changed, views written again"; fi

g1200-views: $(G12_VIEWS)/layout.sum
	$(G12_CHECK_MAKE) views

g1200-check-views: g1200-views
	$(G12_CHECK_MAKE) check-views

g1200-own-checks: $(G12_LAYOUT_FILES) $(G12_DESIGN) g1200-views
	$(G12_CHECK_MAKE) own-checks

g1200-check-handoff-timing: g1200-views
	$(G12_CHECK_MAKE) check-handoff-timing

# The grade keeps the block's boundary: same pins, shapes and outline in the abstract as release 1.1
g1200-check-abstract: g1200-views $(VIEWS_DIR)/cactus_hcd.lef
	$(PYTHON) scripts/compare_abstract.py $(VIEWS_DIR)/cactus_hcd.lef $(G12_VIEWS)/cactus_hcd.lef

g1200-check-floorplan: $(G12_PNR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(G12_NETLIST) --settings flow/settings.tcl --kit $(KIT_DIR)

g1200-slvt-by-unit: $(G12_PNR)/7_eco.v
	python3 scripts/cell_counts.py $< $(addprefix --lib ,$(G12_LIBS))

g1200-picture: $(G12_PNR)/7_eco.png
$(G12_PNR)/7_eco.png: $(G12_PNR)/7_eco.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

# Equivalence of the grade's placed netlist with its RTL
g1200-equiv-placed: $(G12_PNR)/3_place.v $(G12_DESIGN)
	$(MAKE) --no-print-directory -o $(G12_DESIGN) EQ_DIR=$(G12_DIR)/eq SYN_DIR=$(G12_SYN) RTL_FILES="$(G12_RTL)" \
	  SYN_LIBS="$(G12_LIBS) $(ASAP7_LIB_DIR)/fakeram7_256x256.lib" EQ_PLACED_NETLIST=$(G12_PNR)/3_place.v equiv-placed

g1200-signoff-early: $(G12_PNR)/3_place.def $(G12_NETLIST)
	signoff run $(G12_CONFIG) --early $(G12_PNR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g1200-early

g1200-signoff-release: $(G12_LAYOUT_FILES) $(G12_NETLIST)
	signoff run $(G12_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g1200-release

g1200-signoff-record: $(G12_LAYOUT_FILES) $(G12_NETLIST)
	signoff run $(G12_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g1200-record

# Long benches of the grade's copy at the grade's period
G12_BENCH_DIR := $(G12_DIR)/bench
G12_COUNT_BINARY := $(G12_BENCH_DIR)/count/report_count_tb
G12_WRAP_BINARY := $(G12_BENCH_DIR)/wrap/epoch_wrap_tb

.PHONY: g1200-report-count g1200-epoch-wrap

$(G12_COUNT_BINARY): $(G12_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module report_count_tb -o report_count_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(G12_RTL) $(addprefix $(G12_DIR)/,$(BENCH_MODELS)) \
	  $(G12_DIR)/tb/hcd_tb_pkg.sv $(G12_DIR)/tb/report_count_tb.sv

g1200-report-count: $(G12_COUNT_BINARY)
	@run=report_count; start=$$(date +%s.%N); \
	$(G12_COUNT_BINARY) +period_ns=$(G12_PERIOD_NS) > $(G12_BENCH_DIR)/count/report_count.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(G12_BENCH_DIR)/count/report_count.log); \
	$(bench_line); \
	exit $$failed

$(G12_WRAP_BINARY): $(G12_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module epoch_wrap_tb -o epoch_wrap_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(G12_RTL) $(addprefix $(G12_DIR)/,$(BENCH_MODELS) $(BENCH_FILES) tb/epoch_wrap_tb.sv)

g1200-epoch-wrap: $(G12_WRAP_BINARY)
	@run=epoch_wrap; start=$$(date +%s.%N); \
	$(G12_WRAP_BINARY) +test=epoch_wrap +seed=13 +period_ns=$(G12_PERIOD_NS) > $(G12_BENCH_DIR)/wrap/epoch_wrap.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(G12_BENCH_DIR)/wrap/epoch_wrap.log); \
	$(bench_line); \
	exit $$failed

# Worst paths of the grade's layout, with the parasitics of one of its sign-off runs
G12_PATHS_RECORD ?= $(BUILD)/signoff/g1200-release
.PHONY: g1200-worst-paths
g1200-worst-paths:
	$(MAKE) --no-print-directory PATHS_DIR=$(G12_DIR)/paths PATHS_LAYOUT=$(G12_PNR)/7_eco.def \
	  PATHS_RECORD=$(G12_PATHS_RECORD) PATHS_SDC_NAME=cactus_hcd_1200 PATHS_FLAVOURS="R L SL" worst-paths

# Module-level proofs of the mutants that sign-off's draw leaves on the grade's RTL: release 1.2's,
# and the start rule that mutant 18 breaks, which the testbench catches at 1.0 GHz only
G12_PROOFS ?= $(ECO1_PROOFS) decode_start_rule

.PHONY: g1200-mutant-proofs
g1200-mutant-proofs: $(G12_DESIGN)
	$(MAKE) --no-print-directory PROOF_RTL=$(G12_DIR)/rtl PROOF_CASES=$(G12_DIR)/proofs \
	  PROOF_DIR=$(G12_DIR)/proof_runs PROOFS="$(G12_PROOFS)" mutant-proofs

# The twelve runs of the grade's design file in the four-state simulator, and on its routed netlist
.PHONY: g1200-bench4 g1200-gate-bench
g1200-bench4: $(G12_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(G12_DESIGN) PERIOD_NS=$(G12_PERIOD_NS) bench4-design

g1200-gate-bench: $(G12_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(G12_DESIGN) PERIOD_NS=$(G12_PERIOD_NS) GATE_NETLIST=$(G12_PNR)/7_eco.v gate-bench

# Further DRC draws of the grade's layout, and the share of the die that they covered
G12_DRC_RUNS ?= $(wildcard $(BUILD)/signoff/g1200-release/drc $(BUILD)/signoff/g1200-drc-seed*/drc)
.PHONY: g1200-drc-windows
g1200-drc-seed-%: $(G12_LAYOUT_FILES)
	signoff run $(G12_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/g1200-drc-seed$*

g1200-drc-windows: $(G12_LAYOUT_FILES)
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --total $(DRC_WINDOWS) --def $(G12_PNR)/7_eco.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --macro fakeram7_256x256 $(G12_DRC_RUNS)
