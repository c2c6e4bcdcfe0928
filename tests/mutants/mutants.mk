# ===========================================================================
# mutants.mk  Proofs that drawn mutants change no port
# ===========================================================================

MUTANTS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MUTANTS_PROJECT := $(abspath $(MUTANTS_DIR)/../..)

include $(MUTANTS_PROJECT)/tools/mutant_proof.mk

MUTANTS_WORK ?= build/mutants

# Core control and pixel writer, the smallest unit that holds both the
# register and the flush that clears it
UNIT_TOP   := writer_unit
UNIT_FILES := rtl/portofino_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
              rtl/core_control.sv rtl/pixel_writer.sv

# $(1) mutation, $(2) work folder
mutant_prove = python3 $(MUTANTS_DIR)/mutate.py $(1) $(2)/copy && \
  $(call mutant_prover,$(UNIT_TOP),$(2),$(UNIT_FILES) $(MUTANTS_DIR)/writer_unit.sv,\
    $(addprefix $(2)/copy/,$(UNIT_FILES)) $(MUTANTS_DIR)/writer_unit.sv)

.PHONY: mutant-proof mutant-proof-bad

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

# Mutant 104 of the sign-off draw: clear_seq without its asynchronous reset
mutant-proof:
	$(call mutant_prove,clear_seq_unreset,$(MUTANTS_WORK)/clear_seq_unreset)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# A copy whose clear_seq is neither reset nor flushed must be found
# different (exit 1), not merely left undecided.
mutant-proof-bad:
	$(call mutant_prove,clear_seq_kept,$(MUTANTS_WORK)/clear_seq_kept); status=$$?; \
	  echo "exit $$status, 1 expected"; test $$status -eq 1
