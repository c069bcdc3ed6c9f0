# Checks of the targets that sign-off does not measure

CHECKS_DIR := $(BUILD)/checks
PNR_DIR ?= $(BUILD)/pnr
# The routed checkpoint that the checks read (7_eco for the layout of an ECO)
LAYOUT_NAME ?= 6_final
PYTHON ?= python3
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# Cell functions for the scan shift come from the typical Liberty of both flavours
CHECK_LIBERTY := $(foreach flavour,LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib.gz)) \
  $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_2*.lib))
CHECK_LEF := $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_DIR)/lef/fakeram7_256x256.lef

.PHONY: scan-shift reset-x slvt-share utilization scan-enable own-checks

SCAN_NETLIST ?= $(PNR_DIR)/$(LAYOUT_NAME).v
# The chain order after the clock tree
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains_cts.txt

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) --sram-model tb/models/fakeram7_256x256.sv \
	  --harness tb/scan_shift_tb.sv --work $(CHECKS_DIR)/scan_shift --simulator '$(SCAN_SHIFT_SIM)'

# RESET_X_FLAGS can put a changed file in place of a design file (--replace FILE=OTHER)
RESET_X_FLAGS ?=
RESET_X_DESIGN ?= design.json
RESET_X_HARNESS ?= tb/reset_x_tb.sv

reset-x:
	$(PYTHON) scripts/reset_x_check.py --design $(RESET_X_DESIGN) \
	  --model tb/models/fakeram7_256x256.sv --model tb/models/ICGx1_ASAP7_75t_L.sv \
	  --harness $(RESET_X_HARNESS) --work $(CHECKS_DIR)/reset_x --simulator '$(RESET_X_SIM)' $(RESET_X_FLAGS)

SLVT_LAYOUT ?= $(PNR_DIR)/$(LAYOUT_NAME).def

slvt-share: $(SLVT_LAYOUT)
	$(PYTHON) scripts/slvt_share.py $(SLVT_LAYOUT)

# The floorplan checkpoint has no DEF of its own
FLOORPLAN_DEF := $(CHECKS_DIR)/1_floorplan.def

$(FLOORPLAN_DEF): $(PNR_DIR)/1_floorplan.odb scripts/write_def.tcl
	@mkdir -p $(@D)
	ODB=$< DEF=$@ $(call pnr_stage,scripts/write_def.tcl,$(CHECKS_DIR)/1_floorplan_def.log)

# The product's 52%, or the figure that a derivative's specification derives from its slot
UTILIZATION_TARGET ?= 52.0

utilization: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/utilization.py $(FLOORPLAN_DEF) $(addprefix --lef ,$(CHECK_LEF)) --target $(UTILIZATION_TARGET)

# Scan enable tree in the shift mode, on the hand-off parasitics of the slow and the fast corner.
# It also times the clk_reg flops' scan enable, which the shift constraints leave out.
VIEWS_DIR ?= $(BUILD)/views
SCAN_ENABLE_CORNERS := SS FF
SCAN_ENABLE_INPUTS := $(PNR_DIR)/$(LAYOUT_NAME).odb $(foreach corner,$(SCAN_ENABLE_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).spef)

SCAN_ENABLE_SDC ?= constraints/cactus_hcd_shift.sdc

scan-enable: $(SCAN_ENABLE_INPUTS) $(SCAN_ENABLE_SDC) scripts/scan_enable.tcl scripts/scan_enable_tree.tcl
	@mkdir -p $(CHECKS_DIR)
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  CORNER=$$corner LAYOUT=$(PNR_DIR)/$(LAYOUT_NAME).odb SPEF=$(VIEWS_DIR)/cactus_hcd_$$corner.spef \
	    SHIFT_SDC=$(SCAN_ENABLE_SDC) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
	    $(call pnr_stage,scripts/scan_enable.tcl,$(CHECKS_DIR)/scan_enable_$$corner.log); \
	  grep '^scan enable' $(CHECKS_DIR)/scan_enable_$$corner.log | sed "s/^/$$corner: /"; \
	done

# Every check runs, and the target fails when one of them did. The layout files are brought up to
# date here once, and each check then takes them as they are, so that a file marked old with -o on
# the command line is not rebuilt by the checks' own make calls.
OWN_CHECKS := scan-shift reset-x slvt-share utilization strap-share removed-layers scan-enable
OWN_CHECK_INPUTS := $(SCAN_NETLIST) $(SCAN_CHAINS) $(SLVT_LAYOUT) $(FLOORPLAN_DEF) \
  $(PNR_DIR)/$(LAYOUT_NAME).def $(PNR_DIR)/$(LAYOUT_NAME).gds $(SCAN_ENABLE_INPUTS)

own-checks: $(OWN_CHECK_INPUTS)
	@mkdir -p $(CHECKS_DIR); failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(addprefix -o ,$(OWN_CHECK_INPUTS)) $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); tail -15 $(CHECKS_DIR)/$$check.log; \
	  fi; \
	  echo "own checks: $$check $$verdict ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0
