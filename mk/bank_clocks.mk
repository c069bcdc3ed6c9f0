# Bank clock lead, SRAM input hold and bank clock gate checks, from a sign-off run's parasitics

BANK_CLOCKS_DIR ?= $(BUILD)/bank_clocks/eco1
BANK_CLOCKS_LAYOUT ?= $(ECO1_PNR)/7_eco.def
# The sign-off run whose parasitics and library copies are read. It must have extracted BANK_CLOCKS_LAYOUT.
BANK_CLOCKS_RECORD ?= $(BUILD)/signoff/eco1-record
BANK_CLOCKS_SDC ?= constraints/cactus_hcd_func.sdc
# The flavours that the sign-off run read, in its order (R L SL for a layout with SLVT)
BANK_CLOCKS_FLAVOURS ?= R L
# 1 where every bank must have its clock gate
BANK_CLOCKS_GATED ?= 0
BANK_CLOCKS_THREADS ?= 4
# 1 to report the spare flops' clock arrivals beside the others'
BANK_CLOCKS_SPARES ?= 0
BANK_CLOCKS_CORNERS := FF SS
BANK_CLOCKS_LEFS = $(KIT_TECH_LEF) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

.PHONY: bank-clocks lp-bank-clocks
bank-clocks: $(BANK_CLOCKS_DIR)/bank_clocks.txt

$(BANK_CLOCKS_DIR)/bank_clocks.txt: $(addprefix $(BANK_CLOCKS_DIR)/,$(addsuffix .txt,$(BANK_CLOCKS_CORNERS)))
	cat $^ > $@

# The sessions run again when the content of an input or a setting changes
BANK_CLOCKS_INPUTS = $(BANK_CLOCKS_LAYOUT) $(BANK_CLOCKS_RECORD)/report.json $(BANK_CLOCKS_RECORD)/layout/final.def \
  $(BANK_CLOCKS_RECORD)/parasitics/FF.spef $(BANK_CLOCKS_RECORD)/parasitics/SS.spef $(BANK_CLOCKS_SDC)

$(BANK_CLOCKS_DIR)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "flavours $(BANK_CLOCKS_FLAVOURS), gated $(BANK_CLOCKS_GATED)$(if $(filter 1,$(BANK_CLOCKS_SPARES)),$(comma) spares)"; sha256sum $(BANK_CLOCKS_INPUTS); } > $@.new \
	  || { rm -f $@.new; echo "bank clocks: an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One session for each corner, about two minutes. make -j2 runs both side by side. A session that
# stops early, hangs or leaves a bank out of its table fails the target.
$(addprefix $(BANK_CLOCKS_DIR)/,$(addsuffix .txt,$(BANK_CLOCKS_CORNERS))): $(BANK_CLOCKS_DIR)/%.txt: scripts/bank_clocks.tcl $(BANK_CLOCKS_DIR)/inputs.sum
	CORNER=$* SDC=$(BANK_CLOCKS_SDC) FLAVOURS="$(BANK_CLOCKS_FLAVOURS)" GATED=$(BANK_CLOCKS_GATED) SPARES=$(BANK_CLOCKS_SPARES) \
	  DEF=$(BANK_CLOCKS_LAYOUT) LEFS="$(BANK_CLOCKS_LEFS)" SIGNOFF_RECORD=$(BANK_CLOCKS_RECORD) \
	  REPORT=$@ THREADS=$(BANK_CLOCKS_THREADS) \
	  timeout 900 openroad -no_splash -no_init -exit scripts/bank_clocks.tcl > $(BANK_CLOCKS_DIR)/$*.log 2>&1 \
	  || { rm -f $@ $@.new $(@:.txt=.rpt).new; tail -5 $(BANK_CLOCKS_DIR)/$*.log; echo "bank clocks: $* failed, see $(BANK_CLOCKS_DIR)/$*.log"; exit 1; }
	@test "$$(grep -c '^u_row[0-2]\.u_bank[0-2] ' $@)" = 9 \
	  || { rm -f $@; echo "bank clocks: $* does not report all nine banks"; exit 1; }

# The low-power build, where every bank has its gate
LP_BANK_CLOCKS_RECORD ?= $(BUILD)/signoff/lp-release
LP_BANK_CLOCKS_FLAVOURS ?= R L

lp-bank-clocks:
	$(MAKE) --no-print-directory BANK_CLOCKS_DIR=$(BUILD)/bank_clocks/lp BANK_CLOCKS_LAYOUT=$(LP_PNR)/7_eco.def \
	  BANK_CLOCKS_RECORD=$(LP_BANK_CLOCKS_RECORD) BANK_CLOCKS_FLAVOURS="$(LP_BANK_CLOCKS_FLAVOURS)" \
	  BANK_CLOCKS_GATED=1 bank-clocks

# Revisions A0 and A1, with the spare flops' clock arrivals
A0_BANK_CLOCKS_RECORD ?= $(BUILD)/signoff/a0-release
A1_BANK_CLOCKS_RECORD ?= $(BUILD)/signoff/a1-release

.PHONY: a0-bank-clocks a1-bank-clocks
a0-bank-clocks:
	$(MAKE) --no-print-directory BANK_CLOCKS_DIR=$(BUILD)/bank_clocks/a0 BANK_CLOCKS_LAYOUT=$(A0_PNR)/7_eco.def \
	  BANK_CLOCKS_RECORD=$(A0_BANK_CLOCKS_RECORD) BANK_CLOCKS_FLAVOURS="$(LP_BANK_CLOCKS_FLAVOURS)" \
	  BANK_CLOCKS_GATED=1 BANK_CLOCKS_SPARES=1 bank-clocks

a1-bank-clocks:
	$(MAKE) --no-print-directory BANK_CLOCKS_DIR=$(BUILD)/bank_clocks/a1 BANK_CLOCKS_LAYOUT=$(A1_PNR)/7_eco.def \
	  BANK_CLOCKS_RECORD=$(A1_BANK_CLOCKS_RECORD) BANK_CLOCKS_FLAVOURS="$(LP_BANK_CLOCKS_FLAVOURS)" \
	  BANK_CLOCKS_GATED=1 BANK_CLOCKS_SPARES=1 bank-clocks
