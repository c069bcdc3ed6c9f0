# Top-level testbench runs, in Verilator and in the four-state simulator

BENCH_TOP := cactus_hcd_tb
BENCH_DIR := $(BUILD)/tb
# Each run is TEST:SEED, as in the plusargs of design.json
BENCH_RUNS ?= workload:1 stalls:2 core_reset:3 reg_reset:4 reset_min:5 limits:6 epoch_len:7 \
  peel_end:8 alias:9 budget:10 saturate:11 hazard:12
BENCH_SEED ?= 1
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := tb/models/fakeram7_256x256.sv tb/models/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := tb/hcd_tb_pkg.sv tb/hcd_tb_keys_pkg.sv tb/cactus_hcd_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
BENCH_BINARY := $(BENCH_DIR)/verilator/$(BENCH_TOP)

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(BENCH_TOP) -o $(BENCH_TOP) -j $(THREADS) --build-jobs $(THREADS)

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Lines that start with "- " are the simulator's own closing report.
define bench_verdict
last=$$(grep -v "^- " $(1) | tail -n 1); \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then \
  verdict=pass; else verdict=FAIL; failed=1; fi
endef

define bench_line
awk -v r=$$run -v v=$$verdict -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%-12s %-5s %6.2f s\n", r, v, e - s }'
endef

.PHONY: bench bench-build bench-random bench4 bench-inject
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES)

# Same runs with every register and memory starting at random
BENCH_RANDOM_BINARY := $(BENCH_DIR)/verilator_random/$(BENCH_TOP)

$(BENCH_RANDOM_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique \
	  -Mdir $(BENCH_DIR)/verilator_random $(BENCH_SOURCES)

bench-random: $(BENCH_RANDOM_BINARY)
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(BENCH_RANDOM_BINARY) +test=$$run +seed=$$seed +period_ns=1 +verilator+rand+reset+2 \
	    +verilator+seed+$$seed > $(BENCH_DIR)/verilator_random/$$run.log 2>&1; \
	  code=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator_random/$$run.log); \
	  $(bench_line); \
	done; \
	exit $$failed

bench: $(BENCH_BINARY)
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$$seed +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log); \
	  $(bench_line); \
	done; \
	exit $$failed

bench-%: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +seed=$(BENCH_SEED) +period_ns=1 | tee $(BENCH_DIR)/$*.log
	@grep -v "^- " $(BENCH_DIR)/$*.log | tail -n 1 | grep -qx "BENCH PASS"

# The checker must fail when its own expectation is corrupted
bench-inject: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=workload +seed=$(BENCH_SEED) +inject_error=1 +period_ns=1 > $(BENCH_DIR)/inject.log 2>&1 || true
	@grep -q "BENCH FAIL" $(BENCH_DIR)/inject.log
	@! grep -v "^- " $(BENCH_DIR)/inject.log | tail -n 1 | grep -qx "BENCH PASS"
	@echo "bench-inject: the corrupted expectation was caught"

# Every run in the four-state simulator; BENCH_START=random starts the design
# from a random state instead of unknowns
BENCH_START ?= unknown
SIM4_START = $(if $(filter random,$(BENCH_START)),--two-state=random:$$seed --two-state-module cactus_hcd)

bench4: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/sim4
	@printf "%s\n" --timescale 1ns/1ps $(BENCH_SOURCES) > $(BENCH_DIR)/sim4/files.f
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(SIM4) sim -f $(BENCH_DIR)/sim4/files.f --top $(BENCH_TOP) --seed $$seed $(SIM4_START) \
	    +test=$$run +seed=$$seed +period_ns=1 > $(BENCH_DIR)/sim4/$$run.log 2>&1; \
	  code=$$?; \
	  $(call bench_verdict,$(BENCH_DIR)/sim4/$$run.log); \
	  $(bench_line); \
	done; \
	exit $$failed

# EPOCH_COUNT wrap: the top-level testbench under a wrapper that moves the counter forward, since
# 65,536 epochs take about 1e9 cycles
WRAP_TOP := epoch_wrap_tb
WRAP_BINARY := $(BENCH_DIR)/wrap/$(WRAP_TOP)

$(WRAP_BINARY): $(BENCH_SOURCES) tb/epoch_wrap_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(WRAP_TOP) -o $(WRAP_TOP) -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(BENCH_DIR)/wrap $(BENCH_SOURCES) tb/epoch_wrap_tb.sv

.PHONY: epoch-wrap
epoch-wrap: $(WRAP_BINARY)
	@run=epoch_wrap; start=$$(date +%s.%N); \
	$(WRAP_BINARY) +test=epoch_wrap +seed=13 +period_ns=1 > $(BENCH_DIR)/wrap/epoch_wrap.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(BENCH_DIR)/wrap/epoch_wrap.log); \
	$(bench_line); \
	exit $$failed

# DECODE_REPORTS beyond 2,048: a decode that reports the same keys until its budget
COUNT_TOP := report_count_tb
COUNT_BINARY := $(BENCH_DIR)/count/$(COUNT_TOP)

$(COUNT_BINARY): $(BENCH_RTL) $(BENCH_MODELS) tb/hcd_tb_pkg.sv tb/report_count_tb.sv
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(COUNT_TOP) -o $(COUNT_TOP) -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(BENCH_DIR)/count $(BENCH_RTL) $(BENCH_MODELS) tb/hcd_tb_pkg.sv tb/report_count_tb.sv

.PHONY: report-count
report-count: $(COUNT_BINARY)
	@run=report_count; start=$$(date +%s.%N); \
	$(COUNT_BINARY) +period_ns=1 > $(BENCH_DIR)/count/report_count.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(BENCH_DIR)/count/report_count.log); \
	$(bench_line); \
	exit $$failed
