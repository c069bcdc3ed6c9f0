# Compact derivative: revision A1's function in the slot of the next chip
# Revision A1's synthesized netlist and constraints, laid out by the release's stages in the slot's
# outline (flow/compact_floorplan.tcl), with the low-power build's bank gates and tree step and
# revision A0's spare array (flow/compact.tcl).

CD_DIR := $(BUILD)/compact
CD_PNR := $(CD_DIR)/pnr
CD_SETTINGS := flow/compact.tcl
CD_STEPS := flow/spares.tcl
CD_FLOORPLAN := flow/compact_floorplan.tcl
CD_CONFIG := signoff/cactus_hcd_compact.toml

# The pins keep the product's order along each edge; the low-power build's pin file, written from
# release 1.1's placement, gives that order, and sign-off's frozen check holds it against A1's.
CD_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(CD_PNR) NETLIST=$(A1_NETLIST) PNR_SDC=$(LP_SDC) \
  GRADE_SETTINGS=$(CD_SETTINGS) GRADE_PINS=$(LP_PINS) FLOORPLAN_SCRIPT=$(CD_FLOORPLAN) FLOW_EXTRA="$(CD_STEPS)" \
  CD_STAGES=1 A0_STAGES=1 LP_STAGES=1

.PHONY: compact compact-floorplan compact-pdn compact-place compact-cts compact-route compact-final compact-gds compact-eco

# The derivative's layout is the timing ECO stage's, on the filled and routed block
compact: compact-eco

ifneq ($(CD_STAGES),1)
compact-floorplan compact-pdn compact-place compact-cts compact-route compact-final compact-gds compact-eco: $(A1_NETLIST) $(LP_PINS)
	$(CD_MAKE) $(patsubst compact-%,%,$(subst final,finish,$@))
endif

.PHONY: compact-place-picture compact-route-picture compact-grt-probe
compact-place-picture compact-route-picture compact-grt-probe: compact-%: $(A1_NETLIST) $(LP_PINS)
	$(CD_MAKE) $*

