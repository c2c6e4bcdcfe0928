# ============================================================================
# status.mk  STATUS and TRUNC check on RTL and netlists
# ============================================================================

STATUS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
STATUS_PROJECT := $(abspath $(STATUS_DIR)/../..)

include $(STATUS_PROJECT)/tools/sim.mk

PDK_ROOT           ?= /opt/pdk
STATUS_NETLIST     ?= build/syn/portofino.v
STATUS_BAD_NETLIST ?= build/syn_1_3/portofino.v
STATUS_WORK        ?= build/status
STATUS_TIMEOUT     ?= 600
STATUS_RTL         ?= $(addprefix $(STATUS_PROJECT)/,$(shell python3 -c \
                      'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(STATUS_PROJECT)/design.json))

STATUS_CHECK = python3 $(STATUS_DIR)/status_check.py --kit $(PDK_ROOT)/ihp-sg13g2/libs.ref \
               --simulator '$(STATUS_SIMULATOR)' --timeout $(STATUS_TIMEOUT)

.PHONY: status-check status-check-rtl status-check-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

status-check: $(STATUS_NETLIST)
	$(STATUS_CHECK) --design $< --work $(STATUS_WORK)/netlist

status-check-rtl:
	$(STATUS_CHECK) --design $(STATUS_RTL) --work $(STATUS_WORK)/rtl

# The netlist of release 1.3 has no TRUNC, so STATUS bit 1 stays 0. The
# check must fail on it at the first dropped stub, after the reset check
# before it passed, so that a run that fails for another reason does not
# count.
status-check-bad: $(STATUS_BAD_NETLIST)
	mkdir -p $(STATUS_WORK)/bad
	! $(STATUS_CHECK) --design $< --work $(STATUS_WORK)/bad
	grep -q "status check: after_reset: passed" $(STATUS_WORK)/bad/sim.log
	grep -E "status check: first_truncation: TRUNC is 0, expected 1" $(STATUS_WORK)/bad/sim.log
