# Sign-off runs, each with its own report folder

SIGNOFF_CONFIG := signoff/cactus_hcd.toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-function signoff-early signoff-full signoff-record signoff-release

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full

# A full run that renews runs/signoff.csv, for after a change that moves the main figures
signoff-record:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/record

# The release bars: nothing may stand open
signoff-release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/release

# Everything from the checkout to the GDS and views of release 1.1, of its ECO and of the 1.2 GHz
# grade, then for each layout the sign-off command at the release bars, the hand-off views against
# its figures and the own checks, and the module-level mutant proofs and the long benches that
# answer the mutants' survivors; all of them always run, and the target fails when any fails.
signoff:
	$(MAKE) kit synth finish gds views check-views equiv-final
	$(MAKE) eco1 eco1-check-views
	$(MAKE) g1200 g1200-check-views
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) check-handoff-timing || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	$(MAKE) eco1-signoff-release || status=1; \
	$(MAKE) eco1-check-handoff-timing || status=1; \
	$(MAKE) eco1-own-checks || status=1; \
	$(MAKE) eco1-check-abstract || status=1; \
	$(MAKE) eco1-mutant-proofs || status=1; \
	$(MAKE) eco1-epoch-wrap || status=1; \
	$(MAKE) eco1-frozen-except || status=1; \
	$(MAKE) g1200-signoff-release || status=1; \
	$(MAKE) g1200-check-handoff-timing || status=1; \
	$(MAKE) g1200-own-checks || status=1; \
	$(MAKE) g1200-check-abstract || status=1; \
	$(MAKE) g1200-mutant-proofs || status=1; \
	$(MAKE) g1200-check-floorplan || status=1; \
	$(MAKE) g1200-epoch-wrap || status=1; \
	$(MAKE) g1200-report-count || status=1; \
	exit $$status

# Further DRC draws: sign-off's deck judges a fifth of the die's windows a run, and --seed draws
# others (make drc-seed-2, drc-seed-3, ...); drc-windows gives the share of the die that the
# draws in DRC_RUNS covered together
DRC_WINDOWS := 682
DRC_RUNS ?= $(wildcard $(BUILD)/signoff/release/drc $(BUILD)/signoff/drc-seed*/drc)

.PHONY: drc-windows
drc-seed-%:
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/drc-seed$*

drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --total $(DRC_WINDOWS) --def $(PNR_DIR)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef --macro fakeram7_256x256 $(DRC_RUNS)
