# ===========================================================================
# Makefile  Portofino-SF build, checks and hand-off views
# ===========================================================================

SHELL       := /bin/bash
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
CONFIG       := signoff/portofino.toml

export PDK_ROOT FLOW_HOME

.PHONY: all test ci bench mutants model place scan-inserted placed-checks early check-floorplan \
        check-floorplan-bad check-final picture picture-final equiv-placed final clock-check utilization-check \
        utilization-check-bad power-sources power-sources-bad flow-timing-bad signoff signoff-base path-report \
        pins-release pins-release-placed pins-tables \
        pins-order pins-order-bad \
        pins-release-bad spare-map clean FORCE

all: place

include tools/tools.mk
include flow/scan.mk
include tests/reset/reset.mk
include flow/views.mk
include tests/mutants/mutants.mk
include tests/period/period.mk

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so stages
# rerun on a change of content and never on a change of date alone.
build/stamp/%.sha: FORCE
	@mkdir -p $(@D)
	@for f in $(sort $(STAMP_$*)); do \
	  [ -r $$f ] || { echo "stamp $*: input $$f is missing" >&2; exit 2; }; \
	done
	@new=$@.$$$$; { cat $(sort $(STAMP_$*)); echo $(STAMP_VARS_$*); } | sha256sum > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@

STAMP_synth      := tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc) $(RTL_FILES)
STAMP_VARS_synth := LANES=$(LANES)

# The layout's inputs are the netlist, the settings and the hook scripts
# that config.mk names, so a change to a report script reruns no layout.
STAMP_place := $(SYN_DIR)/portofino.v flow/config.mk constraints/portofino.sdc tools/flow.mk \
               $(addprefix flow/,outline.tcl scan_swap.tcl floorplan.tcl tracks.tcl pdn.tcl \
                 scan_stitch.tcl clock_tree.tcl post_cts.tcl report_placed.tcl macro_ties.tcl spares.tcl spare_plan.tcl \
                 layer_rc.tcl final_corners.tcl rcx_extract.tcl scale_spef.py sram_hold.tcl \
                 sram_hold_repair.tcl post_global_route.tcl) tools/repair_args.tcl tools/final_extraction.tcl

# A stamp hashes generated inputs, so those are built first. Hashed before
# they existed, the stamp changed again once they did, and the next make
# laid the design out a second time.
build/stamp/place.sha: $(SYN_DIR)/portofino.v

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------

# Every call of the layout tool goes through a make of the flow that is given
# NUM_CORES (FLOW here, REDUCED_FLOW, VIEWS_FLOW and SCAN_FLOW), which the
# flow passes on as the tool's thread count. Without it the flow takes nproc.
FLOW_RESULTS := build/flow/results/ihp-sg13g2/portofino/base
FLOW         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES)
PLACED_DEF   := $(FLOW_RESULTS)/3_place.odb.def

place: $(PLACED_DEF)

$(PLACED_DEF): build/stamp/place.sha $(SYN_DIR)/portofino.v
	rm -rf build/flow/results build/flow/logs build/flow/reports build/flow/objects
	mkdir -p build/flow
	$(FLOW) synth > build/flow/flow.log 2>&1
	$(FLOW) -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc \
	  place >> build/flow/flow.log 2>&1 || { tail -30 build/flow/flow.log; false; }
	$(FLOW) 2_floorplan.odb.def 3_place.odb.def >> build/flow/flow.log 2>&1
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  >> build/flow/flow.log 2>&1
	cp build/flow/logs/ihp-sg13g2/portofino/base/3_placed_timing.log build/flow/placed_timing.log

# The netlist right after scan stitching, with the base pins and places:
# the frozen start of the reduced-outline revision.
SCAN_INSERTED := build/flow/scan_inserted.v

scan-inserted: $(SCAN_INSERTED)

$(SCAN_INSERTED): $(PLACED_DEF)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_scan_inserted \
	  NETLIST_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb NETLIST_OUT=$(CURDIR)/$@.part \
	  NETLIST_DEF=$(CURDIR)/$(@:.v=.def)
	mv $@.part $@

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS
# ---------------------------------------------------------------------------

FINAL_DEF  := $(FLOW_RESULTS)/6_final.def
FLOW_KEEP  := $(foreach f,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc,-o $(CURDIR)/$(FLOW_RESULTS)/$(f))

final: $(FINAL_DEF)

