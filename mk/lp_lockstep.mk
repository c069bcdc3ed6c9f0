# Lockstep runs of release 1.2's RTL against the low-power RTL, on every run of the testbench

LOCKSTEP_DIR := $(LP_DIR)/lockstep
LOCKSTEP_HARNESS := lp/lockstep/cactus_hcd_lockstep.sv
LOCKSTEP_PERIOD_NS := 1
LOCKSTEP_TIMEOUT_S ?= 600

LOCKSTEP_SOURCES = python3 scripts/lockstep_sources.py --reference $(ECO1_DESIGN) --design $(LP_DESIGN) \
  --harness $(LOCKSTEP_HARNESS) --models $(BENCH_MODELS)

# Sources of a lockstep design file: RTL, the models beside its bench, then the bench
lockstep_files = $(shell python3 -c 'import json, os; design = json.load(open("$(1)")); \
  bench = design["bench"]["files"]; models = [os.path.join(os.path.dirname(bench[0]), os.path.relpath(model, "tb")) for model in "$(BENCH_MODELS)".split()]; \
  print(" ".join(design["files"] + models + bench))')

lockstep_runs = $(shell python3 -c 'import json; \
  runs = [dict(word[1:].split("=", 1) for word in args.split()) for args in json.load(open("$(1)"))["bench"]["plusargs"]]; \
  print(" ".join(run["test"] + ":" + run["seed"] for run in runs))')

# A run passes when the simulator exits 0, its last two lines are the testbench's BENCH PASS and
# the lockstep summary, no line says BENCH FAIL, and the summary counts no port or SRAM access
# mismatch and no load without its gate's enable, over a run with bank loads, SRAM accesses and
# writes. Lines that start with "- " are the simulator's closing report.
define lockstep_verdict
summary=$$(sed -n 's/^LOCKSTEP SUMMARY //p' $(1) | tail -n 1); \
closing=$$(grep -v "^- " $(1) | tail -n 2 | tr '\n' '|'); \
if [ $$code -eq 0 ] && [ -n "$$summary" ] && [ "$$closing" = "BENCH PASS|LOCKSTEP SUMMARY $$summary|" ] && \
  ! grep -q "BENCH FAIL" $(1) && \
  echo "$$summary" | tr ' ' '\n' | awk -F= '{ count[$$1] = $$2 } \
    END { exit !(count["mismatches"] == "0" && count["access_mismatches"] == "0" && count["enable_failures"] == "0" && \
                 count["core_cycles"] > 0 && count["reg_cycles"] > 0 && count["bank_loads"] > 0 && \
                 count["accesses"] > 0 && count["writes"] > 0) }'; then \
  verdict=pass; else verdict=FAIL; failed=1; fi
endef

define lockstep_line
awk -v r=$$run -v v=$$verdict -v s=$$start -v e=$$(date +%s.%N) -v c="$${summary:-no summary}" \
  'BEGIN { printf "%-12s %-5s %7.2f s  %s\n", r, v, e - s, c }'
endef

.PHONY: lp-lockstep lp-lockstep-bad lp-lockstep4

# Release 1.2 against the low-power build
$(LOCKSTEP_DIR)/good/design.json: $(LP_DESIGN) $(ECO1_DESIGN) $(LOCKSTEP_HARNESS) scripts/lockstep_sources.py
	rm -rf $(@D)
	$(LOCKSTEP_SOURCES) --out $(@D)

# Faulty copies of the low-power build, one for each case
$(LOCKSTEP_DIR)/%/design.json: tests/cases/%.patch $(LP_DESIGN) $(ECO1_DESIGN) $(LOCKSTEP_HARNESS) scripts/lockstep_sources.py
	rm -rf $(@D)
	mkdir -p $(@D)/source
	cp -r $(LP_DIR)/rtl $(@D)/source/
	patch -p1 -s -d $(@D)/source --no-backup-if-mismatch < $<
	$(LOCKSTEP_SOURCES) --design-rtl $(@D)/source/rtl --out $(@D)

.PRECIOUS: $(LOCKSTEP_DIR)/%/design.json

$(LOCKSTEP_DIR)/%/verilator/$(BENCH_TOP): $(LOCKSTEP_DIR)/%/design.json
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(call lockstep_files,$<) > $(LOCKSTEP_DIR)/$*/build.log 2>&1 || \
	  { tail -20 $(LOCKSTEP_DIR)/$*/build.log; exit 1; }

