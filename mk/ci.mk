# Checks run on every landing: the README's test command is `make ci`

CI_DIR := $(BUILD)/ci

# The lanes run side by side, each lane's steps in order. The patched copies of the RTL are made
# once before the lanes start, and every step takes them as they stand, so that no two lanes write
# the same files.
CI_LANE_function := signoff-function epoch-wrap report-count model-test
CI_LANE_layout := place equiv-placed signoff-early check-floorplan \
  g1200-place g1200-equiv-placed g1200-signoff-early g1200-check-floorplan
CI_LANE_eco1 := eco1-signoff-function eco1-report-count eco1-model-test
CI_LANE_lp_function := lp-signoff-function lp-lockstep
CI_LANE_lp_layout := lp-place lp-equiv-placed lp-signoff-early lp-check-floorplan \
  a0-place a0-equiv-placed a0-signoff-early a0-check-floorplan a0-spares-placed a0-spares-placed-bad a0-untimed-bad
CI_LANE_a1_function := a1-signoff-bench a1-lockstep a1-model-test a1-bench-live-bad a1-withdraw-bad
# The compact derivative from A1's synthesis through global placement with the spares
CI_LANE_compact := compact-place compact-equiv-placed compact-signoff-early compact-check-floorplan \
  compact-check-floorplan-bad compact-spares-placed compact-power-sources compact-power-sources-bad
CI_LANES := function layout eco1 lp_function lp_layout a1_function compact
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
# The low-power build takes release 1.1's pins from its placement, which is therefore made before the
# lanes too, so that the two layout lanes never build it side by side. Revision A0 is placed after
# the low-power build in the same lane, from the same netlist.
CI_SOURCES = $(ECO1_DESIGN) $(G12_DESIGN) $(LP_DESIGN) $(A1_DESIGN) $(LP_PINS)
CI_OLD = $(addprefix -o ,$(CI_SOURCES) $(ECO1_DIR)/src.sum $(G12_DIR)/src.sum $(LP_DIR)/src.sum $(A1_DIR)/src.sum)

.PHONY: ci model-test $(addprefix ci-lane-,$(CI_LANES))
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.verdict
	@$(MAKE) --no-print-directory $(CI_SOURCES) > $(CI_DIR)/sources.log 2>&1 \
	  || { tail -30 $(CI_DIR)/sources.log; echo "ci: patched sources FAIL"; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)); \
	passed=$$(cat $(CI_DIR)/*.verdict 2>/dev/null | grep -c '^pass$$'); \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed or not run, of $(words $(CI_STEPS))"; \
	test $$passed -eq $(words $(CI_STEPS))

# A step's own make runs without the lanes' job slots, as it would alone
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) -j1 --no-print-directory $(CI_OLD) $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; tail -30 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo $$verdict > $(CI_DIR)/$$step.verdict; \
	  echo "ci: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
	done

model-test:
	python3 -m pytest -q model/test_reference.py
