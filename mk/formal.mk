# Formal runs behind the mutant record

FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-mutants

formal-mutants:
	FORMAL_DIR=$(FORMAL_DIR) sh tests/formal/prove_mutants.sh
