# ===========================================================================
# mutants.mk  Checks and proofs of the surviving mutants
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

.PHONY: mutant-proof mutant-proof-bad mutant-26-check mutant-26-check-bad \
        mutant-109-proof mutant-109-proof-bad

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

# ---------------------------------------------------------------------------
# Stale clearing of the writer unit (mutant 26)
# ---------------------------------------------------------------------------

PDK_ROOT      ?= /opt/pdk
CLEAR_SEED    ?= 1
CLEAR_TIMEOUT ?= 300
CLEAR_MODELS  := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
CLEAR_BENCH   := $(MUTANTS_DIR)/writer_unit.sv $(MUTANTS_DIR)/writer_clear_tb.sv

# $(1) RTL files of the unit, $(2) work folder. The exit status of the
# simulator is left in $$status.
clear_run = mkdir -p $(2) && printf '%s\n' $(abspath $(CLEAR_MODELS) $(1) $(CLEAR_BENCH)) > $(2)/files.f && \
  { timeout $(CLEAR_TIMEOUT) $(call mutant_simulator,$(abspath $(2)/files.f),writer_clear_tb,$(CLEAR_SEED)) \
    > $(2)/sim.log 2>&1; status=$$?; cat $(2)/sim.log; }

mutant-26-check:
	$(call clear_run,$(UNIT_FILES),$(MUTANTS_WORK)/clear_design); \
	  echo "exit $$status, 0 expected"; test $$status -eq 0 && grep -qx "writer check: passed" $(MUTANTS_WORK)/clear_design/sim.log

# The copy of mutant 26 must fail, and only because bank 3 stays idle while
# a word of the second list waits there.
mutant-26-check-bad:
	python3 $(MUTANTS_DIR)/mutate.py stale_term_held $(MUTANTS_WORK)/clear_mutant/copy
	$(call clear_run,$(addprefix $(MUTANTS_WORK)/clear_mutant/copy/,$(UNIT_FILES)),$(MUTANTS_WORK)/clear_mutant); \
	  echo "exit $$status, 1 expected"; test $$status -eq 1
	grep -q "writer check: bank 3 idle while sequence" $(MUTANTS_WORK)/clear_mutant/sim.log
	grep -q "writer check: FAILED" $(MUTANTS_WORK)/clear_mutant/sim.log
	! grep "writer check:" $(MUTANTS_WORK)/clear_mutant/sim.log | grep -v "bank 3 idle while\|words cleared\|FAILED"

# ---------------------------------------------------------------------------
# Flush of the window's word stage (mutant 109)
# ---------------------------------------------------------------------------

WINDOW_FILES   := rtl/portofino_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
                  rtl/core_control.sv rtl/strip_window.sv
WINDOW_COPY    := $(filter-out %_pkg.sv,$(WINDOW_FILES))
WINDOW_TIMEOUT ?= 540

# The interface's minimum bx_rst_n pulse of 50 ns spans 6 rising edges of
# the 7.5 ns core clock (6.67, rounded down).
WINDOW_MIN_LOW := 6

# Mutant registers that may hold other values than the design's. Every
# other register pair is merged before the proof.
WINDOW_APART := window.word_valid window.filter_seq window.filter_xing window.filter_fbuf \
                window.g_filter_gate*

# $(1) shortest bunch reset in core cycles, $(2) invariants on (1) or off (0),
# $(3) work folder. The window's own assertions are left out of the miter.
window_miter = python3 $(MUTANTS_DIR)/mutate.py word_valid_unflushed $(3)/copy --suffix _mutant && \
  yosys -q -l $(3)/miter.log -p 'read_slang --top window_miter -G MIN_LOW=$(1) -G INVARIANTS=$(2) \
    $(WINDOW_FILES) $(addprefix $(3)/copy/,$(WINDOW_COPY)) \
    $(MUTANTS_DIR)/clock_gate_cell.sv $(MUTANTS_DIR)/window_miter.sv; \
    chformal -remove a:src=*strip_window.sv*; prep -top window_miter; flatten; \
    formalff -declockgate; opt_clean; write_json $(3)/miter.json' && \
  python3 $(MUTANTS_DIR)/merge_registers.py $(3)/miter.json $(3)/merged.json --module window_miter \
    --design design_ --mutant mutant_ $(foreach name,$(WINDOW_APART),--keep '$(name)')

# $(1) work folder, $(2) tasks
window_sby = WINDOW_MITER=$(abspath $(1)/merged.json) timeout $(WINDOW_TIMEOUT) \
  sby -f --prefix $(1)/sby $(MUTANTS_DIR)/window_miter.sby $(2)

mutant-109-proof:
	$(call window_miter,$(WINDOW_MIN_LOW),1,$(MUTANTS_WORK)/window)
	$(call window_sby,$(MUTANTS_WORK)/window,proof reach)

# Without the minimum, a flush of one cycle is allowed, and the proof must
# end in a counterexample, not merely stay undecided.
mutant-109-proof-bad:
	$(call window_miter,1,0,$(MUTANTS_WORK)/window_bad)
	$(call window_sby,$(MUTANTS_WORK)/window_bad,bad); status=$$?; \
	  echo "exit $$status, 2 expected"; test $$status -eq 2
	grep -q "counterexample trace \[basecase\]" $(MUTANTS_WORK)/window_bad/sby_bad/logfile.txt
