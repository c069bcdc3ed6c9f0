# Hand-off views of the routed block
# VIEW_SOURCE names the checkpoint that the views come from (6_final, or 7_eco after an ECO).

VIEWS_DIR ?= $(BUILD)/views
VIEW_SOURCE ?= 6_final
VIEW_CORNERS := SS TT FF
VIEW_FUNC_SDC := constraints/cactus_hcd_func.sdc
VIEW_SHIFT_SDC := constraints/cactus_hcd_shift.sdc
VIEW_ENV = RESULTS=$(PNR_DIR) VIEWS=$(VIEWS_DIR) VIEW_SOURCE=$(VIEW_SOURCE) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/cactus_hcd,.lef .v _func.sdc _shift.sdc .gds) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).lib $(VIEWS_DIR)/cactus_hcd_$(corner).spef)

.PHONY: views check-views
views: $(VIEW_FILES)

$(VIEWS_DIR)/cactus_hcd.lef $(VIEWS_DIR)/cactus_hcd.v $(VIEWS_DIR)/cactus_hcd_func.sdc $(VIEWS_DIR)/cactus_hcd_shift.sdc &: \
    $(PNR_DIR)/$(VIEW_SOURCE).odb flow/views.tcl flow/settings.tcl $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) FUNC_SDC=$(VIEW_FUNC_SDC) SHIFT_SDC=$(VIEW_SHIFT_SDC) \
	  $(call pnr_stage,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/cactus_hcd.gds: $(PNR_DIR)/$(VIEW_SOURCE).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The timing models are written from the functional SDC without its driving cells
$(VIEWS_DIR)/cactus_hcd_model.sdc: $(VIEW_FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/cactus_hcd_%.lib $(VIEWS_DIR)/cactus_hcd_%.spef &: \
    $(PNR_DIR)/$(VIEW_SOURCE).odb $(VIEWS_DIR)/cactus_hcd_model.sdc flow/timing_model.tcl flow/settings.tcl
	$(VIEW_ENV) VIEW_CORNER=$* MODEL_SDC=$(VIEWS_DIR)/cactus_hcd_model.sdc \
	  $(call pnr_stage,flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$*.log)

# Views read back: the abstract with the kit's technology LEF, and the models' clock-to-output by corner
check-views: $(VIEW_FILES)
	TECH_LEF=$(KIT_TECH_LEF) ABSTRACT_LEF=$(VIEWS_DIR)/cactus_hcd.lef LAYOUT_DEF=$(PNR_DIR)/$(VIEW_SOURCE).def \
	  openroad -no_splash -exit scripts/check_abstract.tcl
	$(PYTHON) scripts/check_timing_views.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/cactus_hcd_$(corner).lib)
