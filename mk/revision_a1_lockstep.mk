# Lockstep runs of revision A0's RTL against revision A1's, on every run of A0's testbench

A1_LOCKSTEP_DIR := $(A1_DIR)/lockstep
A1_LOCKSTEP_HARNESS ?= a1/lockstep/cactus_hcd_lockstep.sv
A1_LOCKSTEP_PERIOD_NS := 1
A1_LOCKSTEP_TIMEOUT_S ?= 600
A1_LOCKSTEP_RUN_COUNT := 12

# A1's RTL goes in as the RTL folder of A0's design file, so that the lockstep keeps A0's bench,
# models and plusargs, and A1's own bench is left out. Module names take a0_ and a1_.
A1_LOCKSTEP_SOURCES = python3 scripts/lockstep_sources.py --reference $(LP_DESIGN) --design $(LP_DESIGN) \
  --reference-prefix a0_ --design-prefix a1_ --harness $(A1_LOCKSTEP_HARNESS) --models $(BENCH_MODELS)

# A1's design file must list A0's sources, file for file
define a1_lockstep_same_files
python3 -c 'import json, os, sys; \
  names = [[os.path.basename(path) for path in json.load(open(design))["files"]] for design in sys.argv[1:]]; \
  sys.exit(0 if names[0] == names[1] else "a1-lockstep: A0 and A1 list different RTL files")' $(LP_DESIGN) $(A1_DESIGN)
endef

# A run passes when the simulator exits 0, its last two lines are the testbench's BENCH PASS and
# the lockstep summary, no line says BENCH FAIL, and the summary counts no port or SRAM access
# mismatch and no cycle with RISE_ONLY set in A1, over a run with SRAM accesses and writes.
# Lines that start with "- " are the simulator's closing report.
define a1_lockstep_verdict
summary=$$(sed -n 's/^LOCKSTEP SUMMARY //p' $(1) | tail -n 1); \
closing=$$(grep -v "^- " $(1) | tail -n 2 | tr '\n' '|'); \
if [ $$code -eq 0 ] && [ -n "$$summary" ] && [ "$$closing" = "BENCH PASS|LOCKSTEP SUMMARY $$summary|" ] && \
  ! grep -q "BENCH FAIL" $(1) && \
  echo "$$summary" | tr ' ' '\n' | awk -F= '{ count[$$1] = $$2 } \
    END { exit !(count["mismatches"] == "0" && count["access_mismatches"] == "0" && count["rise_only_cycles"] == "0" && \
                 count["core_cycles"] > 0 && count["reg_cycles"] > 0 && count["accesses"] > 0 && count["writes"] > 0) }'; then \
  verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi
endef

