# Layout tool: one stage script per call, its log and run record beside the checkpoints
# $(call pnr_stage,SCRIPT,LOG)
PNR_THREADS ?= 8
export PNR_HOOKS := tools/pnr_hooks.tcl
pnr_stage = $(PNR) -threads $(PNR_THREADS) -no_splash --run-record $(basename $(2)).record.json -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); echo "flow: $(1) failed, see $(2)"; exit 1; }
