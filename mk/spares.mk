# Spare-cell report of revision A0

A0_PNR ?= $(BUILD)/a0/pnr
A0_SPARES_DIR ?= $(BUILD)/a0/spares
A0_SPARES_DEF ?= $(A0_PNR)/7_eco.def
# A placed DEF goes with the chains of placement, a later one with those of the tree
A0_SPARES_CHAINS ?= $(if $(findstring 3_place,$(notdir $(A0_SPARES_DEF))),$(A0_PNR)/scan_chains.txt,$(A0_PNR)/scan_chains_cts.txt)
SPARE_REPORT = $(PYTHON) scripts/spare_report.py $(addprefix --lef ,$(CHECK_LEF)) --chains $(A0_SPARES_CHAINS)

.PHONY: a0-spares a0-spares-bad

a0-spares: $(A0_SPARES_DEF) $(A0_SPARES_CHAINS) scripts/spare_report.py
	@mkdir -p $(A0_SPARES_DIR)
	$(SPARE_REPORT) $(A0_SPARES_DEF) --out $(A0_SPARES_DIR)/spares.txt

# Faulty copies of the layout, each of which the report must fail for its own fault:
# cluster: one cluster removed with its pins on every net, so its bin holding logic has none
# output: one spare gate's output put on a logic net
A0_SPARES_BAD_CLUSTER ?= 012
A0_SPARES_BAD_OUTPUT ?= spare_012_nand2_0 Y
A0_SPARES_BAD = $(A0_SPARES_DIR)/bad

a0-spares-bad: $(A0_SPARES_DEF) $(A0_SPARES_CHAINS) scripts/spare_report.py scripts/spare_bad_copy.py
	@mkdir -p $(A0_SPARES_BAD)
	@copy=$$($(PYTHON) scripts/spare_bad_copy.py $(A0_SPARES_DEF) $(A0_SPARES_BAD)/cluster.def $(addprefix --lef ,$(CHECK_LEF)) \
	  --drop-cluster $(A0_SPARES_BAD_CLUSTER)) || { echo "$$copy"; exit 1; }; echo "$$copy"; \
	bin=$$(echo "$$copy" | grep -o 'bin row [0-9]* column [0-9]*'); \
	$(SPARE_REPORT) $(A0_SPARES_BAD)/cluster.def --out $(A0_SPARES_BAD)/cluster.txt > /dev/null; code=$$?; \
	grep "FAIL" $(A0_SPARES_BAD)/cluster.txt; \
	if [ $$code -eq 1 ] && [ -n "$$bin" ] && grep -q "FAIL, cluster $(A0_SPARES_BAD_CLUSTER) is missing" $(A0_SPARES_BAD)/cluster.txt && \
	  grep -q "FAIL, $$bin (.*) holds [0-9]* logic cells and no complete cluster" $(A0_SPARES_BAD)/cluster.txt; then \
	  echo "a0-spares-bad: the copy without cluster $(A0_SPARES_BAD_CLUSTER) fails, naming the cluster and $$bin"; \
	else echo "a0-spares-bad: the report on the copy without cluster $(A0_SPARES_BAD_CLUSTER) does not name both it and its bin"; exit 1; fi
	@copy=$$($(PYTHON) scripts/spare_bad_copy.py $(A0_SPARES_DEF) $(A0_SPARES_BAD)/output.def $(addprefix --lef ,$(CHECK_LEF)) \
	  --connect-output $(A0_SPARES_BAD_OUTPUT)) || { echo "$$copy"; exit 1; }; echo "$$copy"; \
	net=$$(echo "$$copy" | sed -n 's/.* to logic net //p'); \
	$(SPARE_REPORT) $(A0_SPARES_BAD)/output.def --out $(A0_SPARES_BAD)/output.txt > /dev/null; code=$$?; \
	grep "FAIL" $(A0_SPARES_BAD)/output.txt; \
	if [ $$code -eq 1 ] && [ -n "$$net" ] && grep -qF "FAIL, output $(A0_SPARES_BAD_OUTPUT) drives net $$net " $(A0_SPARES_BAD)/output.txt; then \
	  echo "a0-spares-bad: the copy with $(A0_SPARES_BAD_OUTPUT) on $$net fails, naming the output"; \
	else echo "a0-spares-bad: the report on the copy with $(A0_SPARES_BAD_OUTPUT) on a logic net does not name the output"; exit 1; fi