# Runs of one copy, each with its verdict line, into COPY/results.txt. Besides the failures it
# counts the runs that ended with the summary, the runs with a port mismatch, the runs that
# stopped on a crash or timeout, and the THRESHOLD writes whose bit 16 was cleared.
define a1_lockstep_runs
echo "$(2)" | tee $(1)/results.txt; \
failed=0; ran=0; ended=0; seen=0; stopped=0; cleared=0; \
for entry in $$(python3 -c 'import json, sys; \
    runs = [dict(word[1:].split("=", 1) for word in args.split()) for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
    print(" ".join(run["test"] + ":" + run["seed"] for run in runs))' $(1)/design.json); do \
  run=$${entry%%:*}; seed=$${entry##*:}; log=$(1)/$$run.log; ran=$$((ran + 1)); \
  start=$$(date +%s.%N); \
  timeout $(A1_LOCKSTEP_TIMEOUT_S) $(1)/verilator/$(BENCH_TOP) +test=$$run +seed=$$seed +period_ns=$(A1_LOCKSTEP_PERIOD_NS) \
    > $$log 2>&1; \
  code=$$?; \
  $(call a1_lockstep_verdict,$$log); \
  $(lockstep_line) | tee -a $(1)/results.txt; \
  [ -n "$$summary" ] && ended=$$((ended + 1)); \
  [ $$code -gt 1 ] && stopped=$$((stopped + 1)); \
  grep -q "^LOCKSTEP MISMATCH" $$log && seen=$$((seen + 1)); \
  cleared=$$((cleared + $$(echo "$$summary" | sed -n 's/.*rise_only_writes=\([0-9]*\).*/\1/p' | grep . || echo 0))); \
done
endef

.PHONY: a1-lockstep a1-lockstep-bad

# A0 against A1
$(A1_LOCKSTEP_DIR)/good/design.json: $(A1_BASE_DESIGN) $(A1_DESIGN) $(A1_LOCKSTEP_HARNESS) scripts/lockstep_sources.py
	$(a1_lockstep_same_files)
	rm -rf $(@D)
	$(A1_LOCKSTEP_SOURCES) --design-rtl $(A1_DIR)/rtl --out $(@D)

# Faulty copies of A1, one for each case
$(A1_LOCKSTEP_DIR)/%/design.json: tests/cases/%.patch $(A1_BASE_DESIGN) $(A1_DESIGN) $(A1_LOCKSTEP_HARNESS) scripts/lockstep_sources.py
	$(a1_lockstep_same_files)
	rm -rf $(@D)
	mkdir -p $(@D)/source
	cp -r $(A1_DIR)/rtl $(@D)/source/
	patch -p1 -s -d $(@D)/source --no-backup-if-mismatch < $<
	$(A1_LOCKSTEP_SOURCES) --design-rtl $(@D)/source/rtl --out $(@D)

.PRECIOUS: $(A1_LOCKSTEP_DIR)/%/design.json

$(A1_LOCKSTEP_DIR)/%/verilator/$(BENCH_TOP): $(A1_LOCKSTEP_DIR)/%/design.json
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(call lockstep_files,$<) > $(@D)/build.log 2>&1 || \
	  { tail -20 $(@D)/build.log; exit 1; }

# Every run must pass, and the bench must have all of its runs
a1-lockstep: $(A1_LOCKSTEP_DIR)/good/verilator/$(BENCH_TOP)
	@$(call a1_lockstep_runs,$(A1_LOCKSTEP_DIR)/good,A0 $(LP_DESIGN) against A1 $(A1_DESIGN) with bit 16 of THRESHOLD writes cleared at period $(A1_LOCKSTEP_PERIOD_NS) ns); \
	[ $$ran -eq $(A1_LOCKSTEP_RUN_COUNT) ] || { echo "a1-lockstep: $$ran runs in the design file, expected $(A1_LOCKSTEP_RUN_COUNT)"; failed=$$((failed + 1)); }; \
	echo "a1-lockstep: $$((ran - failed)) of $(A1_LOCKSTEP_RUN_COUNT) runs pass, $$cleared THRESHOLD writes had bit 16 set" \
	  | tee -a $(A1_LOCKSTEP_DIR)/good/results.txt; \
	[ $$failed -eq 0 ]

# Each faulty copy must fail the lockstep with a port mismatch in at least one run, and every
# one of its runs must end with the summary. A copy that passes, or a run that crashes or times
# out, fails the target.
# a1_epoch_len_load: RISE_ONLY also loads on a write to EPOCH_LEN. A0's bench writes 65,537 and
#   0x3FFFF in the epoch_len run and 65,536 in the saturate run. Only saturate shows it at a port,
#   where a report whose change has bit 15 set goes missing. In epoch_len no such report or
#   THRESHOLD read falls in the window, and the RISE_ONLY count alone fails the run.
# a1_report_gate_polarity: the commit unit drops falling keys while RISE_ONLY is clear
A1_LOCKSTEP_BAD_CASES ?= a1_epoch_len_load a1_report_gate_polarity

a1-lockstep-bad: $(foreach case,$(A1_LOCKSTEP_BAD_CASES),$(A1_LOCKSTEP_DIR)/$(case)/verilator/$(BENCH_TOP))
	@caught=0; \
	for case in $(A1_LOCKSTEP_BAD_CASES); do \
	  copy=$(A1_LOCKSTEP_DIR)/$$case; \
	  $(call a1_lockstep_runs,$$copy,faulty copy $$case against A0); \
	  grep -h -m 1 "^LOCKSTEP MISMATCH" $$copy/*.log | head -n 3; \
	  if [ $$ran -eq $(A1_LOCKSTEP_RUN_COUNT) ] && [ $$ended -eq $$ran ] && [ $$stopped -eq 0 ] && [ $$seen -gt 0 ]; then \
	    caught=$$((caught + 1)); echo "a1-lockstep-bad: $$case caught, port mismatches in $$seen of $$ran runs"; \
	  else echo "a1-lockstep-bad: $$case not caught ($$ran runs, $$ended with the summary, $$stopped stopped, $$seen with a port mismatch)"; fi; \
	done; \
	echo "a1-lockstep-bad: $$caught of $(words $(A1_LOCKSTEP_BAD_CASES)) faulty copies caught"; \
	[ $$caught -eq $(words $(A1_LOCKSTEP_BAD_CASES)) ]
