MUTANT_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/../..)))
MUTANT_OUT ?= $(MUTANT_ROOT)/build/mutproof/proofs
MUTANT_THREADS ?= 4
MUTANT_PROOFS ?= angle_bit5 angle_bit5_eco head_load head_load_tail

.PHONY: mutant-proofs

# equivalence of the surviving mutants with the rtl, each against its stated inputs
mutant-proofs:
	$(MUTANT_ROOT)/tools/mutants/prove.sh $(MUTANT_OUT) $(MUTANT_THREADS) $(MUTANT_PROOFS)
