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

# Everything from the checkout to the GDS and views, then the sign-off command at the release
# bars and the own checks; both always run, and the target fails when either fails.
signoff:
	$(MAKE) kit synth finish gds views check-views equiv-final
	status=0; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
