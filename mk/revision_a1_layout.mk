# Layout of revision A1: functional ECOs 2 and 3 made in metal on revision A0's routed database
# a1/eco2.netlist and a1/eco3.netlist are the changes as spare-kind gates against A0's netlist, and
# flow/eco2.tcl maps them onto A0's free spares, wires them and reroutes the nets that they change.

A1_PNR := $(A1_DIR)/pnr
A1_START := $(A0_PNR)/7_eco
A1_PATCH := a1/eco2.netlist a1/eco3.netlist
A1_THREADS ?= 6
# A folder of A0's sign-off parasitics (CORNER.spef), if given, adds their slack of the ECO paths
# before the patch to the report; the layout does not depend on it
A1_START_PARASITICS ?=
# Files of A0's layout that A1 keeps and A1's checks read
A1_FROM_A0 := 1_floorplan.odb 3_place.def power_sources.toml

.PHONY: a1-eco a1-eco-paths

a1-eco: $(A1_PNR)/7_eco.gds $(addprefix $(A1_PNR)/,$(A1_FROM_A0))

# The build rules are left out of the sub-makes that run the checks on A1's layout, since those
# name the same files through the flow's own stage rules
ifneq ($(A1_CHECKS_ONLY),1)

INPUTS_a1_eco = flow/eco2.tcl $(FLOW_COMMON) $(LP_SDC) $(A1_START).odb $(A0_PNR)/scan_chains_cts.txt $(A1_PATCH) \
  $(if $(A1_START_PARASITICS),$(A1_START_PARASITICS)/SS.spef $(A1_START_PARASITICS)/FF.spef)
A1_ECO_ENV = RESULTS=$(A1_PNR) START_DB=$(A1_START).odb SDC=$(LP_SDC) KIT_DIR=$(KIT_DIR) THREADS=$(A1_THREADS) \
  ECO_PATCH="$(A1_PATCH)" CHAINS_IN=$(A0_PNR)/scan_chains_cts.txt ECO_PARASITICS=$(A1_START_PARASITICS)

$(A1_PNR)/7_eco.sum: FORCE $(A1_START).odb $(A0_PNR)/scan_chains_cts.txt $(A1_PATCH)
	@mkdir -p $(@D)
	@for input in $(INPUTS_a1_eco); do test -f $$input || { echo "a1: needs $$input" >&2; exit 1; }; done
	@sha256sum $(INPUTS_a1_eco) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1: layout inputs changed"; fi

A1_ECO_OUTPUTS := $(addprefix $(A1_PNR)/,7_eco.def 7_eco.odb 7_eco.v 7_eco.rpt 7_eco_spares.txt scan_chains_cts.txt)
$(A1_ECO_OUTPUTS): PNR_THREADS = $(A1_THREADS)
$(A1_ECO_OUTPUTS) &: $(A1_PNR)/7_eco.sum
	$(A1_ECO_ENV) $(call pnr_stage,flow/eco2.tcl,$(A1_PNR)/7_eco.log)

$(A1_PNR)/7_eco.gds: $(A1_PNR)/7_eco.def scripts/merge_gds.py $$(KIT_TECH_LEF)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --kit $(KIT_DIR) $< $@