$(FINAL_DEF): $(PLACED_DEF)
	$(FLOW) $(FLOW_KEEP) finish >> build/flow/flow.log 2>&1 || { tail -30 build/flow/flow.log; false; }

# Insertion delay and skew of the core clock at each corner and mode, on the
# parasitics that the sign-off extracted. CLOCK_SPEF_DIR= times the layout on
# its global routes instead, for a quick look between runs.
CLOCK_SPEF_DIR ?= build/signoff/portofino/parasitics

clock-check: $(FINAL_DEF)
	status=0; \
	for corner in slow typ fast; do \
	  spef=; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CURDIR)/$(CLOCK_SPEF_DIR)/$${corner}_*.spef) || exit 2; \
	  fi; \
	  for mode in func shift; do \
	    $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$$mode \
	      CLOCK_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_SPEF=$$spef || status=1; \
	  done; \
	done; \
	exit $$status

# Worst paths at each corner and mode on the sign-off's extracted parasitics
PATHS_SPEF_DIR ?= build/signoff/portofino/parasitics

path-report: $(FINAL_DEF)
	status=0; \
	for corner in slow typ fast; do \
	  spef=$$(ls $(CURDIR)/$(PATHS_SPEF_DIR)/$${corner}_*.spef) || exit 2; \
	  for mode in func shift; do \
	    $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/path_report.tcl RUN_LOG_NAME_STEM=paths_$${corner}_$$mode \
	      PATHS_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	      PATHS_SPEF=$$spef || status=1; \
	  done; \
	done; \
	exit $$status

# Utilization at the start of placement and on the final layout
utilization-check: $(FINAL_DEF)
	$(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_start \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb UTILIZATION_STAGE=start
	$(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_final \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb UTILIZATION_STAGE=final

# The check must refuse a final layout over a limit that it exceeds, and a
# floorplan two points under a start target.
utilization-check-bad: $(FINAL_DEF)
	! $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_bad \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb UTILIZATION_STAGE=final UTILIZATION_MAX=40
	! $(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_bad_start \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb UTILIZATION_STAGE=start CORE_UTILIZATION=51

# Feed points of the chip's supply straps, written into the [power] table
power-sources: $(FINAL_DEF)
	python3 flow/power_sources.py $(FINAL_DEF) --check $(CONFIG) \
	  || { echo "Rewrite the table with: python3 flow/power_sources.py $(FINAL_DEF)"; false; }

# The whole sign-off and the project's own checks of the final layout. The
# scan and reset checks run on the netlist of the routed database.
FINAL_NETLIST := build/flow/final.v
FINAL_CHECKS  := SCAN_LAYOUT=6_final.odb SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST)

# Both revisions are signed off whole, with the project's own checks, then
# the views of both and the tables of doc/integration.rst read from them.
# The bench also runs at a core period of 6.25 ns and on a copy that falls
# behind (tests/period).
signoff:
	status=0; \
	$(MAKE) bench-period bench-period-bad || status=1; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) reduced-signoff || status=1; \
	$(MAKE) status-check-bad flow-timing-bad power-sources-bad || status=1; \
	$(MAKE) views-check views-check-bad || status=1; \
	$(MAKE) view-tables view-tables-bad || status=1; \
	exit $$status

signoff-base: $(FINAL_DEF)
	status=0; \
	$(MAKE) power-sources || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) scan-check $(FINAL_CHECKS) || status=1; \
	$(MAKE) reset-check $(FINAL_CHECKS) || status=1; \
	$(MAKE) status-check STATUS_NETLIST=$(FINAL_NETLIST) STATUS_WORK=build/status/base || status=1; \
	$(MAKE) utilization-check || status=1; \
	$(MAKE) utilization-check-bad || status=1; \
	$(MAKE) clock-check || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) pins-release || status=1; \
	$(MAKE) pins-order pins-order-bad || status=1; \
	python3 flow/flow_timing.py $(FLOW_REPORTS)/6_final_corners.rpt build/signoff/portofino/report.json \
	  || status=1; \
	exit $$status

# The flow's final slack must agree with the sign-off's within 50 ps. The
# check must refuse a copy of the report with the slow setup slack 60 ps
# higher.
FLOW_REPORTS := build/flow/reports/ihp-sg13g2/portofino/base

