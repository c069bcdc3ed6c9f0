# Power breakdown of a sign-off run: banks by pin group, units, clock tree and the banks' activity
# The sign-off folders are read as they stand and never rebuilt from here.

POWER_DIR := $(BUILD)/power
POWER_THREADS ?= 4
ECO1_POWER_RECORD ?= $(BUILD)/signoff/eco1-release
G12_POWER_RECORD ?= $(BUILD)/signoff/g1200-release

POWER_RECORD_eco1 = $(ECO1_POWER_RECORD)
POWER_DESIGN_eco1 = $(ECO1_DESIGN)
POWER_PERIOD_eco1 = 1
POWER_LIMITS_eco1 = signoff/cactus_hcd.limits.toml
POWER_LABEL_eco1 = release 1.2

POWER_RECORD_g1200 = $(G12_POWER_RECORD)
POWER_DESIGN_g1200 = $(G12_DESIGN)
POWER_PERIOD_g1200 = $(G12_PERIOD_NS)
POWER_LIMITS_g1200 = signoff/cactus_hcd_1200.limits.toml
POWER_LABEL_g1200 = 1.2 GHz grade
POWER_REFERENCE_g1200 = --reference $(POWER_DIR)/eco1/breakdown.json

# The low-power build is compared with release 1.2 and, where LP_STEP1_POWER_RECORD names a sign-off
# folder of the build with the bank gates alone (the layout of commit 3e8052d), with that too. By
# default it is empty, which leaves the step-1 columns out.
LP_POWER_RECORD ?= $(BUILD)/signoff/lp-release
LP_STEP1_POWER_RECORD ?=
POWER_RECORD_lp = $(LP_POWER_RECORD)
POWER_DESIGN_lp = $(LP_DESIGN)
POWER_PERIOD_lp = 1
POWER_LIMITS_lp = signoff/cactus_hcd_lp.limits.toml
POWER_LABEL_lp = low-power build
POWER_GATES_lp = bank,decode
POWER_REFERENCE_lp = --before $(POWER_DIR)/eco1 $(if $(LP_STEP1_POWER_RECORD),--step1 $(POWER_DIR)/lp_step1)

# The step-1 RTL is not kept. Its banks see the same commands in every cycle as the build's, so the
# monitored run is on the build's RTL.
POWER_RECORD_lp_step1 = $(LP_STEP1_POWER_RECORD)
POWER_DESIGN_lp_step1 = $(LP_DESIGN)
POWER_PERIOD_lp_step1 = 1
POWER_LIMITS_lp_step1 = signoff/cactus_hcd_lp.limits.toml
POWER_LABEL_lp_step1 = step 1
POWER_GATES_lp_step1 = bank
POWER_REFERENCE_lp_step1 = --before $(POWER_DIR)/eco1

# The RTL of a design file with the bench and models beside it, and the bank monitor
power_sources = $(if $(wildcard $(1)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))') \
  $(patsubst tb/%,$(dir $(1))tb/%,$(BENCH_MODELS) $(BENCH_FILES)) scripts/bank_activity.sv)

# X reads as zero, as in sign-off's activity run, so that an SRAM output without a read toggles alike
POWER_BENCH_FLAGS = $(VERILATOR_FLAGS) --x-initial unique --x-assign unique

.PHONY: eco1-power-breakdown g1200-power-breakdown lp-power-breakdown lp-step1-power-breakdown
eco1-power-breakdown: $(POWER_DIR)/eco1/breakdown.txt
g1200-power-breakdown: $(POWER_DIR)/g1200/breakdown.txt
lp-power-breakdown: $(POWER_DIR)/lp/breakdown.txt
lp-step1-power-breakdown: $(POWER_DIR)/lp_step1/breakdown.txt

