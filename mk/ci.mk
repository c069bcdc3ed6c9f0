# Checks run on every landing: the README's test command is `make ci`

CI_DIR := $(BUILD)/ci
CI_STEPS := signoff-function epoch-wrap report-count place equiv-placed signoff-early check-floorplan model-test \
  eco1-signoff-function eco1-report-count eco1-model-test

.PHONY: ci model-test
ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; tail -30 $(CI_DIR)/$$step.log; \
	  fi; \
	  echo "ci: $$step $$verdict ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_reference.py
