# Timing ECO on the routed block
# ECO_PARASITICS may name a folder of CORNER.spef from sign-off, to start from its parasitics.

PNR_DIR ?= $(BUILD)/pnr
KIT_DIR ?= $(BUILD)/kit
KIT_TECH_LEF ?= $(KIT_DIR)/lef/asap7_tech_7m.lef
ECO_CORNERS ?= SS FF
ECO_PARASITICS ?=
ECO_SETUP_MARGIN ?= 0
# A hold margin just under zero (ps) keeps the repair from padding ends that already meet hold
# narrowly, so a clean layout comes through unchanged.
ECO_HOLD_MARGIN ?= -0.01
INPUTS_7_eco = flow/eco.tcl flow/scan_enable.tcl $(FLOW_COMMON) $(PNR_SDC) $(PNR_DIR)/6_final.odb \
  $(if $(ECO_PARASITICS),$(foreach corner,$(ECO_CORNERS),$(ECO_PARASITICS)/$(corner).spef))
ECO_ENV = $(STAGE_ENV) ECO_CORNERS="$(ECO_CORNERS)" ECO_PARASITICS=$(ECO_PARASITICS) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: eco
eco: $(PNR_DIR)/7_eco.gds

$(PNR_DIR)/7_eco.sum: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/7_eco.def $(PNR_DIR)/7_eco.odb $(PNR_DIR)/7_eco.v &: $(PNR_DIR)/7_eco.sum
	$(ECO_ENV) $(call pnr_stage,flow/eco.tcl,$(PNR_DIR)/7_eco.log)

$(PNR_DIR)/7_eco.gds: $(PNR_DIR)/7_eco.def scripts/merge_gds.py $(KIT_TECH_LEF)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --kit $(KIT_DIR) $< $@
