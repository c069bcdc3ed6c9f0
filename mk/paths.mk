# Worst paths of the routed layout, with the parasitics of a sign-off run

PATHS_DIR ?= $(BUILD)/paths
PATHS_LAYOUT ?= $(PNR_DIR)/6_final.def
# The sign-off run whose parasitics and library copies are read. It must have read PATHS_LAYOUT.
PATHS_RECORD ?= $(BUILD)/signoff/record
PATHS_SDC_DIR ?= constraints
PATHS_SDC_NAME ?= cactus_hcd
# The flavours that the sign-off run read, in its order (R L SL for a layout with SLVT)
PATHS_FLAVOURS ?= R L
PATHS_THREADS ?= 4
PATHS_SESSIONS := func_SS func_FF shift_SS shift_FF
PATHS_LEFS = $(KIT_TECH_LEF) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

.PHONY: worst-paths FORCE
worst-paths: $(PATHS_DIR)/worst_paths.txt

$(PATHS_DIR)/worst_paths.txt: $(addprefix $(PATHS_DIR)/,$(addsuffix .txt,$(PATHS_SESSIONS)))
	cat $^ > $@

# The layout and the sign-off run are read as they stand and never rebuilt from here. The sessions
# run again when the content of one of them changes.
PATHS_INPUTS = $(PATHS_LAYOUT) $(PATHS_RECORD)/report.json $(PATHS_RECORD)/parasitics/SS.spef \
  $(PATHS_RECORD)/parasitics/FF.spef $(PATHS_SDC_DIR)/$(PATHS_SDC_NAME)_func.sdc $(PATHS_SDC_DIR)/$(PATHS_SDC_NAME)_shift.sdc

$(PATHS_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PATHS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session for each MODE_CORNER, about two minutes. make -j2 runs two side by side.
$(PATHS_DIR)/%.txt: scripts/worst_paths.tcl $(PATHS_DIR)/inputs.sum
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SDC=$(PATHS_SDC_DIR)/$(PATHS_SDC_NAME)_$(word 1,$(subst _, ,$*)).sdc FLAVOURS="$(PATHS_FLAVOURS)" \
	  SPEF=$(PATHS_RECORD)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  DEF=$(PATHS_LAYOUT) LEFS="$(PATHS_LEFS)" SIGNOFF_RECORD=$(PATHS_RECORD) REPORT=$@ THREADS=$(PATHS_THREADS) \
	  openroad -no_splash -no_init -exit scripts/worst_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(PATHS_DIR)/$*.log; echo "worst paths: $* failed, see $(PATHS_DIR)/$*.log"; exit 1; }