flow-timing-bad:
	mkdir -p build/flow/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(mode func, corner slow: worst setup slack )(-?[0-9.]+)", \
	    lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.060), text), end="")' \
	  $(FLOW_REPORTS)/6_final_corners.rpt > build/flow/bad/6_final_corners.rpt
	python3 flow/flow_timing.py build/flow/bad/6_final_corners.rpt build/signoff/portofino/report.json \
	  | tee build/flow/bad/flow_timing.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "setup func slow .*FAIL: over 50 ps" build/flow/bad/flow_timing.log

# The check must refuse a [power] table with one feed point moved by 2 um.
POWER_FEED_POINT := ["TopMetal1", 61.48, 250.00]

power-sources-bad: $(FINAL_DEF)
	mkdir -p build/flow/bad
	python3 -c 'import sys; text = open(sys.argv[1]).read(); point = sys.argv[2]; \
	  sys.exit("feed point not found once") if text.count(point) != 1 else None; \
	  print(text.replace(point, point.replace("250.00", "252.00")), end="")' \
	  $(CONFIG) '$(POWER_FEED_POINT)' > build/flow/bad/moved_feed.toml
	python3 flow/power_sources.py $(FINAL_DEF) --check build/flow/bad/moved_feed.toml \
	  2>&1 | tee build/flow/bad/power_sources.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^power_sources: the sources in .* differ from" build/flow/bad/power_sources.log

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(CURDIR)/$(FLOW_RESULTS)/2_floorplan.odb.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DEF=$(CURDIR)/$(PLACED_DEF)

check-final: $(FINAL_DEF)
	$(FLOW) $(FLOW_KEEP) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final \
	  CHECK_DEF=$(CURDIR)/$(FINAL_DEF)

# The check must refuse a bank moved into the east strip, a core 10% too
# low for the start utilization, and a spare flop wired into the logic.
check-floorplan-bad: $(PLACED_DEF)
	mkdir -p build/flow/bad
	python3 flow/misplace_bank.py $(PLACED_DEF) build/flow/bad/bank_east.def
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad \
	  CHECK_DEF=$(CURDIR)/build/flow/bad/bank_east.def
	python3 flow/break_outline.py $(FLOW_RESULTS)/2_floorplan.odb.def build/flow/bad/outline_low.def
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_outline \
	  CHECK_DEF=$(CURDIR)/build/flow/bad/outline_low.def
	grep "FAIL: utilization 5[0-9].[0-9]*% at the start with 1[0-9]* um2 of planned spare cells, the target is 49% +- 1" \
	  build/flow/logs/ihp-sg13g2/portofino/base/check_bad_outline.log
	python3 flow/break_spare.py $(PLACED_DEF) build/flow/bad/spare_in_logic.def
	! $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_bad_spare \
	  CHECK_DEF=$(CURDIR)/build/flow/bad/spare_in_logic.def
	grep "pins of spare flops are wired into the logic" \
	  build/flow/logs/ihp-sg13g2/portofino/base/check_bad_spare.log

early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/placed_image.tcl RUN_LOG_NAME_STEM=placed_image \
	  IMAGE_DEF=$(CURDIR)/$(PLACED_DEF) IMAGE_FILE=$(CURDIR)/build/flow/placed.png

# A picture of the final layout, and a reduced copy of it for runs/routed.png
picture-final: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(FLOW) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/placed_image.tcl RUN_LOG_NAME_STEM=routed_image \
	  IMAGE_DEF=$(CURDIR)/$(FINAL_DEF) IMAGE_FILE=$(CURDIR)/build/flow/routed.png
	convert build/flow/routed.png -resize 800x -colors 64 build/flow/routed_small.png

# The spare cells of the final layout over the cell density (runs/spares.png)
spare-map: $(FINAL_DEF)
	python3 flow/spare_map.py $(FINAL_DEF) build/flow/spares.svg
	convert build/flow/spares.svg build/flow/spares.png

placed-checks: check-floorplan check-floorplan-bad early

# ---------------------------------------------------------------------------
# Pins of release 1.3
# ---------------------------------------------------------------------------

# Each revision keeps the ports and every pin's layer, shape and place of
# release 1.3, as listed in its committed table (written by release_pins.py
# from the release's final DEF with make pins-tables). Pins are fixed with
# the floorplan, so CI checks the placed DEF, and sign-off the final one.
# The tables of release 1.0 (flow/pins/release_1_0_*.csv) hold the pins of
# releases 1.0 to 1.2, whose outline release 1.3 made smaller.
PINS_RELEASE_BASE := flow/pins/release_1_3_base.csv
PINS_TABLE_CHECK  := python3 flow/check_pins.py --table

