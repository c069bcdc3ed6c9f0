# Layout stages, each from the checkpoint of the one before
# A stage runs again only when the content of one of its inputs changes. Every stage depends on
# a sum file, which is rewritten only when the sums of the stage's inputs differ from the last run.

PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/syn/cactus_hcd.synth.v
PNR_SDC ?= constraints/cactus_hcd_func.sdc
KIT_DIR ?= $(BUILD)/kit
KIT_TECH_LEF ?= $(KIT_DIR)/lef/asap7_tech_7m.lef
PLACED_DEF := $(PNR_DIR)/3_place.def
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Stage inputs
FLOW_COMMON := flow/settings.tcl flow/timing_checks.tcl tools/pnr_hooks.tcl $(KIT_TECH_LEF) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/make_tracks.tcl
# A speed grade's settings and the pins that it keeps (mk/grade.mk)
GRADE_SETTINGS ?=
GRADE_PINS ?=
# Settings and steps that a grade's settings file sources in turn
FLOW_EXTRA ?=
FLOW_COMMON += $(GRADE_SETTINGS) $(GRADE_PINS) $(FLOW_EXTRA)
# A derivative with an outline of its own has a floorplan script of its own
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
INPUTS_1_floorplan := $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl $(FLOW_COMMON) $(NETLIST) $(PNR_SDC)
INPUTS_2_pdn := flow/pdn.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
INPUTS_3_place := flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/2_pdn.odb
INPUTS_4_cts := flow/cts.tcl flow/port_skew.tcl flow/scan_reorder.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/3_place.odb \
  $(PNR_DIR)/scan_chains.txt
INPUTS_5_route := flow/route.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/4_cts.odb
INPUTS_6_final := flow/finish.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/5_route.odb

STAGE_ENV = RESULTS=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(PNR_SDC) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) GRADE_PINS=$(GRADE_PINS)

.PHONY: floorplan pdn place cts route finish gds FORCE
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.def
cts: $(PNR_DIR)/4_cts.def
route: $(PNR_DIR)/5_route.def
finish: $(PNR_DIR)/6_final.def
gds: $(PNR_DIR)/6_final.gds

# Content sums
$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@for input in $(INPUTS_$*); do \
	  test -f $$input || { echo "flow: $* needs $$input" >&2; exit 1; }; \
	done
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

$(PNR_DIR)/1_floorplan.sum: $(NETLIST) $(KIT_TECH_LEF)
$(PNR_DIR)/2_pdn.sum: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_place.sum: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/4_cts.sum: $(PNR_DIR)/3_place.odb $(PNR_DIR)/scan_chains.txt
$(PNR_DIR)/5_route.sum: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/6_final.sum: $(PNR_DIR)/5_route.odb

# Stages
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sum
	$(STAGE_ENV) $(call pnr_stage,$(FLOORPLAN_SCRIPT),$(PNR_DIR)/1_floorplan.log)

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/power_sources.toml &: $(PNR_DIR)/2_pdn.sum
	$(STAGE_ENV) $(call pnr_stage,flow/pdn.tcl,$(PNR_DIR)/2_pdn.log)

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/3_place.sum
	$(STAGE_ENV) $(call pnr_stage,flow/place.tcl,$(PNR_DIR)/3_place.log)

$(PNR_DIR)/4_cts.def $(PNR_DIR)/4_cts.odb $(PNR_DIR)/scan_chains_cts.txt &: $(PNR_DIR)/4_cts.sum
	$(STAGE_ENV) $(call pnr_stage,flow/cts.tcl,$(PNR_DIR)/4_cts.log)

$(PNR_DIR)/5_route.def $(PNR_DIR)/5_route.odb &: $(PNR_DIR)/5_route.sum
	$(STAGE_ENV) $(call pnr_stage,flow/route.tcl,$(PNR_DIR)/5_route.log)

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef &: $(PNR_DIR)/6_final.sum
	$(STAGE_ENV) $(call pnr_stage,flow/finish.tcl,$(PNR_DIR)/6_final.log)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/merge_gds.py $(KIT_TECH_LEF)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --kit $(KIT_DIR) $< $@

# Checks and pictures
.PHONY: check-floorplan strap-share removed-layers place-picture route-picture
check-floorplan: $(PNR_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(NETLIST) --settings flow/settings.tcl --kit $(KIT_DIR)

strap-share: $(PNR_DIR)/$(LAYOUT_NAME).def
	$(PYTHON) scripts/strap_share.py --tech-lef $(KIT_TECH_LEF) $<

removed-layers: $(PNR_DIR)/$(LAYOUT_NAME).gds
	$(KLAYOUT_PYTHON) scripts/removed_layers.py $<

place-picture: $(PNR_DIR)/3_place.png
$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

route-picture: $(PNR_DIR)/6_final.png
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.def scripts/layout_picture.py
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $< $@

# Global routing of the tree checkpoint without repair, to judge a floorplan (flow/global_route_probe.tcl)
.PHONY: grt-probe
grt-probe: $(PNR_DIR)/4_cts.odb flow/global_route_probe.tcl
	$(STAGE_ENV) $(call pnr_probe,flow/global_route_probe.tcl,$(PNR_DIR)/grt_probe.log)
	@grep -E "GRT-9010|GRT-9011|GRT-9038\] Overflow of the first|^Total|^Check" $(PNR_DIR)/grt_probe.log
	@head -3 $(PNR_DIR)/grt_probe/timing.rpt
	$(PYTHON) scripts/congestion_map.py $(PNR_DIR)/3_place.def $(PNR_DIR)/grt_probe/congestion.rpt \
	  -o $(PNR_DIR)/grt_probe/congestion.png
