# Proofs of the bank's surviving mutants
# They run outside CI. Each proof and each of its bad inputs in tests/cases/formal must give the expected
# verdict, and an undecided proof fails the target.
FORMAL_OUT ?= build/formal

.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run.sh $(FORMAL_OUT)
