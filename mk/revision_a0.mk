# Revision A0: the tapeout database of the low-power build
# The low-power build's synthesized netlist and constraints, laid out by the release's stages with
# its outline, pins and tree step, and with the spare-cell array that flow/spares.tcl places after
# global placement.

A0_DIR := $(BUILD)/a0
A0_PNR := $(A0_DIR)/pnr
A0_SETTINGS := flow/revision_a0.tcl
A0_STEPS := flow/lowpower.tcl flow/spares.tcl
A0_CONFIG := signoff/cactus_hcd_a0.toml

A0_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(A0_PNR) NETLIST=$(LP_NETLIST) PNR_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(A0_SETTINGS) GRADE_PINS=$(LP_PINS) FLOW_EXTRA="$(A0_STEPS)" A0_STAGES=1 LP_STAGES=1

.PHONY: a0 a0-floorplan a0-place a0-cts a0-route a0-final a0-gds a0-eco

# The revision's layout is the timing ECO stage's, on the filled and routed block
a0: a0-eco

ifneq ($(A0_STAGES),1)
a0-floorplan a0-place a0-cts a0-route a0-final a0-gds a0-eco: $(LP_NETLIST) $(LP_PINS)
	$(A0_MAKE) $(patsubst a0-%,%,$(subst final,finish,$@))
endif

# Views, own checks and sign-off of the revision's layout
A0_LAYOUT_FILES := $(addprefix $(A0_PNR)/,1_floorplan.odb 3_place.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
A0_VIEWS := $(A0_DIR)/views
A0_CHECKS := $(A0_DIR)/checks
A0_HANDOFF_REPORT ?= $(BUILD)/signoff/a0-release/report.json
A0_CHECK_MAKE = $(MAKE) --no-print-directory A0_STAGES=1 LP_STAGES=1 G12_STAGES=1 ECO1_CHECKS_ONLY=1 PNR_DIR=$(A0_PNR) \
  NETLIST=$(LP_NETLIST) LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco VIEWS_DIR=$(A0_VIEWS) CHECKS_DIR=$(A0_CHECKS) \
  VIEW_FUNC_SDC=$(LP_SDC) VIEW_SHIFT_SDC=$(LP_SHIFT_SDC) SCAN_ENABLE_SDC=$(LP_SHIFT_SDC) \
  RESET_X_DESIGN=$(LP_DESIGN) RESET_X_HARNESS=$(LP_DIR)/tb/reset_x_tb.sv HANDOFF_REPORT=$(A0_HANDOFF_REPORT) \
  GRADE_SETTINGS=$(A0_SETTINGS) GRADE_PINS=$(LP_PINS) FLOW_EXTRA="$(A0_STEPS)" \
  $(addprefix -o ,$(A0_LAYOUT_FILES) $(LP_DESIGN))

.PHONY: a0-views a0-check-views a0-own-checks a0-check-handoff-timing a0-check-abstract \
  a0-check-floorplan a0-equiv-placed a0-signoff-early a0-signoff-release a0-signoff-record a0-picture

$(A0_VIEWS)/layout.sum: $(A0_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(A0_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(A0_VIEWS); mkdir -p $(A0_VIEWS); \
	  sha256sum $(A0_LAYOUT_FILES) > $@; rm -f $@.new; echo "a0: layout changed, views written again"; fi

a0-views: $(A0_VIEWS)/layout.sum
	$(A0_CHECK_MAKE) views

a0-check-views: a0-views
	$(A0_CHECK_MAKE) check-views

a0-own-checks: $(A0_LAYOUT_FILES) $(LP_DESIGN) a0-views
	$(A0_CHECK_MAKE) own-checks

a0-check-handoff-timing: a0-views
	$(A0_CHECK_MAKE) check-handoff-timing

# A0 takes the low-power build's place on the chip: same pins, shapes and outline in the abstract
a0-check-abstract: a0-views $(LP_VIEWS)/cactus_hcd.lef
	$(PYTHON) scripts/compare_abstract.py $(LP_VIEWS)/cactus_hcd.lef $(A0_VIEWS)/cactus_hcd.lef

a0-check-floorplan: $(A0_PNR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(LP_NETLIST) --settings flow/settings.tcl --kit $(KIT_DIR)

a0-picture: $(A0_PNR)/7_eco.png
$(A0_PNR)/7_eco.png: $(A0_PNR)/7_eco.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

# Equivalence of the placed netlist, spares and chains included, with the low-power build's RTL
a0-equiv-placed: $(A0_PNR)/3_place.v $(LP_DESIGN)
	$(MAKE) --no-print-directory -o $(LP_DESIGN) EQ_DIR=$(A0_DIR)/eq SYN_DIR=$(LP_SYN) RTL_FILES="$(LP_RTL)" \
	  SYN_LIBS="$(SYN_LIBS)" EQ_PLACED_NETLIST=$(A0_PNR)/3_place.v equiv-placed

a0-signoff-early: $(A0_PNR)/3_place.def $(LP_NETLIST)
	signoff run $(A0_CONFIG) --early $(A0_PNR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a0-early

a0-signoff-full: $(A0_LAYOUT_FILES) $(LP_NETLIST)
	signoff run $(A0_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a0-full

a0-signoff-release: $(A0_LAYOUT_FILES) $(LP_NETLIST)
	signoff run $(A0_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a0-release

a0-signoff-record: $(A0_LAYOUT_FILES) $(LP_NETLIST)
	signoff run $(A0_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a0-record

# The untimed-end check of the layout stages still fails on a real untimed end beside the spares
.PHONY: a0-untimed-bad
a0-untimed-bad: $(A0_PNR)/3_place.odb scripts/untimed_ends_bad.tcl
	@mkdir -p $(A0_DIR)/untimed
	ODB=$< SDC=$(LP_SDC) WORK=$(A0_DIR)/untimed KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
	  $(call pnr_stage,scripts/untimed_ends_bad.tcl,$(A0_DIR)/untimed/untimed_ends_bad.log)
	@grep '^untimed ends' $(A0_DIR)/untimed/untimed_ends_bad.log

# The spare report on the placement, before the tree and the repair
.PHONY: a0-spares-placed a0-spares-placed-bad
a0-spares-placed:
	$(MAKE) --no-print-directory A0_SPARES_DEF=$(A0_PNR)/3_place.def A0_SPARES_DIR=$(A0_DIR)/spares_placed a0-spares

a0-spares-placed-bad:
	$(MAKE) --no-print-directory A0_SPARES_DEF=$(A0_PNR)/3_place.def A0_SPARES_DIR=$(A0_DIR)/spares_placed a0-spares-bad
