# ============================================================================
# scan.mk  Scan shift test of the placed netlist
# ============================================================================

SCAN_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SCAN_PROJECT := $(abspath $(SCAN_DIR)/..)

-include $(SCAN_PROJECT)/tools/sim.mk

SCAN_WORK    ?= build/flow
SCAN_RESULTS ?= $(SCAN_WORK)/results/ihp-sg13g2/portofino/base
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.txt
SCAN_LAYOUT  ?= 3_place.odb
SCAN_NETLIST ?= $(SCAN_WORK)/stitched.v
SCAN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(SCAN_PROJECT)/flow/config.mk WORK_HOME=$(abspath $(SCAN_WORK)) \
                NUM_CORES=$(NUM_CORES)

SCAN_SHIFT = python3 $(SCAN_DIR)/scan_shift --chains $(SCAN_CHAINS) \
             --liberty $(SCAN_LIBERTY) --simulator '$(SCAN_SIMULATOR)'

.PHONY: scan-check scan-check-bad

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

$(SCAN_NETLIST): $(SCAN_RESULTS)/$(SCAN_LAYOUT)
	$(SCAN_FLOW) run RUN_SCRIPT=$(SCAN_PROJECT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_stitched \
	  NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@)

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

scan-check: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --netlist $< --work $(SCAN_WORK)/shift

# The test must refuse a chain cut open and a chain with two scan inputs
# swapped.
scan-check-bad: $(SCAN_NETLIST)
	mkdir -p $(SCAN_WORK)/bad
	python3 $(SCAN_DIR)/break_chain.py $< $(SCAN_CHAINS) \
	  $(SCAN_WORK)/bad/chain_cut.v --chain 3 --mode cut
	! $(SCAN_SHIFT) --netlist $(SCAN_WORK)/bad/chain_cut.v --work $(SCAN_WORK)/bad/shift_cut
	python3 $(SCAN_DIR)/break_chain.py $< $(SCAN_CHAINS) \
	  $(SCAN_WORK)/bad/chain_swap.v --chain 5 --mode swap
	! $(SCAN_SHIFT) --netlist $(SCAN_WORK)/bad/chain_swap.v --work $(SCAN_WORK)/bad/shift_swap
