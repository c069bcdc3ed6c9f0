# Revision A1: functional ECO 2 (rise-only reports), the patches in a1/ on the low-power build's sources
# The layout of the metal fix on revision A0 is in mk/revision_a1_layout.mk.

A1_DIR := $(BUILD)/a1
A1_PATCHES := $(sort $(wildcard a1/*.patch))
A1_DESIGN := $(A1_DIR)/design.json
A1_SYN := $(A1_DIR)/syn
A1_NETLIST := $(A1_SYN)/cactus_hcd.synth.v
A1_CONFIG := signoff/cactus_hcd_a1.toml

.PHONY: a1-src a1-synth
a1-src: $(A1_DESIGN)
a1-synth: $(A1_NETLIST)

# Patched copy: the low-power build's sources, then the revision's patches
A1_BASE_DESIGN := $(LP_DESIGN)

$(A1_DIR)/src.sum: $(A1_BASE_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_PATCHES) $(LP_DESIGN) $(shell find $(LP_DIR)/rtl $(LP_DIR)/tb $(LP_DIR)/model $(LP_DIR)/proofs $(LP_DIR)/tests -type f -not -name '*.pyc' 2>/dev/null | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1: sources changed"; fi

$(A1_DESIGN): $(A1_DIR)/src.sum
	rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_DIR)/model $(A1_DIR)/proofs $(A1_DIR)/tests $(A1_DESIGN)
	cd $(LP_DIR) && cp -r rtl tb model proofs tests design.json $(abspath $(A1_DIR))/
	find $(A1_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(A1_PATCHES); do \
	  patch -p1 -s -d $(A1_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done

A1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_DESIGN)"))["files"]))')

# Synthesis with the release's script, libraries and constraints, as for the low-power build
$(A1_SYN)/synth.sum: $(A1_DESIGN) FORCE | $(BUILD)/kit/lef/asap7_tech_7m.lef
	@mkdir -p $(@D)
	@{ echo "depth $(PEEL_DEPTH)"; sha256sum tools/synth.tcl $(SYN_SDC) $(A1_RTL) $(BUILD)/kit/lef/asap7_tech_7m.lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1: synthesis inputs changed"; fi

$(A1_NETLIST): $(A1_SYN)/synth.sum
	$(call synth_run,$(A1_SYN),$(A1_RTL))
	grep -E "^(cells|registers|area) " $(A1_SYN)/results.txt
	python3 scripts/cell_counts.py $@ $(addprefix --lib ,$(LP_LIBS)) > $(A1_SYN)/cells_by_unit.txt

# Function checks of the patched copy
.PHONY: a1-signoff-function a1-model-test

a1-signoff-function: $(A1_DESIGN)
	signoff run $(A1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a1-function

a1-model-test: $(A1_DESIGN)
	python3 -m pytest -q -p no:cacheprovider $(A1_DIR)/model/test_reference.py

# The EPOCH_COUNT wrap bench on the revision's copy
A1_BENCH_DIR := $(A1_DIR)/bench
A1_WRAP_BINARY := $(A1_BENCH_DIR)/wrap/epoch_wrap_tb

.PHONY: a1-epoch-wrap
$(A1_WRAP_BINARY): $(A1_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module epoch_wrap_tb -o epoch_wrap_tb -j $(THREADS) --build-jobs $(THREADS) \
	  -Mdir $(@D) $(A1_RTL) $(addprefix $(A1_DIR)/,$(BENCH_MODELS) $(BENCH_FILES) tb/epoch_wrap_tb.sv)

a1-epoch-wrap: $(A1_WRAP_BINARY)
	@run=epoch_wrap; start=$$(date +%s.%N); \
	$(A1_WRAP_BINARY) +test=epoch_wrap +seed=13 +period_ns=$(LP_PERIOD_NS) > $(A1_BENCH_DIR)/wrap/epoch_wrap.log 2>&1; \
	code=$$?; failed=0; \
	$(call bench_verdict,$(A1_BENCH_DIR)/wrap/epoch_wrap.log); \
	$(bench_line); \
	exit $$failed

# Module-level proofs of the mutants that sign-off's draws leave, on the revision's copy
A1_PROOFS ?= $(LP_PROOFS)

.PHONY: a1-mutant-proofs
a1-mutant-proofs: $(A1_DESIGN)
	$(MAKE) --no-print-directory PROOF_RTL=$(A1_DIR)/rtl PROOF_CASES=$(A1_DIR)/proofs \
	  PROOF_DIR=$(A1_DIR)/proof_runs PROOFS="$(A1_PROOFS)" mutant-proofs

# The runs of the revision's design file in the four-state simulator
.PHONY: a1-bench4
a1-bench4: $(A1_DESIGN)
	$(MAKE) --no-print-directory DESIGN=$(A1_DESIGN) bench4-design

# The testbench on a copy whose commit gate follows the live RISE_ONLY bit, not its sampled copy.
# The alias run changes the bit during rise-only decodes, so it must fail there and count falling
# reports; the target passes only then.
A1_LIVE_DIR := $(A1_DIR)/live
A1_LIVE_PATCH := tests/cases/a1_rise_only_live.patch
A1_LIVE_BINARY := $(A1_LIVE_DIR)/verilator/$(BENCH_TOP)

.PHONY: a1-bench-live-bad
$(A1_LIVE_BINARY): $(A1_DESIGN) $(A1_LIVE_PATCH)
	rm -rf $(A1_LIVE_DIR) && mkdir -p $(A1_LIVE_DIR)
	cp -r $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_LIVE_DIR)/
	patch -p1 -s -d $(A1_LIVE_DIR) --no-backup-if-mismatch < $(A1_LIVE_PATCH)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(patsubst $(A1_DIR)/%,$(A1_LIVE_DIR)/%,$(A1_RTL)) \
	  $(addprefix $(A1_LIVE_DIR)/,$(BENCH_MODELS) $(BENCH_FILES)) > $(A1_LIVE_DIR)/build.log 2>&1 \
	  || { tail -20 $(A1_LIVE_DIR)/build.log; exit 1; }

a1-bench-live-bad: $(A1_LIVE_BINARY)
	@log=$(A1_LIVE_DIR)/alias.log; \
	timeout 600 $(A1_LIVE_BINARY) +test=alias +seed=9 +period_ns=$(LP_PERIOD_NS) > $$log 2>&1; code=$$?; \
	falling=$$(sed -n 's/^FIGURE rise_only_falling_reports \([0-9][0-9]*\)$$/\1/p' $$log); \
	if [ $$code -eq 124 ]; then echo "a1-bench-live-bad: the run timed out"; exit 1; fi; \
	if grep -q "BENCH FAIL" $$log && [ -n "$$falling" ] && [ "$$falling" -gt 0 ]; then \
	  echo "a1-bench-live-bad: the live-bit copy fails the alias run with $$falling falling reports, as it must"; \
	else \
	  tail -5 $$log; echo "a1-bench-live-bad: the live-bit copy was not caught (falling reports '$$falling')"; exit 1; \
	fi

# The testbench on the revision's copy without the register port fix, whose port hands the
# acknowledge of a withdrawn access to the request raised after it. The reg_reset run, which ends
# with the withdrawn requests, must fail there on such an acknowledge, with the core running and
# inside a core reset; the target passes only then.
A1_WITHDRAW_DIR := $(A1_DIR)/withdraw_bad
A1_WITHDRAW_PATCHES := $(filter-out a1/reg_port.patch,$(A1_PATCHES))
A1_WITHDRAW_DESIGN := $(A1_WITHDRAW_DIR)/design.json
A1_WITHDRAW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(A1_WITHDRAW_DESIGN)"))["files"]))')
A1_WITHDRAW_BINARY := $(A1_WITHDRAW_DIR)/verilator/$(BENCH_TOP)

.PHONY: a1-withdraw-bad
$(A1_WITHDRAW_DIR)/src.sum: $(A1_BASE_DESIGN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(A1_WITHDRAW_PATCHES) $(LP_DESIGN) $(shell find $(LP_DIR)/rtl $(LP_DIR)/tb $(LP_DIR)/model $(LP_DIR)/proofs $(LP_DIR)/tests -type f -not -name '*.pyc' 2>/dev/null | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "a1-withdraw-bad: sources changed"; fi

$(A1_WITHDRAW_DESIGN): $(A1_WITHDRAW_DIR)/src.sum
	rm -rf $(A1_WITHDRAW_DIR)/rtl $(A1_WITHDRAW_DIR)/tb $(A1_WITHDRAW_DIR)/model $(A1_WITHDRAW_DIR)/proofs \
	  $(A1_WITHDRAW_DIR)/tests $(A1_WITHDRAW_DESIGN)
	cd $(LP_DIR) && cp -r rtl tb model proofs tests design.json $(abspath $(A1_WITHDRAW_DIR))/
	for patch in $(A1_WITHDRAW_PATCHES); do \
	  patch -p1 -s -d $(A1_WITHDRAW_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done

$(A1_WITHDRAW_BINARY): $(A1_WITHDRAW_DESIGN)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(patsubst $(A1_DIR)/%,$(A1_WITHDRAW_DIR)/%,$(A1_WITHDRAW_RTL)) \
	  $(addprefix $(A1_WITHDRAW_DIR)/,$(BENCH_MODELS) $(BENCH_FILES)) > $(A1_WITHDRAW_DIR)/build.log 2>&1 \
	  || { tail -20 $(A1_WITHDRAW_DIR)/build.log; exit 1; }

a1-withdraw-bad: $(A1_WITHDRAW_BINARY)
	@log=$(A1_WITHDRAW_DIR)/reg_reset.log; \
	timeout 60 $(A1_WITHDRAW_BINARY) +test=reg_reset +seed=4 +period_ns=$(LP_PERIOD_NS) > $$log 2>&1; code=$$?; \
	caught=$$(grep -c "^BENCH FAIL.*: the withdrawn access was acknowledged$$" $$log); \
	in_reset=$$(grep "^BENCH FAIL.*: the withdrawn access was acknowledged$$" $$log | grep -c "in a core reset"); \
	if [ $$code -eq 124 ]; then echo "a1-withdraw-bad: the run timed out"; exit 1; fi; \
	if [ $$in_reset -gt 0 ] && [ $$caught -gt $$in_reset ] && ! grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then \
	  echo "a1-withdraw-bad: the copy without the port fix acknowledges $$caught withdrawn accesses, $$in_reset of them in a core reset, as it must"; \
	else \
	  tail -5 $$log; echo "a1-withdraw-bad: the copy without the port fix was not caught ($$caught withdrawn accesses acknowledged, $$in_reset in a core reset)"; exit 1; \
	fi

# The testbench alone through sign-off, for continuous integration
.PHONY: a1-signoff-bench
a1-signoff-bench: $(A1_DESIGN)
	signoff run $(A1_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/a1-bench
