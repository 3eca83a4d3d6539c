# MUTANT PROOFS
# Survivors of the sign-off mutants check, each compared with the committed RTL.
# A proof has 15 minutes of one core after its miter is built, which takes
# about a minute for the lane, so the targets are kept out of CI.
MUTANT_PROOFS     := $(BUILD)/mutant_proofs
MUTANT_PROOF_JOBS := $(shell n=$(THREADS); echo $$(( n < 3 ? n : 3 )))
MUTANT_SURVIVORS  := top100 top102 top104 top6 lane28 lane91 lane98

.PHONY: mutant-proofs mutant-proofs-case

mutant-proofs:
	python3 tests/mutants/prove.py --out $(MUTANT_PROOFS) --jobs $(MUTANT_PROOF_JOBS) $(MUTANT_SURVIVORS)

mutant-proofs-case:
	python3 tests/mutants/prove.py --out $(MUTANT_PROOFS) --jobs 1 bad_store_chain