$(addprefix $(A1_PNR)/,$(A1_FROM_A0)): $(A1_PNR)/%: $(A0_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

endif

# Slack of the ECO paths before and after, from the stage's report
a1-eco-paths: $(A1_PNR)/7_eco.rpt
	@sed -n '/^ECO paths/,/^[^ ]/p' $< | grep -v '^Untimed' | tee $(A1_PNR)/eco_paths.txt | grep -q '^  ' \
	  || { echo "a1: no ECO paths in $<"; exit 1; }

# Views, own checks and sign-off of A1's layout
A1_LAYOUT_FILES := $(addprefix $(A1_PNR)/,1_floorplan.odb 3_place.def 7_eco.odb 7_eco.def 7_eco.v 7_eco.gds scan_chains_cts.txt)
A1_VIEWS := $(A1_DIR)/views
A1_CHECKS := $(A1_DIR)/checks
A1_HANDOFF_REPORT ?= $(BUILD)/signoff/a1-release/report.json
A1_CHECK_MAKE = $(MAKE) --no-print-directory A0_STAGES=1 LP_STAGES=1 G12_STAGES=1 ECO1_CHECKS_ONLY=1 A1_CHECKS_ONLY=1 \
  PNR_DIR=$(A1_PNR) NETLIST=$(LP_NETLIST) LAYOUT_NAME=7_eco VIEW_SOURCE=7_eco VIEWS_DIR=$(A1_VIEWS) CHECKS_DIR=$(A1_CHECKS) \
  VIEW_FUNC_SDC=$(LP_SDC) VIEW_SHIFT_SDC=$(LP_SHIFT_SDC) SCAN_ENABLE_SDC=$(LP_SHIFT_SDC) \
  RESET_X_DESIGN=$(A1_DESIGN) RESET_X_HARNESS=$(A1_DIR)/tb/reset_x_tb.sv HANDOFF_REPORT=$(A1_HANDOFF_REPORT) \
  GRADE_SETTINGS=$(A0_SETTINGS) GRADE_PINS=$(LP_PINS) FLOW_EXTRA="$(A0_STEPS)" \
  $(addprefix -o ,$(A1_LAYOUT_FILES) $(A1_DESIGN))

.PHONY: a1-views a1-check-views a1-own-checks a1-check-handoff-timing a1-check-abstract a1-equiv-final \
  a1-drc-touched a1-signoff-full a1-signoff-release a1-signoff-record

$(A1_VIEWS)/layout.sum: $(A1_LAYOUT_FILES)
	@mkdir -p $(@D)
	@sha256sum $(A1_LAYOUT_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else rm -rf $(A1_VIEWS); mkdir -p $(A1_VIEWS); \
	  sha256sum $(A1_LAYOUT_FILES) > $@; rm -f $@.new; echo "a1: layout changed, views written again"; fi

a1-views: $(A1_VIEWS)/layout.sum
	$(A1_CHECK_MAKE) views

a1-check-views: a1-views
	$(A1_CHECK_MAKE) check-views

a1-own-checks: $(A1_LAYOUT_FILES) $(A1_DESIGN) a1-views
	$(A1_CHECK_MAKE) own-checks

a1-check-handoff-timing: a1-views
	$(A1_CHECK_MAKE) check-handoff-timing

# A1 takes A0's place on the chip: same pins, shapes and outline in the abstract
a1-check-abstract: a1-views a0-views
	$(PYTHON) scripts/compare_abstract.py $(A0_VIEWS)/cactus_hcd.lef $(A1_VIEWS)/cactus_hcd.lef

# Equivalence of the final netlist with A1's RTL
# Without hints the equivalence checker has to find by itself which flop of the netlist holds which
# register of the RTL, and that search ended undecided at 8 threads and, once, at 6 under load.
# The stages of A1's own synthesis lead it from the RTL to the netlist register by register (those
# of the low-power synthesis hold A0's function and cannot). They name each register by its
# synthesized instance and are dropped whole if one has no partner, so the checker reads a copy of
# the netlist in which the two spare flops in use carry those names, and nothing else differs.
A1_EQ_NETLIST := $(A1_DIR)/eq/7_eco_registers.v
A1_EQ_SPARES := $(A1_DIR)/eq/7_eco_spares_synthesis.txt

$(A1_EQ_NETLIST): $(A1_PNR)/7_eco.v $(A1_PNR)/7_eco_spares.txt $(A1_NETLIST) scripts/spare_synthesis_names.py \
  scripts/spare_register_names.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_synthesis_names.py $(A1_PNR)/7_eco_spares.txt $(A1_SYN)/registers.tsv -o $(A1_EQ_SPARES)
	$(PYTHON) scripts/spare_register_names.py $(A1_PNR)/7_eco.v $(A1_EQ_SPARES) -o $@

# About 20 s at 6 threads, also with every core of the machine busy
A1_EQ_THREADS := 6
A1_EQ_MAKE = $(MAKE) --no-print-directory -o $(A1_DESIGN) EQ_DIR=$(A1_DIR)/eq RTL_FILES="$(A1_RTL)" \
  THREADS=$(A1_EQ_THREADS) SYN_LIBS="$(SYN_LIBS)" EQ_ECO_HINTS=$(A1_SYN)/stages

a1-equiv-final: $(A1_EQ_NETLIST) $(A1_DESIGN) $(A1_NETLIST)
	$(A1_EQ_MAKE) -o $(A1_EQ_NETLIST) EQ_ECO_NETLIST=$(A1_EQ_NETLIST) equiv-eco

# Faulty copy with the read-back gate of bit 16 as OAI22 in place of AOI22
# The target passes only if the checker finds the difference, not on an undecided end. A wrong
# report gate shows at the ports only after a decode, and the checker left that one undecided.
A1_EQ_BAD_NETLIST := $(A1_DIR)/eq/7_eco_registers_bad.v

$(A1_EQ_BAD_NETLIST): $(A1_EQ_NETLIST) $(A1_PNR)/7_eco_spares.txt
	instance=$$(awk '$$2 == "read_select_mux" { print $$3 }' $(A1_PNR)/7_eco_spares.txt); \
	sed "s/^\( *\)AOI22\(x[^ ]*\) $$instance (/\1OAI22\2 $$instance (/" $< > $@; \
	test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "a1: no AOI22 spare for read_select_mux in $<"; rm -f $@; exit 1; }

.PHONY: a1-equiv-final-bad
a1-equiv-final-bad: $(A1_EQ_BAD_NETLIST) $(A1_DESIGN) $(A1_NETLIST)
	$(A1_EQ_MAKE) -o $(A1_EQ_BAD_NETLIST) EQ_ECO_NETLIST=$(A1_EQ_BAD_NETLIST) equiv-eco-bad

# DRC of the windows that the ECO touched
# Sign-off's drc draws its windows at random, so the kit's deck runs in place on clips of A1's GDS
# around every rerouted net and used spare, and of A0's GDS at the same windows. A marker that
# A1's clip has and A0's has not fails.
A1_DRC_DIR := $(A1_PNR)/drc_touched
A1_DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

a1-drc-touched: $(A1_PNR)/7_eco.gds $(A1_PNR)/7_eco.def $(A1_START).gds $(A1_START).def
	$(KLAYOUT_PYTHON) scripts/drc_touched.py --deck $(A1_DRC_DECK) --work $(A1_DRC_DIR) \
	  --start-def $(A1_START).def --start-gds $(A1_START).gds --def $(A1_PNR)/7_eco.def --gds $(A1_PNR)/7_eco.gds

a1-signoff-full: $(A1_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(A1_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a1-full

a1-signoff-release: $(A1_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(A1_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a1-release

a1-signoff-record: $(A1_LAYOUT_FILES) $(A1_NETLIST)
	signoff run $(A1_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a1-record

# Picture of A1's layout with the spare clusters, and the spares in use in red
.PHONY: a1-picture
a1-picture: $(A1_PNR)/7_eco.png
$(A1_PNR)/7_eco.png: $(A1_PNR)/7_eco.def $(A1_PNR)/7_eco_spares.txt scripts/layout_picture.py
	awk '{ print $$3 }' $(A1_PNR)/7_eco_spares.txt > $(A1_PNR)/spares_in_use.txt
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@ --spares --used $(A1_PNR)/spares_in_use.txt
