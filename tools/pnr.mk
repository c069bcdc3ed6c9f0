# Layout tool: one stage script per call, its log and run record beside the checkpoints
# $(call pnr_stage,SCRIPT,LOG)
PNR_THREADS ?= 8
export PNR_HOOKS := tools/pnr_hooks.tcl
pnr_stage = $(PNR) -threads $(PNR_THREADS) -no_splash --run-record $(basename $(2)).record.json -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); echo "flow: $(1) failed, see $(2)"; exit 1; }

# $(call pnr_probe,SCRIPT,LOG): a diagnostic run that repairs nothing, so the run record's hold check
# may end failed; any other failed check or an error fails the call
pnr_probe = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { ! grep "^Check .*: fail" $(2) | grep -qv "^Check hold: fail" && grep -q "^Check hold: fail" $(2) \
       && ! grep -q "^\[ERROR" $(2); } \
  || { tail -20 $(2); echo "flow: $(1) failed, see $(2)"; exit 1; }