# Monitored workload
$(POWER_DIR)/%/sources.sum: FORCE
	@test -f $(POWER_DESIGN_$*) || { echo "power: no design file $(POWER_DESIGN_$*), run make $* first" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo "$(POWER_BENCH_FLAGS)"; sha256sum $(call power_sources,$(POWER_DESIGN_$*)); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%/bench/$(BENCH_TOP): $(POWER_DIR)/%/sources.sum
	$(VERILATOR) $(POWER_BENCH_FLAGS) -Mdir $(@D) $(call power_sources,$(POWER_DESIGN_$*)) > $(POWER_DIR)/$*/bench.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*/bench.log; exit 1; }

$(POWER_DIR)/%/workload.log: $(POWER_DIR)/%/bench/$(BENCH_TOP)
	$< +test=workload +seed=1 +period_ns=$(POWER_PERIOD_$*) +verilator+seed+1 > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -v "^- " $@.new | grep -v "^BANK_ACTIVITY" | tail -n 1 | grep -qx "BENCH PASS" || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# Timer session on the sign-off run's power inputs, with the libraries that its power session read.
# It runs again when the content of an input changes, wherever the folder lies.
POWER_INPUTS = layout/final.odb parasitics/TT.spef power/ports.sdc power/power.tcl activity/activity.tcl

$(POWER_DIR)/%/inputs.sum: FORCE
	@mkdir -p $(@D)
	@cd $(POWER_RECORD_$*) && sha256sum $(POWER_INPUTS) | cut -d ' ' -f 1 > $(abspath $@).new \
	  || { echo "power: inputs missing in $(POWER_RECORD_$*)" >&2; rm -f $(abspath $@).new; exit 1; }
	@sha256sum scripts/power_parts.tcl >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%/parts.tsv: $(POWER_DIR)/%/inputs.sum
	@libraries="$$(grep -o '"[^"]*\.lib[^"]*"' $(POWER_RECORD_$*)/power/power.tcl | tr -d '"')"; \
	test -n "$$libraries" || { echo "power: no library in $(POWER_RECORD_$*)/power/power.tcl" >&2; exit 1; }; \
	RECORD=$(POWER_RECORD_$*) LIBS="$$libraries" PARTS=$@.new FLOPS=$(@D)/flops.tsv THREADS=$(POWER_THREADS) \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_parts.tcl > $(@D)/parts.log 2>&1; \
	grep -q "^POWER PARTS DONE" $(@D)/parts.log || { grep -v "^  " $(@D)/parts.log | tail -20; exit 1; }
	@mv $@.new $@

.PRECIOUS: $(POWER_DIR)/%/sources.sum $(POWER_DIR)/%/bench/$(BENCH_TOP) $(POWER_DIR)/%/workload.log \
  $(POWER_DIR)/%/inputs.sum $(POWER_DIR)/%/parts.tsv

# Tables. They are judged again on every call, since the folder may hold a new run.
$(POWER_DIR)/g1200/breakdown.txt: $(POWER_DIR)/eco1/breakdown.txt
$(POWER_DIR)/lp/breakdown.txt: $(POWER_DIR)/eco1/breakdown.txt $(if $(LP_STEP1_POWER_RECORD),$(POWER_DIR)/lp_step1/breakdown.txt)
$(POWER_DIR)/lp_step1/breakdown.txt: $(POWER_DIR)/eco1/breakdown.txt

$(POWER_DIR)/%/breakdown.txt: $(POWER_DIR)/%/workload.log $(POWER_DIR)/%/parts.tsv FORCE
	@rm -f $@ $(@D)/tables.rst $(@D)/breakdown.json
	$(PYTHON) scripts/power_breakdown.py --record $(POWER_RECORD_$*) --parts $(@D)/parts.tsv --flops $(@D)/flops.tsv \
	  --monitor $(@D)/workload.log --limits $(POWER_LIMITS_$*) --label "$(POWER_LABEL_$*)" --out $(@D) $(POWER_REFERENCE_$*) \
	  $(if $(POWER_GATES_$*),--gates $(POWER_GATES_$*)) > $(@D)/breakdown.log \
	  || { cat $(@D)/breakdown.log; exit 1; }
	@cat $@
