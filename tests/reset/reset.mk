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
reset-check-bad: $(RESET_NETLIST)
	mkdir -p $(RESET_WORK)/bad
	python3 $(RESET_DIR)/break_reset.py $< $(RESET_WORK)/bad/no_reset.v --port cfg_out_valid
	! $(RESET_CHECK) --netlist $(RESET_WORK)/bad/no_reset.v --work $(RESET_WORK)/bad
	grep -E "cfg_out_valid unknown on [1-9][0-9]* edges in reset and [1-9][0-9]* after release" \
	  $(RESET_WORK)/bad/sim.log
