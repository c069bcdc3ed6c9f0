# Module-level proofs of mutants that the testbench cannot show
#
# Each proof compares a module with a copy changed by a patch from
# tests/cases/proofs, from a start of zeros. The copy is made from one or
# more RTL files, joined in the order given. A run that is expected to find a
# difference says so in its own file (expect fail). report_fifo_word has no
# patch and compares the report FIFO with itself.

PROOF_DIR ?= $(BUILD)/proofs
PROOF_CASES ?= tests/cases/proofs
# The RTL that the proofs read (a patched copy for an ECO)
PROOF_RTL ?= rtl
PROOFS := peel_queue_gate report_fifo_gate bank_turnover_flag row_turnover_end \
  row_candidate_clear epoch_tag_load report_fifo_word

proof_gate_model := tb/models/ICGx1_ASAP7_75t_L.sv $(PROOF_RTL)/hcd_clock_gate.sv
proof_row := $(PROOF_RTL)/hcd_pkg.sv $(PROOF_RTL)/hcd_hash_pkg.sv $(proof_gate_model) $(PROOF_RTL)/hcd_hash.sv \
  $(PROOF_RTL)/hcd_lowest_set.sv $(PROOF_RTL)/hcd_purity.sv $(PROOF_RTL)/hcd_peel_queue.sv $(PROOF_RTL)/hcd_bank.sv $(PROOF_RTL)/hcd_row.sv

proof_sources_peel_queue_gate := $(proof_gate_model) $(PROOF_RTL)/hcd_peel_queue.sv $(PROOF_CASES)/clock_toggle.v
proof_originals_peel_queue_gate := $(PROOF_RTL)/hcd_peel_queue.sv
proof_changed_peel_queue_gate := hcd_peel_queue_gate.sv

proof_sources_report_fifo_gate := $(proof_gate_model) $(PROOF_RTL)/hcd_pkg.sv $(PROOF_RTL)/hcd_report_fifo.sv
proof_originals_report_fifo_gate := $(PROOF_RTL)/hcd_report_fifo.sv
proof_changed_report_fifo_gate := hcd_report_fifo_gate.sv

proof_sources_bank_turnover_flag := $(PROOF_RTL)/hcd_bank.sv
proof_originals_bank_turnover_flag := $(PROOF_RTL)/hcd_bank.sv
proof_changed_bank_turnover_flag := hcd_bank_flag.sv

proof_sources_row_turnover_end := $(proof_row) $(PROOF_RTL)/hcd_commit.sv $(PROOF_RTL)/hcd_sketch.sv
proof_originals_row_turnover_end := $(PROOF_RTL)/hcd_sketch.sv $(PROOF_RTL)/hcd_row.sv
proof_changed_row_turnover_end := hcd_sketch_turnover.sv

proof_sources_row_candidate_clear := $(proof_row)
proof_originals_row_candidate_clear := $(PROOF_RTL)/hcd_row.sv
proof_changed_row_candidate_clear := hcd_row_candidate.sv

proof_sources_epoch_tag_load := $(PROOF_RTL)/hcd_pkg.sv $(PROOF_RTL)/hcd_commit.sv $(PROOF_RTL)/hcd_sketch.sv
proof_originals_epoch_tag_load := $(PROOF_RTL)/hcd_sketch.sv
proof_changed_epoch_tag_load := hcd_sketch_tag.sv

proof_sources_decode_start_rule := $(PROOF_RTL)/hcd_pkg.sv $(PROOF_RTL)/hcd_commit.sv $(PROOF_RTL)/hcd_sketch.sv
proof_originals_decode_start_rule := $(PROOF_RTL)/hcd_sketch.sv
proof_changed_decode_start_rule := hcd_sketch_seen.sv

proof_sources_report_fifo_word := $(proof_gate_model) $(PROOF_RTL)/hcd_pkg.sv $(PROOF_RTL)/hcd_report_fifo.sv

.PHONY: mutant-proofs
mutant-proofs: $(PROOFS:%=$(PROOF_DIR)/%/passed)

# One proof by name, for example make proof-row_turnover_end
.PHONY: $(PROOFS:%=proof-%)
$(PROOFS:%=proof-%): proof-%: $(PROOF_DIR)/%/passed

.SECONDEXPANSION:
$(PROOF_DIR)/%/passed: $(PROOF_CASES)/%.sby $(PROOF_CASES)/%_miter.sv $$(wildcard $(PROOF_CASES)/$$*.patch) \
  $$(proof_sources_$$*) $$(proof_originals_$$*)
	rm -rf $(PROOF_DIR)/$*
	mkdir -p $(PROOF_DIR)/$*
	cp $(proof_sources_$*) $(PROOF_CASES)/$*_miter.sv $(PROOF_CASES)/$*.sby $(PROOF_DIR)/$*/
	$(if $(proof_changed_$*),cat $(proof_originals_$*) > $(PROOF_DIR)/$*/$(proof_changed_$*))
	$(if $(proof_changed_$*),patch -s "$$(realpath $(PROOF_DIR)/$*)/$(proof_changed_$*)" $(PROOF_CASES)/$*.patch)
	cd $(PROOF_DIR)/$* && sby -f $*.sby > sby.log 2>&1 || { grep -h "DONE\|summary" sby.log; exit 1; }
	@grep -h "DONE\|Elapsed clock" $(PROOF_DIR)/$*/sby.log
	touch $@
