# ============================================================================
# eco.mk  Metal-only ECO of both released revisions
# ============================================================================

# Release 1.4 patches the final layouts of release 1.3 on their spare cells.
# Each revision's ECO is a flow variant of its own (FLOW_VARIANT=eco, in the
# revision's work folder). It starts from the revision's final database and
# the slow and fast SPEF that its final report extracted, and runs that
# revision's edit script. The sign-off compares the result with the netlist
# synthesized from the RTL of this commit.

ECO_VARIANT        ?= eco
ECO_BASE_RESULTS    = build/flow/results/ihp-sg13g2/portofino/$(ECO_VARIANT)
ECO_REDUCED_RESULTS = build/reduced/results/ihp-sg13g2/portofino/$(ECO_VARIANT)
ECO_BASE_DEF        = $(ECO_BASE_RESULTS)/6_final.def
ECO_REDUCED_DEF     = $(ECO_REDUCED_RESULTS)/6_final.def
ECO_BASE_EDITS     ?= flow/eco/trunc_base.tcl
ECO_REDUCED_EDITS  ?= flow/eco/trunc_reduced.tcl
ECO_BASE_FLOW       = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_REDUCED_FLOW    = $(REDUCED_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SIGNOFF         := signoff/portofino_eco.toml
ECO_REDUCED_SIGNOFF := signoff/portofino_reduced_eco.toml
ECO_SIGNOFF_ARGS         ?=
ECO_REDUCED_SIGNOFF_ARGS ?=

# Work folders of the project's checks on each patched layout
ECO_BASE_WORK    := build/eco/base
ECO_REDUCED_WORK := build/eco/reduced
ECO_BASE_NETLIST    := $(ECO_BASE_WORK)/final.v
ECO_REDUCED_NETLIST := $(ECO_REDUCED_WORK)/final.v

.PHONY: eco eco-base eco-reduced eco-ci eco-bad eco-trial eco-signoff eco-signoff-base eco-signoff-reduced \
        eco-checks-base eco-checks-reduced eco-clock-check-base eco-clock-check-reduced eco-paths \
        eco-flow-timing-bad eco-config-check eco-config-bad eco-status-bad eco-pictures \
        eco-power-sources-bad

eco: eco-base eco-reduced

eco-base: $(ECO_BASE_DEF)

eco-reduced: $(ECO_REDUCED_DEF)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# $(1) flow, $(2) work folder, $(3) release results, $(4) edit script,
# $(5) variant
eco_stage = rm -rf $(foreach d,results logs reports objects,$(2)/$(d)/ihp-sg13g2/portofino/$(5)) && \
  s=$$(date +%s) && \
  $(1) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
    ECO_START=$(CURDIR)/$(3)/6_final.odb ECO_SDC=$(CURDIR)/$(3)/6_final.sdc \
    ECO_SPEF_DIR=$(CURDIR)/$(3) ECO_EDITS=$(CURDIR)/$(4) && \
  $(1) FLOW_VARIANT=$(5) do-6_report do-gds && \
  echo "ECO stage took $$(( $$(date +%s) - s )) s"

STAMP_eco_base    := $(FINAL_DEF) flow/eco/eco.tcl flow/eco/trunc_flag.tcl $(ECO_BASE_EDITS)
STAMP_eco_reduced := $(REDUCED_FINAL_DEF) flow/eco/eco.tcl flow/eco/trunc_flag.tcl $(ECO_REDUCED_EDITS)
build/stamp/eco_base.sha: $(FINAL_DEF)
build/stamp/eco_reduced.sha: $(REDUCED_FINAL_DEF)

$(ECO_BASE_RESULTS)/6_final.def: build/stamp/eco_base.sha $(FINAL_DEF)
	$(call eco_stage,$(FLOW),build/flow,$(FLOW_RESULTS),$(ECO_BASE_EDITS),$(ECO_VARIANT)) \
	  > build/flow/eco.log 2>&1 || { tail -30 build/flow/eco.log; false; }
	grep -E "FLW-09(5[6-9]|6[36])" build/flow/logs/ihp-sg13g2/portofino/$(ECO_VARIANT)/eco.log

$(ECO_REDUCED_RESULTS)/6_final.def: build/stamp/eco_reduced.sha $(REDUCED_FINAL_DEF)
	$(call eco_stage,$(REDUCED_FLOW),build/reduced,$(REDUCED_RESULTS),$(ECO_REDUCED_EDITS),$(ECO_VARIANT)) \
	  > build/reduced/eco.log 2>&1 || { tail -30 build/reduced/eco.log; false; }
	grep -E "FLW-09(5[6-9]|6[36])" build/reduced/logs/ihp-sg13g2/portofino/$(ECO_VARIANT)/eco.log

$(ECO_BASE_NETLIST): $(ECO_BASE_DEF)
	mkdir -p $(@D)
	$(ECO_BASE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_final \
	  NETLIST_ODB=$(CURDIR)/$(ECO_BASE_RESULTS)/6_final.odb NETLIST_OUT=$(CURDIR)/$@.part
	mv $@.part $@

$(ECO_REDUCED_NETLIST): $(ECO_REDUCED_DEF)
	mkdir -p $(@D)
	$(ECO_REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_final \
	  NETLIST_ODB=$(CURDIR)/$(ECO_REDUCED_RESULTS)/6_final.odb NETLIST_OUT=$(CURDIR)/$@.part
	mv $@.part $@

# The stage must refuse an edit that adds a cell, which is no metal-only
# change (FLW 957), and write no database.
eco-bad: $(FINAL_DEF)
	rm -rf build/flow/results/ihp-sg13g2/portofino/eco_bad
	! ( $(call eco_stage,$(FLOW),build/flow,$(FLOW_RESULTS),tests/cases/eco_add_cell.tcl,eco_bad) ) \
	  > build/flow/eco_bad.log 2>&1
	test ! -e build/flow/results/ihp-sg13g2/portofino/eco_bad/6_1_fill.odb
	grep -q "FLW-0957" build/flow/logs/ihp-sg13g2/portofino/eco_bad/eco.log

# The edit of the ECO trial of release 1.2, which leaves the function equal
ECO_TRIAL_FLOW = $(FLOW) ECO_TRIAL_REACH=150 ECO_TRIAL_BUFFER=sg13g2_buf_4

eco-trial: $(FINAL_DEF)
	$(call eco_stage,$(ECO_TRIAL_FLOW),build/flow,$(FLOW_RESULTS),flow/eco/trial.tcl,eco_trial)

# ----------------------------------------------------------------------------
# Sign-off of both patched revisions
# ----------------------------------------------------------------------------

eco-signoff: eco-signoff-base eco-signoff-reduced

eco-signoff-base: $(ECO_BASE_DEF) $(ECO_BASE_NETLIST) $(SYN_DIR)/portofino.v
	status=0; \
	python3 flow/power_sources.py $(ECO_BASE_DEF) --check $(ECO_SIGNOFF) || status=1; \
	$(SIGNOFF) run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks-base || status=1; \
	exit $$status

eco-signoff-reduced: $(ECO_REDUCED_DEF) $(ECO_REDUCED_NETLIST) $(SYN_DIR)/portofino.v
	status=0; \
	python3 flow/power_sources.py $(ECO_REDUCED_DEF) --check $(ECO_REDUCED_SIGNOFF) || status=1; \
	$(SIGNOFF) run $(ECO_REDUCED_SIGNOFF) -j $(SIGNOFF_JOBS) $(ECO_REDUCED_SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks-reduced || status=1; \
	exit $$status

# The project's checks of a patched layout. Scan shift follows the chains
# of release 1.3, which the patch leaves as they are.
ECO_BASE_CHECKS    := SCAN_WORK=$(ECO_BASE_WORK) SCAN_RESULTS=$(ECO_BASE_RESULTS) SCAN_LAYOUT=6_final.odb \
                      SCAN_NETLIST=$(ECO_BASE_NETLIST) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
                      RESET_NETLIST=$(ECO_BASE_NETLIST) RESET_WORK=$(ECO_BASE_WORK)/reset
ECO_REDUCED_CHECKS := SCAN_WORK=$(ECO_REDUCED_WORK) SCAN_RESULTS=$(ECO_REDUCED_RESULTS) SCAN_LAYOUT=6_final.odb \
                      SCAN_NETLIST=$(ECO_REDUCED_NETLIST) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
                      RESET_NETLIST=$(ECO_REDUCED_NETLIST) RESET_WORK=$(ECO_REDUCED_WORK)/reset

eco-checks-base: $(ECO_BASE_DEF) $(ECO_BASE_NETLIST)
	status=0; \
	$(MAKE) scan-check $(ECO_BASE_CHECKS) || status=1; \
	$(MAKE) reset-check $(ECO_BASE_CHECKS) || status=1; \
	$(MAKE) status-check STATUS_NETLIST=$(ECO_BASE_NETLIST) STATUS_WORK=$(ECO_BASE_WORK)/status || status=1; \
	$(MAKE) masks-check MASKS_PATCHED=$(ECO_BASE_RESULTS)/6_final.gds MASKS_RELEASE=$(FLOW_RESULTS)/6_final.gds \
	  MASKS_WORK=$(ECO_BASE_WORK)/masks || status=1; \
	$(ECO_BASE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_start \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb UTILIZATION_STAGE=start || status=1; \
	$(ECO_BASE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_final \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(ECO_BASE_RESULTS)/6_final.odb UTILIZATION_STAGE=final || status=1; \
	$(ECO_BASE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  CHECK_DEF=$(CURDIR)/$(ECO_BASE_DEF) CHECK_REVISION=base || status=1; \
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_BASE) $(ECO_BASE_DEF) || status=1; \
	python3 flow/check_pins.py --order $(PINS_ORDER_BASE) $(ECO_BASE_DEF) || status=1; \
	$(MAKE) eco-clock-check-base || status=1; \
	$(MAKE) eco-paths ECO_REVISION=base || status=1; \
	python3 flow/flow_timing.py build/flow/reports/ihp-sg13g2/portofino/$(ECO_VARIANT)/6_final_corners.rpt \
	  build/signoff/portofino_eco/report.json || status=1; \
	exit $$status

eco-checks-reduced: $(ECO_REDUCED_DEF) $(ECO_REDUCED_NETLIST) $(ECO_BASE_DEF)
	status=0; \
	$(MAKE) scan-check $(ECO_REDUCED_CHECKS) || status=1; \
	$(MAKE) reset-check $(ECO_REDUCED_CHECKS) || status=1; \
	$(MAKE) status-check STATUS_NETLIST=$(ECO_REDUCED_NETLIST) STATUS_WORK=$(ECO_REDUCED_WORK)/status || status=1; \
	$(MAKE) masks-check MASKS_PATCHED=$(ECO_REDUCED_RESULTS)/6_final.gds \
	  MASKS_RELEASE=$(REDUCED_RESULTS)/6_final.gds MASKS_WORK=$(ECO_REDUCED_WORK)/masks || status=1; \
	$(ECO_REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_start \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(REDUCED_RESULTS)/2_floorplan.odb UTILIZATION_STAGE=report || status=1; \
	$(ECO_REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_final \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(ECO_REDUCED_RESULTS)/6_final.odb UTILIZATION_STAGE=final || status=1; \
	$(ECO_REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  CHECK_DEF=$(CURDIR)/$(ECO_REDUCED_DEF) CHECK_REVISION=reduced || status=1; \
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_REDUCED) $(ECO_REDUCED_DEF) || status=1; \
	python3 flow/check_pins.py $(ECO_BASE_DEF) $(ECO_REDUCED_DEF) || status=1; \
	$(MAKE) eco-clock-check-reduced || status=1; \
	$(MAKE) eco-paths ECO_REVISION=reduced || status=1; \
	python3 flow/flow_timing.py build/reduced/reports/ihp-sg13g2/portofino/$(ECO_VARIANT)/6_final_corners.rpt \
	  build/signoff/portofino_reduced_eco/report.json || status=1; \
	exit $$status

# Insertion delay and skew of the core clock on each sign-off's parasitics
# $(1) flow, $(2) results, $(3) sign-off name
eco_clock_check = status=0; \
  for corner in slow typ fast; do \
    spef=$$(ls $(CURDIR)/build/signoff/$(3)/parasitics/$${corner}_*.spef) || exit 2; \
    for mode in func shift; do \
      $(1) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$$mode \
        CLOCK_LAYOUT=$(CURDIR)/$(2)/6_final.odb CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
        CLOCK_SPEF=$$spef || status=1; \
    done; \
  done; \
  exit $$status

eco-clock-check-base:
	$(call eco_clock_check,$(ECO_BASE_FLOW),$(ECO_BASE_RESULTS),portofino_eco)

eco-clock-check-reduced:
	$(call eco_clock_check,$(ECO_REDUCED_FLOW),$(ECO_REDUCED_RESULTS),portofino_reduced_eco)

# Worst paths through the patch and into cfg_out_data[1], each corner and
# mode, on the sign-off's parasitics
ECO_REVISION ?= base
ECO_PATHS_FLOW_base       = $(ECO_BASE_FLOW)
ECO_PATHS_FLOW_reduced    = $(ECO_REDUCED_FLOW)
ECO_PATHS_RESULTS_base    = $(ECO_BASE_RESULTS)
ECO_PATHS_RESULTS_reduced = $(ECO_REDUCED_RESULTS)
ECO_PATHS_SIGNOFF_base    = portofino_eco
ECO_PATHS_SIGNOFF_reduced = portofino_reduced_eco

eco-paths:
	status=0; \
	for corner in slow typ fast; do \
	  spef=$$(ls $(CURDIR)/build/signoff/$(ECO_PATHS_SIGNOFF_$(ECO_REVISION))/parasitics/$${corner}_*.spef) || exit 2; \
	  for mode in func shift; do \
	    $(ECO_PATHS_FLOW_$(ECO_REVISION)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_paths.tcl \
	      RUN_LOG_NAME_STEM=eco_paths_$${corner}_$$mode PATHS_LAYOUT=$(CURDIR)/$(ECO_PATHS_RESULTS_$(ECO_REVISION))/6_final.odb \
	      PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_SPEF=$$spef || status=1; \
	  done; \
	done; \
	exit $$status

# Pictures of both patches (runs/eco_patch*.png)
eco-pictures: $(ECO_BASE_DEF) $(ECO_REDUCED_DEF)
	mkdir -p $(ECO_BASE_WORK) $(ECO_REDUCED_WORK)
	python3 flow/eco/patch_map.py $(ECO_BASE_DEF) $(ECO_BASE_WORK)/patch.svg
	convert $(ECO_BASE_WORK)/patch.svg -colors 64 $(ECO_BASE_WORK)/patch.png
	python3 flow/eco/patch_map.py $(ECO_REDUCED_DEF) $(ECO_REDUCED_WORK)/patch.svg
	convert $(ECO_REDUCED_WORK)/patch.svg -colors 64 $(ECO_REDUCED_WORK)/patch.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Both patches from the release layouts, their masks against the release's
# and the STATUS checks on their netlists, with the bad inputs
eco-ci: $(ECO_BASE_NETLIST) $(ECO_REDUCED_NETLIST)
	$(MAKE) eco-bad eco-status-bad masks-check-bad status-check-bad eco-power-sources-bad
	$(MAKE) status-check STATUS_NETLIST=$(ECO_BASE_NETLIST) STATUS_WORK=$(ECO_BASE_WORK)/status
	$(MAKE) status-check STATUS_NETLIST=$(ECO_REDUCED_NETLIST) STATUS_WORK=$(ECO_REDUCED_WORK)/status
	$(MAKE) masks-check MASKS_PATCHED=$(ECO_BASE_RESULTS)/6_final.gds MASKS_RELEASE=$(FLOW_RESULTS)/6_final.gds \
	  MASKS_WORK=$(ECO_BASE_WORK)/masks
	$(MAKE) masks-check MASKS_PATCHED=$(ECO_REDUCED_RESULTS)/6_final.gds MASKS_RELEASE=$(REDUCED_RESULTS)/6_final.gds \
	  MASKS_WORK=$(ECO_REDUCED_WORK)/masks

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The gate-level STATUS check must fail on the base patch with one
# connection left out: the read address bit 0 stays off the decode of 0x0F.
eco-status-bad: $(ECO_BASE_NETLIST)
	mkdir -p $(ECO_BASE_WORK)/bad
	python3 flow/eco/break_patch.py $(ECO_BASE_NETLIST) $(ECO_BASE_WORK)/bad/open_input.v
	! $(MAKE) status-check STATUS_NETLIST=$(ECO_BASE_WORK)/bad/open_input.v STATUS_WORK=$(ECO_BASE_WORK)/bad/status

# The feed-point check must refuse the base ECO configuration with one feed
# point moved by 2 um, where the [frozen] table follows [power]
ECO_FEED_POINT := ["TopMetal1", 61.48, 250.00]
eco-power-sources-bad: $(ECO_BASE_DEF)
	mkdir -p $(ECO_BASE_WORK)/bad
	python3 -c 'import sys; text = open(sys.argv[1]).read(); point = sys.argv[2]; \
	  sys.exit("feed point not found once") if text.count(point) != 1 else None; \
	  print(text.replace(point, point.replace("250.00", "252.00")), end="")' \
	  $(ECO_SIGNOFF) '$(ECO_FEED_POINT)' > $(ECO_BASE_WORK)/bad/moved_feed.toml
	python3 flow/power_sources.py $(ECO_BASE_DEF) --check $(ECO_BASE_WORK)/bad/moved_feed.toml \
	  2>&1 | tee $(ECO_BASE_WORK)/bad/power_sources.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^power_sources: the sources in .* differ from" $(ECO_BASE_WORK)/bad/power_sources.log

# The timing comparison must refuse a flow report 60 ps off the sign-off's
eco-flow-timing-bad:
	mkdir -p $(ECO_BASE_WORK)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(mode func, corner slow: worst setup slack )(-?[0-9.]+)", \
	    lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.060), text), end="")' \
	  build/flow/reports/ihp-sg13g2/portofino/$(ECO_VARIANT)/6_final_corners.rpt > $(ECO_BASE_WORK)/bad/6_final_corners.rpt
	python3 flow/flow_timing.py $(ECO_BASE_WORK)/bad/6_final_corners.rpt build/signoff/portofino_eco/report.json \
	  | tee $(ECO_BASE_WORK)/bad/flow_timing.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "setup func slow .*FAIL: over 50 ps" $(ECO_BASE_WORK)/bad/flow_timing.log

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Each ECO configuration is written from its revision's; the check refuses
# a copy with the frozen start changed.
eco-config-check:
	python3 flow/eco/eco_config.py --check
	python3 flow/eco/eco_config.py --check --revision reduced

eco-config-bad:
	mkdir -p build/eco_bad
	sed 's|^start  = .*|start  = "build/other.def"|' $(ECO_SIGNOFF) > build/eco_bad/portofino_eco.toml
	! python3 flow/eco/eco_config.py --check --out build/eco_bad/portofino_eco.toml

include flow/eco/masks.mk
include tests/status/status.mk
