# ============================================================================
# eco.mk  Metal-only ECO of the base revision's released layout
# ============================================================================

# The ECO is a flow variant of its own (FLOW_VARIANT=eco, results in
# build/flow/results/ihp-sg13g2/portofino/eco). It starts from the base
# revision's final database and the parasitics that the base sign-off
# extracted from it, so 'make signoff-base' comes first. ECO_EDITS names the
# edit script; the default is the trial of runs/eco_trial.rst, which leaves
# the function equal.

ECO_VARIANT  ?= eco
ECO_RESULTS  := build/flow/results/ihp-sg13g2/portofino/$(ECO_VARIANT)
ECO_EDITS    ?= flow/eco/trial.tcl
ECO_SPEF_DIR ?= build/signoff/portofino/parasitics
ECO_SIGNOFF  := signoff/portofino_eco.toml
ECO_SIGNOFF_ARGS ?=
ECO_FLOW      = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SETTINGS  = ECO_START=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(FLOW_RESULTS)/6_final.sdc \
                ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_TRIAL_REACH=150 ECO_TRIAL_BUFFER=sg13g2_buf_4

.PHONY: eco eco-bad eco-signoff eco-clock-check eco-config-check eco-config-bad

# The edits and their routing, then the stock final report and GDS on the
# variant's 6_1_fill.odb
eco: $(FINAL_DEF)
	rm -rf build/flow/results/ihp-sg13g2/portofino/$(ECO_VARIANT) build/flow/logs/ihp-sg13g2/portofino/$(ECO_VARIANT) \
	  build/flow/reports/ihp-sg13g2/portofino/$(ECO_VARIANT) build/flow/objects/ihp-sg13g2/portofino/$(ECO_VARIANT)
	s=$$(date +%s); \
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco $(ECO_SETTINGS) \
	  ECO_EDITS=$(CURDIR)/$(ECO_EDITS) && \
	$(ECO_FLOW) do-6_report do-gds && \
	echo "ECO stage took $$(( $$(date +%s) - s )) s"

# The stage must refuse an edit that adds a cell, which is no metal-only
# change (FLW 957), and write no database.
eco-bad: $(FINAL_DEF)
	! $(MAKE) --no-print-directory eco ECO_VARIANT=eco_bad ECO_EDITS=tests/cases/eco_add_cell.tcl
	test ! -e build/flow/results/ihp-sg13g2/portofino/eco_bad/6_1_fill.odb
	grep -q "FLW-0957" build/flow/logs/ihp-sg13g2/portofino/eco_bad/eco.log

eco-signoff:
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-clock-check || status=1; \
	exit $$status

# Insertion delay and skew of the core clock on the ECO's sign-off parasitics
eco-clock-check:
	status=0; \
	for corner in slow typ fast; do \
	  spef=$$(ls $(CURDIR)/build/signoff/portofino_eco/parasitics/$${corner}_*.spef) || exit 2; \
	  for mode in func shift; do \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$$mode \
	      CLOCK_LAYOUT=$(CURDIR)/$(ECO_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_SPEF=$$spef || status=1; \
	  done; \
	done; \
	exit $$status

# The ECO configuration is written from the base one; the check refuses a
# copy with the frozen start changed.
eco-config-check:
	python3 flow/eco/eco_config.py --check

eco-config-bad:
	mkdir -p build/eco_bad
	sed 's|^start  = .*|start  = "build/other.def"|' $(ECO_SIGNOFF) > build/eco_bad/portofino_eco.toml
	! python3 flow/eco/eco_config.py --check --out build/eco_bad/portofino_eco.toml