# Views, own checks and sign-off of the derivative's layout
CD_LAYOUT_FILES := $(addprefix $(CD_PNR)/,1_floorplan.odb 3_place.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
CD_VIEWS := $(CD_DIR)/views
CD_CHECKS := $(CD_DIR)/checks
CD_HANDOFF_REPORT ?= $(BUILD)/signoff/compact-release/report.json
CD_CHECK_MAKE = $(MAKE) --no-print-directory CD_STAGES=1 A0_STAGES=1 LP_STAGES=1 G12_STAGES=1 ECO1_CHECKS_ONLY=1 A1_CHECKS_ONLY=1 \
  PNR_DIR=$(CD_PNR) NETLIST=$(A1_NETLIST) LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco VIEWS_DIR=$(CD_VIEWS) CHECKS_DIR=$(CD_CHECKS) \
  VIEW_FUNC_SDC=$(LP_SDC) VIEW_SHIFT_SDC=$(LP_SHIFT_SDC) SCAN_ENABLE_SDC=$(LP_SHIFT_SDC) \
  RESET_X_DESIGN=$(A1_DESIGN) RESET_X_HARNESS=$(A1_DIR)/tb/reset_x_tb.sv HANDOFF_REPORT=$(CD_HANDOFF_REPORT) \
  UTILIZATION_TARGET=$(CD_UTILIZATION) GRADE_SETTINGS=$(CD_SETTINGS) GRADE_PINS=$(LP_PINS) FLOORPLAN_SCRIPT=$(CD_FLOORPLAN) FLOW_EXTRA="$(CD_STEPS)" \
  $(addprefix -o ,$(CD_LAYOUT_FILES) $(A1_DESIGN))

.PHONY: compact-views compact-check-views compact-own-checks compact-check-handoff-timing compact-check-abstract \
  compact-check-abstract-bad compact-check-floorplan compact-check-floorplan-bad compact-power-sources compact-power-sources-bad \
  compact-spares compact-spares-bad compact-spares-placed compact-bank-clocks compact-equiv-placed \
  compact-signoff-early compact-signoff-full compact-signoff-release compact-signoff-record compact-picture

$(CD_VIEWS)/layout.sum: $(CD_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(CD_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(CD_VIEWS); mkdir -p $(CD_VIEWS); \
	  sha256sum $(CD_LAYOUT_FILES) > $@; rm -f $@.new; echo "compact: layout changed, views written again"; fi

compact-views: $(CD_VIEWS)/layout.sum
	$(CD_CHECK_MAKE) views

compact-check-views: compact-views
	$(CD_CHECK_MAKE) check-views

compact-own-checks: $(CD_LAYOUT_FILES) $(A1_DESIGN) compact-views
	$(CD_CHECK_MAKE) own-checks

compact-check-handoff-timing: compact-views
	$(CD_CHECK_MAKE) check-handoff-timing

# The derivative's abstract against A1's: the same pins by name, direction and layer, on the same
# edges in the same order; outline and pin places differ by design
compact-check-abstract: compact-views a1-views
	$(PYTHON) scripts/compare_abstract.py --derivative $(A1_VIEWS)/cactus_hcd.lef $(CD_VIEWS)/cactus_hcd.lef

# The compare fails on a copy of the derivative's abstract with two descriptor pins swapped
compact-check-abstract-bad: compact-views a1-views scripts/abstract_bad_copy.py
	@mkdir -p $(CD_CHECKS)
	$(PYTHON) scripts/abstract_bad_copy.py $(CD_VIEWS)/cactus_hcd.lef $(CD_CHECKS)/abstract_swap.lef --swap-pins 'desc_in_data[3]' 'desc_in_data[4]'
	@if $(PYTHON) scripts/compare_abstract.py --derivative $(A1_VIEWS)/cactus_hcd.lef $(CD_CHECKS)/abstract_swap.lef; then \
	  echo "compact-check-abstract-bad: the copy with two pins swapped passes"; exit 1; fi
	@echo "compact-check-abstract-bad: the copy with two pins swapped fails, as it must"

# Outline from the slot, the utilization that the specification derives from it, pin sides,
# order and pitch, row 1's channel over the south gap, banks, keep-outs and chains
CD_UTILIZATION := 65.6
CD_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(A1_NETLIST) --settings flow/settings.tcl --kit $(KIT_DIR) \
  --slot $(CD_SETTINGS) --utilization $(CD_UTILIZATION) --pin-order $(LP_PINS)

compact-check-floorplan: $(CD_PNR)/3_place.def
	$(CD_CHECK_FLOORPLAN) --def $<

# The check fails on copies of the placement with two descriptor pins swapped, and with the die
# a row taller than the slot allows
compact-check-floorplan-bad: $(CD_PNR)/3_place.def scripts/floorplan_bad_copy.py
	@mkdir -p $(CD_CHECKS)/floorplan_bad
	$(PYTHON) scripts/floorplan_bad_copy.py $< $(CD_CHECKS)/floorplan_bad/swap.def --swap-pins 'desc_in_data[3]' 'desc_in_data[4]'
	@if $(CD_CHECK_FLOORPLAN) --def $(CD_CHECKS)/floorplan_bad/swap.def > $(CD_CHECKS)/floorplan_bad/swap.txt; then \
	  echo "compact-check-floorplan-bad: the copy with two pins swapped passes"; exit 1; fi
	grep -q "FAIL pins: the west edge" $(CD_CHECKS)/floorplan_bad/swap.txt
	@echo "compact-check-floorplan-bad: the copy with two pins swapped fails on the west edge's order"
	$(PYTHON) scripts/floorplan_bad_copy.py $< $(CD_CHECKS)/floorplan_bad/tall.def --die-height-add 0.27
	@if $(CD_CHECK_FLOORPLAN) --def $(CD_CHECKS)/floorplan_bad/tall.def > $(CD_CHECKS)/floorplan_bad/tall.txt; then \
	  echo "compact-check-floorplan-bad: the copy a row taller passes"; exit 1; fi
	grep -q "FAIL outline: die .* the slot gives" $(CD_CHECKS)/floorplan_bad/tall.txt
	@echo "compact-check-floorplan-bad: the copy a row taller fails on the slot"

# The configuration's feed points against those that the flow writes
compact-power-sources: $(CD_PNR)/power_sources.toml $(CD_CONFIG) scripts/power_sources_check.py
	$(PYTHON) scripts/power_sources_check.py $(CD_CONFIG) $(CD_PNR)/power_sources.toml

compact-power-sources-bad: $(CD_PNR)/power_sources.toml $(CD_CONFIG) scripts/power_sources_check.py
	@if $(PYTHON) scripts/power_sources_check.py signoff/cactus_hcd_a1.toml $(CD_PNR)/power_sources.toml; then \
	  echo "compact-power-sources-bad: A1's feed points pass against the derivative's"; exit 1; fi
	@echo "compact-power-sources-bad: A1's feed points fail against the derivative's, as they must"

# Spare report: count by kind, clusters, bins, reach and utilization before and after
compact-spares compact-spares-bad:
	$(MAKE) --no-print-directory A0_PNR=$(CD_PNR) A0_SPARES_DIR=$(CD_DIR)/spares $(subst compact-,a0-,$@)

compact-spares-placed:
	$(MAKE) --no-print-directory A0_PNR=$(CD_PNR) A0_SPARES_DEF=$(CD_PNR)/3_place.def A0_SPARES_DIR=$(CD_DIR)/spares_placed a0-spares

compact-bank-clocks:
	$(MAKE) --no-print-directory BANK_CLOCKS_DIR=$(BUILD)/bank_clocks/compact BANK_CLOCKS_LAYOUT=$(CD_PNR)/7_eco.def \
	  BANK_CLOCKS_RECORD=$(CD_BANK_CLOCKS_RECORD) BANK_CLOCKS_FLAVOURS="$(LP_BANK_CLOCKS_FLAVOURS)" \
	  BANK_CLOCKS_GATED=1 BANK_CLOCKS_SPARES=1 bank-clocks
CD_BANK_CLOCKS_RECORD ?= $(BUILD)/signoff/compact-release

# At release 1.1's scale: 900 pixels for its 301.968 um, so 805 for the derivative's 270.000 um
compact-picture: $(CD_DIR)/layout.png
$(CD_DIR)/layout.png: $(CD_PNR)/7_eco.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ --width 805

# Equivalence of the placed netlist, spares and chains included, with A1's RTL
compact-equiv-placed: $(CD_PNR)/3_place.v $(A1_DESIGN)
	$(MAKE) --no-print-directory -o $(A1_DESIGN) EQ_DIR=$(CD_DIR)/eq SYN_DIR=$(A1_SYN) RTL_FILES="$(A1_RTL)" \
	  SYN_LIBS="$(SYN_LIBS)" EQ_PLACED_NETLIST=$(CD_PNR)/3_place.v equiv-placed

compact-signoff-early: $(CD_PNR)/3_place.def $(A1_NETLIST)
	signoff run $(CD_CONFIG) --early $(CD_PNR)/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/compact-early

compact-signoff-full: $(CD_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(CD_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/compact-full

compact-signoff-release: $(CD_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(CD_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/compact-release

compact-signoff-record: $(CD_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(CD_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/compact-record
