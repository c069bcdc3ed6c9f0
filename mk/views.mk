# Hand-off views of the routed block
# VIEW_SOURCE names the checkpoint that the views come from (6_final, or 7_eco after an ECO).

VIEWS_DIR ?= $(BUILD)/views
VIEW_SOURCE ?= 6_final
VIEW_CORNERS := SS TT FF
VIEW_FUNC_SDC ?= constraints/cactus_hcd_func.sdc
VIEW_SHIFT_SDC ?= constraints/cactus_hcd_shift.sdc
VIEW_ENV = RESULTS=$(PNR_DIR) VIEWS=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/cactus_hcd,.lef .v _func.sdc _shift.sdc .gds) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).lib $(VIEWS_DIR)/cactus_hcd_$(corner).spef)

.PHONY: views check-views
views: $(VIEW_FILES)

# The constraints refer their budgets to a register clock pin that is chosen on the hand-off
# parasitics of every corner, so they wait for the parasitics
$(VIEWS_DIR)/cactus_hcd.lef $(VIEWS_DIR)/cactus_hcd.v $(VIEWS_DIR)/cactus_hcd_func.sdc $(VIEWS_DIR)/cactus_hcd_shift.sdc &: \
    $(PNR_DIR)/$(VIEW_SOURCE).odb flow/views.tcl flow/settings.tcl \
    $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).spef)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW_CORNERS="$(VIEW_CORNERS)" FUNC_SDC=$(VIEW_FUNC_SDC) SHIFT_SDC=$(VIEW_SHIFT_SDC) \
	  $(call pnr_stage,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/cactus_hcd.gds: $(PNR_DIR)/$(VIEW_SOURCE).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The timing models are written from the functional SDC without its driving cells
$(VIEWS_DIR)/cactus_hcd_model.sdc: $(VIEW_FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' $< > $@

# Parasitics from the open extractor with the platform's rules, the extraction that sign-off times,
# so the hand-off carries the parasitics that the layout was signed off with. The layout tool's own
# extraction gave about 18% more capacitance and 8 ps less setup slack at SS.
$(VIEWS_DIR)/cactus_hcd_%.spef: $(PNR_DIR)/$(VIEW_SOURCE).def scripts/extract_spef.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)
	KIT_DIR=$(KIT_DIR) VIEW_CORNER=$* LAYOUT_DEF=$< SPEF=$@ \
	  openroad -threads $(THREADS) -no_splash -exit scripts/extract_spef.tcl > $(VIEWS_DIR)/extract_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/extract_$*.log; echo "views: extraction at $* failed"; exit 1; }

$(VIEWS_DIR)/cactus_hcd_%.lib: $(PNR_DIR)/$(VIEW_SOURCE).odb $(VIEWS_DIR)/cactus_hcd_%.spef $(VIEWS_DIR)/cactus_hcd_model.sdc \
    flow/timing_model.tcl flow/settings.tcl
	$(VIEW_ENV) VIEW_CORNER=$* MODEL_SDC=$(VIEWS_DIR)/cactus_hcd_model.sdc \
	  $(call pnr_stage,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$*.log)

# Views read back: the abstract with the kit's technology LEF, and the models' clock-to-output by corner
check-views: $(VIEW_FILES)
	TECH_LEF=$(KIT_TECH_LEF) ABSTRACT_LEF=$(VIEWS_DIR)/cactus_hcd.lef LAYOUT_DEF=$(PNR_DIR)/$(VIEW_SOURCE).def \
	  openroad -no_splash -exit scripts/check_abstract.tcl
	$(PYTHON) scripts/check_timing_views.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).lib)

# Hand-off views in plain timer sessions against a sign-off report of the same layout
# Each mode and corner is a session of its own, three at a time at two threads each. A session
# reads the kit's Liberty of its corner, the register and logic flavours as sign-off does. It
# reads the views as they stand in VIEWS_DIR and builds none, so it also serves on a copy of an
# earlier release.
HANDOFF_REPORT ?= $(BUILD)/signoff/release/report.json
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_PORTS ?= desc_in_data[40] desc_out_data[40] rpt_ready rpt_data[31] reg_wdata[0] reg_rdata[0]
HANDOFF_WORK = $(VIEWS_DIR)/handoff_timing
STA ?= sta
VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The flavours that sign-off's sessions read, in its order (SLVT too for a layout that uses it)
VIEW_FLAVOURS ?= RVT LVT
VIEW_SEQ_LIBS = $(foreach corner,$(VIEW_CORNERS),$(foreach flavour,$(VIEW_FLAVOURS),\
  $(HANDOFF_WORK)/liberty/$(notdir $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_2*.lib))))
view_liberty = $(foreach flavour,$(VIEW_FLAVOURS),\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib.gz)) \
  $(foreach lib,$(VIEW_SEQ_LIBS),$(if $(findstring _SEQ_$(flavour)_$(1)_,$(lib)),$(lib)))) \
  $(VIEW_LIB_DIR)/fakeram7_256x256.lib

# The timer passes no edge through a clock gate whose enable or test enable is held at 1 while the
# gate's clock arc carries that condition, which leaves the registers behind it unclocked in shift.
# The session reads a copy of the register cells without the condition.
$(HANDOFF_WORK)/liberty/%.lib: $(VIEW_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

.PHONY: check-handoff-timing
check-handoff-timing: $(VIEW_SEQ_LIBS)
	$(PYTHON) scripts/check_handoff_timing.py --views $(VIEWS_DIR) --report $(HANDOFF_REPORT) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --modes func shift --load-ff 4 --sta '$(STA)' \
	  --jobs 3 --threads 2 --work $(HANDOFF_WORK) --ports $(foreach port,$(HANDOFF_PORTS),'$(port)') \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(call view_liberty,$(corner)))
