# Sign-off runs, each with its own report folder

SIGNOFF_CONFIG := signoff/cactus_hcd.toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-function signoff-early signoff-full

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full

# Everything from the checkout to the GDS and views, then the sign-off command and the own
# checks; both always run, and the target fails when either fails.
signoff:
	$(MAKE) kit synth finish gds views check-views equiv-final
	status=0; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
