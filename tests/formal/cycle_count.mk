# CYCLE COUNT PROOF
# The proof runs on a copy of rtl/vpu_axil.v, and its bad case on a copy
# with the carry taken out of bit 30. The bad case passes only on a
# counterexample to a carry property, never on an error, a time-out or an
# undecided induction.
BUILD   ?= build

CYCLE_PROOF       := tests/formal/cycle_count
CYCLE_PROOF_WORK  := $(BUILD)/checks/proof_cycles
CYCLE_PROOF_FILES := $(addprefix $(CYCLE_PROOF)/,cycle_count.sby clocks.v cycle_count_check.sv)

.PHONY: proof-cycles proof-cycles-case

proof-cycles:
	rm -rf $(CYCLE_PROOF_WORK)/patched
	mkdir -p $(CYCLE_PROOF_WORK)/patched
	cp $(CYCLE_PROOF_FILES) rtl/vpu_axil.v $(CYCLE_PROOF_WORK)/patched/
	@cd $(CYCLE_PROOF_WORK)/patched && { \
	    sby -j 3 -f cycle_count.sby prove cover > sby.log 2>&1; status=$$?; \
	    grep -E 'summary: (Elapsed clock|successful|engine_)|DONE' sby.log; \
	    for task in prove cover; do \
	        verdict=$$(cut -d' ' -f1 cycle_count_$$task/status 2>/dev/null); \
	        if [ $$status -ne 0 ] || [ "$$verdict" != PASS ]; then \
	            echo "proof-cycles: task $$task ended $${verdict:-without a verdict} (sby status $$status)" >&2; exit 1; fi; \
	    done; }

proof-cycles-case:
	rm -rf $(CYCLE_PROOF_WORK)/carry_bit30
	mkdir -p $(CYCLE_PROOF_WORK)/carry_bit30
	cp $(CYCLE_PROOF_FILES) rtl/vpu_axil.v $(CYCLE_PROOF_WORK)/carry_bit30/
	cd $(CYCLE_PROOF_WORK)/carry_bit30 && patch -s vpu_axil.v < $(CURDIR)/$(CYCLE_PROOF)/carry_bit30.patch
	@cd $(CYCLE_PROOF_WORK)/carry_bit30 && { \
	    sby -j 2 -f cycle_count.sby prove > sby.log 2>&1; status=$$?; \
	    verdict=$$(cut -d' ' -f1 cycle_count_prove/status 2>/dev/null); \
	    grep -E 'summary: (counterexample|  failed)|DONE' sby.log; \
	    if [ $$status -ne 2 ] || [ "$$verdict" != FAIL ] || [ ! -s cycle_count_prove/engine_0/trace.vcd ] || \
	       ! grep -qE 'failed assertion cycle_count_check\.(count_step|load_low_word) ' sby.log; then \
	        echo "proof-cycles-case: expected a counterexample to the carry, got $${verdict:-no verdict} (sby status $$status)" >&2; exit 1; fi; \
	    echo "proof-cycles-case: the carry out of bit 30 fails the proof, as expected"; }
