# ===========================================================================
# mutant_proof.mk  Equivalence command of the mutant proofs
# ===========================================================================

# $(1) top, $(2) work folder, $(3) files of the RTL, $(4) files of the copy.
# The command exits 0 when the copy is proved equal, 1 when a difference is
# found and 2 when neither is shown, which includes an exhausted budget.
MUTANT_THREADS ?= 3
MUTANT_BUDGET  ?= 600

mutant_prover = MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_BUDGET=$(MUTANT_BUDGET) \
                tools/mutant_equiv.sh $(1) $(2) '$(3)' '$(4)'

# $(1) option file, $(2) testbench, $(3) seed. The simulator exits 1 on $error.
mutant_simulator = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4
