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

# Runs of a given design file: its RTL, its bench and the bench's plusargs, with the models
# from the tb folder beside its bench. The core period is a variable, so that a speed grade can
# pass its own.
DESIGN ?= design.json
PERIOD_NS ?= 1
DESIGN_RTL = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
DESIGN_BENCH = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))'))
DESIGN_RUNS = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; \
  runs = [dict(word[1:].split("=", 1) for word in args.split()) for args in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]; \
  print(" ".join(run["test"] + ":" + run["seed"] for run in runs))'))
DESIGN_PACKAGES = $(filter %_pkg.sv,$(DESIGN_RTL))
DESIGN_MODELS = $(patsubst tb/%,$(dir $(firstword $(DESIGN_BENCH)))%,$(BENCH_MODELS))
DESIGN_BUILD = $(if $(filter ./,$(dir $(DESIGN))),$(BUILD)/,$(dir $(DESIGN)))

# Four-state runs of a design file
BENCH4_DIR ?= $(DESIGN_BUILD)bench4$(if $(filter random,$(BENCH_START)),_random)

.PHONY: bench4-design
bench4-design:
	@test -f $(DESIGN) || { echo "bench4-design: no design file $(DESIGN)" >&2; exit 1; }
	@mkdir -p $(BENCH4_DIR)
	@printf "%s\n" --timescale 1ns/1ps $(DESIGN_RTL) $(DESIGN_MODELS) $(DESIGN_BENCH) > $(BENCH4_DIR)/files.f
	@echo "$(DESIGN), start $(BENCH_START), period $(PERIOD_NS) ns" | tee $(BENCH4_DIR)/results.txt
	@failed=0; \
	for entry in $(DESIGN_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(SIM4) sim --threads $(THREADS) -f $(BENCH4_DIR)/files.f --top $(BENCH_TOP) --seed $$seed $(SIM4_START) \
	    +test=$$run +seed=$$seed +period_ns=$(PERIOD_NS) > $(BENCH4_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  $(call bench_verdict,$(BENCH4_DIR)/$$run.log); \
	  $(bench_line) | tee -a $(BENCH4_DIR)/results.txt; \
	done; \
	exit $$failed

# Gate-level runs of a routed netlist in Verilator, from random register starts
GATE_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/6_final.v)
GATE_DIR ?= $(BUILD)/gate/$(subst /,-,$(patsubst $(BUILD)/%.v,%,$(GATE_NETLIST)))
GATE_FLAVOURS ?= R L SL
GATE_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
GATE_CELLS := $(GATE_DIR)/cells.v
GATE_BINARY := $(GATE_DIR)/verilator/$(BENCH_TOP)
GATE_FLAGS = $(VERILATOR_FLAGS) --x-initial unique --x-assign unique
GATE_SOURCES = $(DESIGN_PACKAGES) $(GATE_CELLS) $(DESIGN_MODELS) $(GATE_NETLIST) $(DESIGN_BENCH)
GATE_ICGS := x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC

# Run-time copy of the kit's cell models, renamed for each flavour, since the kit has RVT only.
# The kit's flops and latches are UDPs, and Verilator can update their outputs before a bench
# process at the same clock edge has read them. They are replaced by models with nonblocking
# updates, and every clock gate takes the bench's own ICG model under the cell's name.
$(GATE_CELLS): FORCE
	@test -f $(DESIGN) || { echo "gate-bench: no design file $(DESIGN)" >&2; exit 1; }
	@test -f $(GATE_NETLIST) || { echo "gate-bench: no netlist $(GATE_NETLIST)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ for flavour in $(GATE_FLAVOURS); do \
	  for size in 1 2 3 4; do \
	    printf 'module SDFHx%s_ASAP7_75t_%s (output logic QN, input logic D, SE, SI, CLK);\n  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $$size $$flavour; \
	    printf 'module SDFLx%s_ASAP7_75t_%s (output logic QN, input logic D, SE, SI, CLK);\n  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n' $$size $$flavour; \
	  done; \
	  for size in 1 2 3; do \
	    printf 'module DFFHQNx%s_ASAP7_75t_%s (output logic QN, input logic D, CLK);\n  always @(posedge CLK) QN <= ~D;\nendmodule\n' $$size $$flavour; \
	    printf 'module DFFLQNx%s_ASAP7_75t_%s (output logic QN, input logic D, CLK);\n  always @(negedge CLK) QN <= ~D;\nendmodule\n' $$size $$flavour; \
	    printf 'module DHLx%s_ASAP7_75t_%s (output logic Q, input logic D, CLK);\n  always_latch if (CLK) Q <= D;\nendmodule\n' $$size $$flavour; \
	    printf 'module DLLx%s_ASAP7_75t_%s (output logic Q, input logic D, CLK);\n  always_latch if (!CLK) Q <= D;\nendmodule\n' $$size $$flavour; \
	  done; \
	  printf 'module DFFHQx4_ASAP7_75t_%s (output logic Q, input logic D, CLK);\n  always @(posedge CLK) Q <= D;\nendmodule\n' $$flavour; \
	  printf 'module DFFLQx4_ASAP7_75t_%s (output logic Q, input logic D, CLK);\n  always @(negedge CLK) Q <= D;\nendmodule\n' $$flavour; \
	  for size in $(GATE_ICGS); do \
	    [ $$size$$flavour = x1L ] && continue; \
	    sed "s/^module ICGx1_ASAP7_75t_L\b/module ICG$${size}_ASAP7_75t_$$flavour/" $(filter %/ICGx1_ASAP7_75t_L.sv,$(DESIGN_MODELS)); \
	  done; \
	done; } > $@.own
	@skip=" $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $@.own $(DESIGN_MODELS) | tr '\n' ' ') "; first=1; \
	for flavour in $(GATE_FLAVOURS); do \
	  awk -v flavour=$$flavour -v first=$$first -v skip="$$skip" ' \
	    /^primitive/ { udp = 1 } \
	    udp { if (first) print; if (/^endprimitive/) udp = 0; next } \
	    /^module/ { name = $$2; sub(/[(;].*/, "", name); sub(/_R$$/, "_" flavour, name); drop = index(skip, " " name " ") > 0 } \
	    !drop { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour); print } \
	    /^endmodule/ { drop = 0 }' $(GATE_KIT_MODELS); \
	  first=0; \
	done > $@.kit
	@cat $@.kit $@.own > $@.new && rm $@.kit $@.own
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATE_DIR)/sources.sum: $(GATE_CELLS) FORCE
	@{ echo "$(GATE_FLAGS)"; sha256sum $(GATE_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "gate-bench: sources changed"; fi

$(GATE_BINARY): $(GATE_DIR)/sources.sum
	$(VERILATOR) $(GATE_FLAGS) -Mdir $(GATE_DIR)/verilator $(GATE_SOURCES) > $(GATE_DIR)/build.log 2>&1 || \
	  { tail -20 $(GATE_DIR)/build.log; exit 1; }

.PHONY: gate-bench
gate-bench: $(GATE_BINARY)
	@echo "$(GATE_NETLIST) with the bench of $(DESIGN), period $(PERIOD_NS) ns" | tee $(GATE_DIR)/results.txt
	@failed=0; \
	for entry in $(DESIGN_RUNS); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  $(GATE_BINARY) +test=$$run +seed=$$seed +period_ns=$(PERIOD_NS) +verilator+rand+reset+2 \
	    +verilator+seed+$$seed > $(GATE_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  $(call bench_verdict,$(GATE_DIR)/$$run.log); \
	  $(bench_line) | tee -a $(GATE_DIR)/results.txt; \
	done; \
	exit $$failed