pins-release: $(FINAL_DEF)
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_BASE) $(FINAL_DEF)

pins-release-placed: $(PLACED_DEF)
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_BASE) $(PLACED_DEF)

# The check must refuse a copy with stub_valid moved by one track, with exit
# 1 and a line that names the pin and its new y.
pins-release-bad: $(PLACED_DEF)
	mkdir -p build/flow/bad
	python3 flow/break_pins.py $(PLACED_DEF) build/flow/bad/pin_moved.def --move stub_valid
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_BASE) build/flow/bad/pin_moved.def | tee build/flow/bad/pin_moved.log; \
	  status=$${PIPESTATUS[0]}; echo "exit $$status, 1 expected"; test $$status -eq 1
	grep "^FAIL stub_valid port 0 shape 0: y " build/flow/bad/pin_moved.log

# Release 1.3 placed the pins anew on its smaller outline: each must keep
# the edge, layer, shape and order of release 1.0, on the tracks and with the
# plan's spacing. The check must refuse two swapped west pins and a stub pin
# moved by one track.
PINS_ORDER_BASE := flow/pins/release_1_0_base.csv

pins-order: $(PLACED_DEF)
	python3 flow/check_pins.py --order $(PINS_ORDER_BASE) $(PLACED_DEF)

pins-order-bad: $(PLACED_DEF)
	mkdir -p build/flow/bad
	python3 flow/break_pins.py $(PLACED_DEF) build/flow/bad/pins_swapped.def --swap 'pix_data[0]' 'pix_data[1]'
	python3 flow/check_pins.py --order $(PINS_ORDER_BASE) build/flow/bad/pins_swapped.def \
	  | tee build/flow/bad/pins_swapped.log; test $${PIPESTATUS[0]} -eq 1
	grep "^FAIL west order differs from position 0: pix_data\[1\] where the table has pix_data\[0\]" \
	  build/flow/bad/pins_swapped.log
	python3 flow/break_pins.py $(PLACED_DEF) build/flow/bad/stub_moved.def --move stub_valid
	python3 flow/check_pins.py --order $(PINS_ORDER_BASE) build/flow/bad/stub_moved.def \
	  | tee build/flow/bad/stub_moved.log; test $${PIPESTATUS[0]} -eq 1
	grep "^FAIL .*stub_valid.* apart, the stub pitch is 10 tracks" build/flow/bad/stub_moved.log

# The last netlist of the placement flow, compared with the RTL.
build/flow/placed.v: $(PLACED_DEF)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist \
	  NETLIST_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb NETLIST_OUT=$(CURDIR)/$@

equiv-placed: build/flow/placed.v $(SYN_DIR)/portofino.v
	$(MAKE) equiv EQUIV_NETLIST=build/flow/placed.v EQUIV_STITCHED=1

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

model:
	$(MAKE) -C model/murphi model

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: ci

ci: mutants bench-period bench-period-bad mutant-proof mutant-proof-bad mutant-26-check mutant-26-check-bad mutant-109-proof mutant-109-proof-bad synth place placed-checks pins-release-placed pins-release-bad \
    pins-order pins-order-bad \
    equiv-placed scan-check scan-check-bad reset-check reset-check-bad reduced-ci \
    status-check-rtl status-check-bad

clean:
	rm -rf build/syn build/flow build/reduced build/status build/views build/stamp build/signoff

# ---------------------------------------------------------------------------
# Reduced-outline revision
# ---------------------------------------------------------------------------

include flow/reduced/reduced.mk

# The pin tables of a release, from the final DEFs of both revisions
pins-tables: $(FINAL_DEF) $(REDUCED_FINAL_DEF)
	python3 flow/release_pins.py $(FINAL_DEF) -o $(PINS_RELEASE_BASE) \
	  --title 'Pin table of release 1.3, base revision (portofino)'
	python3 flow/release_pins.py $(REDUCED_FINAL_DEF) -o $(PINS_RELEASE_REDUCED) \
	  --title 'Pin table of release 1.3, reduced-outline revision (portofino_reduced)'

# ---------------------------------------------------------------------------
# STATUS at gate level
# ---------------------------------------------------------------------------

include tests/status/status.mk
