# ============================================================================
# reset.mk  Four-state reset check of the placed netlist
# ============================================================================

RESET_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
RESET_PROJECT := $(abspath $(RESET_DIR)/../..)

include $(RESET_PROJECT)/tools/sim.mk

PDK_ROOT      ?= /opt/pdk
RESET_NETLIST ?= build/flow/stitched.v
RESET_WORK    ?= build/reset
RESET_TIMEOUT ?= 300

RESET_CHECK = python3 $(RESET_DIR)/reset_check.py --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref \
              --simulator '$(RESET_SIMULATOR)' --timeout $(RESET_TIMEOUT)

.PHONY: reset-check reset-check-bad

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

reset-check: $(RESET_NETLIST)
	$(RESET_CHECK) --netlist $< --work $(RESET_WORK)/run

# The check must fail on a copy whose cfg_out_valid flop has its reset tied
# off, and the log must show that output unknown both in reset and after
# release, so that a run that fails for another reason does not count.
#
# Two more copies are wrong only for a reset of one domain alone, so the
# first sequence must pass on them. In the first, the core never sees the
# bunch reset, because the request synchronizer takes a constant. In the
# second, the flop of cfg_in_ready is reset by the bunch domain instead of
# the core.
reset-check-bad: $(RESET_NETLIST)
	mkdir -p $(RESET_WORK)/bad
	python3 $(RESET_DIR)/break_reset.py $< $(RESET_WORK)/bad/no_reset.v --port cfg_out_valid
	! $(RESET_CHECK) --netlist $(RESET_WORK)/bad/no_reset.v --work $(RESET_WORK)/bad
	grep -E "both: cfg_out_valid unknown on [1-9][0-9]* edges in reset and [1-9][0-9]* after release" \
	  $(RESET_WORK)/bad/sim.log

	mkdir -p $(RESET_WORK)/bad_bunch
	python3 $(RESET_DIR)/break_reset.py $< $(RESET_WORK)/bad_bunch/no_request.v \
	  --net '\u_control.u_flush_sync.meta' --pin D
	! $(RESET_CHECK) --netlist $(RESET_WORK)/bad_bunch/no_request.v --work $(RESET_WORK)/bad_bunch
	grep -q "sequence both: passed" $(RESET_WORK)/bad_bunch/sim.log
	grep -E "bunch, release edge [0-9]+: no frame header with restart" $(RESET_WORK)/bad_bunch/sim.log

	mkdir -p $(RESET_WORK)/bad_core
	python3 $(RESET_DIR)/break_reset.py $< $(RESET_WORK)/bad_core/bunch_ready.v \
	  --port cfg_in_ready --tie '\u_bunch.u_bx_rst.held'
	! $(RESET_CHECK) --netlist $(RESET_WORK)/bad_core/bunch_ready.v --work $(RESET_WORK)/bad_core
	grep -q "sequence both: passed" $(RESET_WORK)/bad_core/sim.log
	grep -E "core, reset edge [0-9]+: cfg_in_ready is high in reset" $(RESET_WORK)/bad_core/sim.log
