# Masks that revision A1 changes against revision A0

A0_PNR ?= $(BUILD)/a0/pnr
A1_PNR ?= $(BUILD)/a1/pnr
A0_GDS ?= $(A0_PNR)/7_eco.gds
A1_GDS ?= $(A1_PNR)/7_eco.gds
A1_MASKS_DIR := $(BUILD)/a1/masks
MASKS_THREADS ?= 4
MASK_COMPARE = $(KLAYOUT_PYTHON) scripts/mask_compare.py --threads $(MASKS_THREADS)

.PHONY: a1-masks a1-masks-bad

a1-masks: $(A0_GDS) $(A1_GDS) scripts/mask_compare.py
	@mkdir -p $(A1_MASKS_DIR)
	$(MASK_COMPARE) $(A0_GDS) $(A1_GDS) --report $(A1_MASKS_DIR)/masks.txt --csv $(A1_MASKS_DIR)/masks.csv

# Copies of A0's GDS with one box added in the die's corner, outside the core. The copy with the
# box on the gate layer must fail the comparison, naming that layer. The copy with the box on M3
# must pass, with M3 as its only mask to remake.
A1_MASKS_BAD = $(A1_MASKS_DIR)/bad
A1_MASKS_BAD_BOX ?= 0.2 0.2 0.3 0.4

a1-masks-bad: $(A0_GDS) scripts/mask_compare.py scripts/gds_add_box.py
	@mkdir -p $(A1_MASKS_BAD)
	$(KLAYOUT_PYTHON) scripts/gds_add_box.py $(A0_GDS) $(A1_MASKS_BAD)/gate.gds --layer 7/0 --box $(A1_MASKS_BAD_BOX)
	@$(MASK_COMPARE) $(A0_GDS) $(A1_MASKS_BAD)/gate.gds --report $(A1_MASKS_BAD)/gate.txt > /dev/null; code=$$?; \
	grep "^changed\|FAIL\|^runtime" $(A1_MASKS_BAD)/gate.txt; \
	if [ $$code -eq 1 ] && grep -q "FAIL, front-end layer 7/0 (Gate drawing) differs" $(A1_MASKS_BAD)/gate.txt; then \
	  echo "a1-masks-bad: the copy with a gate box fails, naming 7/0"; \
	else echo "a1-masks-bad: the copy with a gate box does not fail on 7/0"; exit 1; fi
	$(KLAYOUT_PYTHON) scripts/gds_add_box.py $(A0_GDS) $(A1_MASKS_BAD)/m3.gds --layer 30/0 --box $(A1_MASKS_BAD_BOX)
	@$(MASK_COMPARE) $(A0_GDS) $(A1_MASKS_BAD)/m3.gds --report $(A1_MASKS_BAD)/m3.txt > /dev/null; code=$$?; \
	grep "^changed\|^masks\|FAIL\|^runtime" $(A1_MASKS_BAD)/m3.txt; \
	if [ $$code -eq 0 ] && grep -qx "masks to remake: M3 (30)" $(A1_MASKS_BAD)/m3.txt; then \
	  echo "a1-masks-bad: the copy with an M3 box passes, with M3 to remake"; \
	else echo "a1-masks-bad: the copy with an M3 box does not pass with M3 alone to remake"; exit 1; fi
