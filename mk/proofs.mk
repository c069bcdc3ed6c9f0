# Module-level proofs of mutants that the testbench cannot show
#
# Each proof compares one module with a copy changed by a patch from
# tests/cases/proofs, from a start of zeros. A run that is expected to find
# a difference says so in its own file (expect fail).

PROOF_DIR := $(BUILD)/proofs
PROOF_CASES := tests/cases/proofs
PROOFS := peel_queue_gate report_fifo_gate bank_turnover_flag

proof_gate_model := tb/models/ICGx1_ASAP7_75t_L.sv rtl/hcd_clock_gate.sv

proof_sources_peel_queue_gate := $(proof_gate_model) rtl/hcd_peel_queue.sv $(PROOF_CASES)/clock_toggle.v
proof_changed_peel_queue_gate := rtl/hcd_peel_queue.sv hcd_peel_queue_gate.sv
proof_sources_report_fifo_gate := $(proof_gate_model) rtl/hcd_pkg.sv rtl/hcd_report_fifo.sv
proof_changed_report_fifo_gate := rtl/hcd_report_fifo.sv hcd_report_fifo_gate.sv
proof_sources_bank_turnover_flag := rtl/hcd_bank.sv
proof_changed_bank_turnover_flag := rtl/hcd_bank.sv hcd_bank_flag.sv

.PHONY: mutant-proofs
mutant-proofs: $(PROOFS:%=$(PROOF_DIR)/%/passed)

.SECONDEXPANSION:
$(PROOF_DIR)/%/passed: $(PROOF_CASES)/%.sby $(PROOF_CASES)/%.patch $(PROOF_CASES)/%_miter.sv $$(proof_sources_$$*)
	rm -rf $(PROOF_DIR)/$*
	mkdir -p $(PROOF_DIR)/$*
	cp $(proof_sources_$*) $(PROOF_CASES)/$*_miter.sv $(PROOF_CASES)/$*.sby $(PROOF_DIR)/$*/
	cp $(word 1,$(proof_changed_$*)) $(PROOF_DIR)/$*/$(word 2,$(proof_changed_$*))
	patch -s "$$(realpath $(PROOF_DIR)/$*)/$(word 2,$(proof_changed_$*))" $(PROOF_CASES)/$*.patch
	cd $(PROOF_DIR)/$* && sby -f $*.sby > sby.log 2>&1 || { grep -h "DONE\|summary" sby.log; exit 1; }
	@grep -h "DONE" $(PROOF_DIR)/$*/sby.log
	touch $@
