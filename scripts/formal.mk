# Proofs of the surviving mutants that no port shows
# They run outside CI. Each proof and each of its bad inputs in tests/cases/formal must give the expected
# verdict, and an undecided proof fails the target.
FORMAL_OUT ?= build/formal

.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run.sh $(FORMAL_OUT)

# The bank's one-match checks in every bench test, and their bad inputs in tests/cases/one_match. The way
# priority proof assumes what these checks watch.
ONE_MATCH_OUT ?= build/one_match

.PHONY: one-match
one-match:
	tests/one_match/run.sh $(ONE_MATCH_OUT)