lp-lockstep: $(LOCKSTEP_DIR)/good/verilator/$(BENCH_TOP)
	@echo "release 1.2 against $(LP_DESIGN), period $(LOCKSTEP_PERIOD_NS) ns" | tee $(LOCKSTEP_DIR)/good/results.txt
	@failed=0; \
	for entry in $(call lockstep_runs,$(LOCKSTEP_DIR)/good/design.json); do \
	  run=$${entry%%:*}; seed=$${entry##*:}; \
	  start=$$(date +%s.%N); \
	  timeout $(LOCKSTEP_TIMEOUT_S) $< +test=$$run +seed=$$seed +period_ns=$(LOCKSTEP_PERIOD_NS) \
	    > $(LOCKSTEP_DIR)/good/$$run.log 2>&1; \
	  code=$$?; \
	  $(call lockstep_verdict,$(LOCKSTEP_DIR)/good/$$run.log); \
	  $(lockstep_line) | tee -a $(LOCKSTEP_DIR)/good/results.txt; \
	done; \
	exit $$failed

# Each faulty copy must fail the lockstep run with a port or SRAM access mismatch or a load without
# its gate's enable. A copy whose run passes, or ends without the summary, fails the target.
# lp_command_gate: the bank gates take the bank's combinational command, one edge early
# lp_decode_gate: the decode gates close with the decode, one edge before the last clear
# lp_forecast_read_mutant: bank 0 of row 1 reads in every forecast read of a turnover, whatever
#   its role, which no port shows
LOCKSTEP_BAD_CASES ?= lp_command_gate lp_decode_gate lp_forecast_read_mutant
LOCKSTEP_BAD_RUN ?= workload:1

lp-lockstep-bad: $(foreach case,$(LOCKSTEP_BAD_CASES),$(LOCKSTEP_DIR)/$(case)/verilator/$(BENCH_TOP))
	@run=$(firstword $(subst :, ,$(LOCKSTEP_BAD_RUN))); seed=$(lastword $(subst :, ,$(LOCKSTEP_BAD_RUN))); caught=0; \
	for case in $(LOCKSTEP_BAD_CASES); do \
	  log=$(LOCKSTEP_DIR)/$$case/$$run.log; start=$$(date +%s.%N); \
	  timeout $(LOCKSTEP_TIMEOUT_S) $(LOCKSTEP_DIR)/$$case/verilator/$(BENCH_TOP) +test=$$run +seed=$$seed \
	    +period_ns=$(LOCKSTEP_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; failed=0; \
	  $(call lockstep_verdict,$$log); \
	  echo "$$case:"; $(lockstep_line); \
	  grep -m 3 "^LOCKSTEP \(MISMATCH\|ACCESS\|GATE\)" $$log; \
	  if [ $$code -le 1 ] && [ -n "$$summary" ] && [ $$failed -eq 1 ] && grep -q "^LOCKSTEP \(MISMATCH\|ACCESS\|GATE\)" $$log; then \
	    caught=$$((caught + 1)); else echo "lp-lockstep-bad: $$case was not caught by the lockstep run"; fi; \
	done; \
	[ $$caught -eq $(words $(LOCKSTEP_BAD_CASES)) ] && echo "lp-lockstep-bad: $$caught of $(words $(LOCKSTEP_BAD_CASES)) faulty copies caught"

# The same twelve runs in the four-state simulator, where the reference's SRAM reads out unknowns
# after an edge without its chip enable. The project's four-state rule runs them. Its own verdict
# takes the last line for BENCH PASS, which the lockstep summary follows here, so its lines go to
# a file and each log is judged again below. The simulator's exit status is not kept there, and
# a run that stops early is caught by its missing summary. LOCKSTEP4_COPY names a faulty copy
# instead (lp_command_gate), whose runs must fail.
LOCKSTEP4_COPY ?= good
LOCKSTEP4_DIR = $(LOCKSTEP_DIR)/$(LOCKSTEP4_COPY)

lp-lockstep4: $(LOCKSTEP_DIR)/$(LOCKSTEP4_COPY)/design.json
	@rm -rf $(LOCKSTEP4_DIR)/bench4
	@$(MAKE) --no-print-directory DESIGN=$< PERIOD_NS=$(LOCKSTEP_PERIOD_NS) bench4-design > $(LOCKSTEP4_DIR)/bench4.txt 2>&1 || true
	@echo "release 1.2 against $(LP_DESIGN) ($(LOCKSTEP4_COPY) copy) in four states, period $(LOCKSTEP_PERIOD_NS) ns" \
	  | tee $(LOCKSTEP4_DIR)/results4.txt
	@failed=0; \
	for entry in $(call lockstep_runs,$<); do \
	  run=$${entry%%:*}; code=0; \
	  $(call lockstep_verdict,$(LOCKSTEP4_DIR)/bench4/$$run.log); \
	  seconds=$$(awk -v r=$$run '$$1 == r { print $$3 }' $(LOCKSTEP4_DIR)/bench4/results.txt); \
	  awk -v r=$$run -v v=$$verdict -v t=$${seconds:-0} -v c="$${summary:-no summary}" \
	    'BEGIN { printf "%-12s %-5s %7.2f s  %s\n", r, v, t, c }' | tee -a $(LOCKSTEP4_DIR)/results4.txt; \
	done; \
	exit $$failed
