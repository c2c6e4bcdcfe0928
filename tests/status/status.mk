# ============================================================================
# status.mk  STATUS and TRUNC check on RTL and netlists
# ============================================================================

STATUS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
STATUS_PROJECT := $(abspath $(STATUS_DIR)/../..)

include $(STATUS_PROJECT)/tools/sim.mk

PDK_ROOT           ?= /opt/pdk
STATUS_NETLIST     ?= build/syn/portofino.v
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

# A copy of the RTL whose STATUS bit 1 is tied to 0 has no TRUNC. The
# check must fail on it at the first dropped stub, after the reset check
# before it passed, so that a run that fails for another reason does not
# count.
STATUS_BAD_DIR := $(abspath $(STATUS_WORK)/bad)

status-check-bad:
	mkdir -p $(STATUS_BAD_DIR)
	python3 $(STATUS_DIR)/no_trunc.py $(STATUS_PROJECT)/rtl/config_link.sv $(STATUS_BAD_DIR)/config_link.sv
	! $(STATUS_CHECK) --design $(patsubst $(STATUS_PROJECT)/rtl/config_link.sv,$(STATUS_BAD_DIR)/config_link.sv,$(STATUS_RTL)) \
	  --work $(STATUS_BAD_DIR)/run
	grep -q "status check: after_reset: passed" $(STATUS_BAD_DIR)/run/sim.log
	grep -E "status check: first_truncation: TRUNC is 0, expected 1" $(STATUS_BAD_DIR)/run/sim.log
