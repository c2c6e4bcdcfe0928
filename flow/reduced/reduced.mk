# ============================================================================
# reduced.mk  Layout and checks of the reduced-outline revision
# ============================================================================

REDUCED_CONFIG  := flow/reduced/config.mk
REDUCED_WORK    := build/reduced
REDUCED_RESULTS := $(REDUCED_WORK)/results/ihp-sg13g2/portofino/reduced
REDUCED_SIGNOFF := signoff/portofino_reduced.toml
REDUCED_SIGNOFF_ARGS ?=
REDUCED_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(REDUCED_CONFIG) NUM_CORES=$(NUM_CORES)
REDUCED_LOG     := $(REDUCED_WORK)/flow.log
REDUCED_KEEP     = $(foreach f,$(1),-o $(CURDIR)/$(REDUCED_RESULTS)/$(f))

REDUCED_FLOORPLAN_DEF := $(REDUCED_RESULTS)/2_floorplan.odb.def
REDUCED_PLACED_DEF    := $(REDUCED_RESULTS)/3_place.odb.def
REDUCED_FINAL_DEF     := $(REDUCED_RESULTS)/6_final.def
REDUCED_NETLIST       := $(REDUCED_WORK)/final.v

STAMP_reduced := $(SCAN_INSERTED) $(REDUCED_CONFIG) flow/config.mk constraints/portofino.sdc tools/flow.mk \
                 $(addprefix flow/,floorplan.tcl tracks.tcl pdn.tcl clock_tree.tcl post_cts.tcl report_placed.tcl \
                   macro_ties.tcl spares.tcl spare_plan.tcl layer_rc.tcl final_corners.tcl rcx_extract.tcl scale_spef.py sram_hold.tcl \
                 sram_hold_repair.tcl post_global_route.tcl) tools/repair_args.tcl tools/final_extraction.tcl

# The scan-inserted netlist is built before its hash is taken (see the
# stamps in the Makefile).
build/stamp/reduced.sha: $(SCAN_INSERTED)

.PHONY: reduced-floorplan reduced-place reduced-final reduced-pins reduced-pins-floorplan reduced-pins-bad \
        reduced-pins-release reduced-pins-release-floorplan reduced-utilization reduced-clock-check \
        reduced-power-sources reduced-check-floorplan reduced-check-final reduced-signoff reduced-ci \
        reduced-picture junction-density

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

reduced-floorplan: $(REDUCED_FLOORPLAN_DEF)

$(REDUCED_FLOORPLAN_DEF): build/stamp/reduced.sha $(SCAN_INSERTED)
	rm -rf $(REDUCED_WORK)/results $(REDUCED_WORK)/logs $(REDUCED_WORK)/reports $(REDUCED_WORK)/objects
	mkdir -p $(REDUCED_WORK)
	sha256sum $(SCAN_INSERTED) | tee $(REDUCED_WORK)/start.sha256 > $(REDUCED_LOG)
	$(REDUCED_FLOW) synth >> $(REDUCED_LOG) 2>&1
	$(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc) floorplan >> $(REDUCED_LOG) 2>&1 \
	  || { tail -30 $(REDUCED_LOG); false; }
	$(REDUCED_FLOW) 2_floorplan.odb.def >> $(REDUCED_LOG) 2>&1

reduced-place: $(REDUCED_PLACED_DEF)

$(REDUCED_PLACED_DEF): $(REDUCED_FLOORPLAN_DEF)
	$(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.odb 2_floorplan.sdc) place \
	  >> $(REDUCED_LOG) 2>&1 || { tail -30 $(REDUCED_LOG); false; }
	$(REDUCED_FLOW) 3_place.odb.def >> $(REDUCED_LOG) 2>&1
	$(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  >> $(REDUCED_LOG) 2>&1

reduced-final: $(REDUCED_FINAL_DEF)

$(REDUCED_FINAL_DEF): $(REDUCED_PLACED_DEF)
	$(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) finish \
	  >> $(REDUCED_LOG) 2>&1 || { tail -30 $(REDUCED_LOG); false; }

$(REDUCED_NETLIST): $(REDUCED_FINAL_DEF)
	$(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=write_final \
	  NETLIST_ODB=$(CURDIR)/$(REDUCED_RESULTS)/6_final.odb NETLIST_OUT=$(CURDIR)/$@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Pins and outline against the base
# ----------------------------------------------------------------------------

# On the floorplan the base pins come from the placed base layout, where
# they are fixed since the floorplan. The bad inputs move a west, a north
# and a south pin by one track, and swap two east pins.
reduced-pins: $(REDUCED_FINAL_DEF) $(FINAL_DEF)
	python3 flow/check_pins.py $(FINAL_DEF) $(REDUCED_FINAL_DEF)

reduced-pins-floorplan: $(REDUCED_FLOORPLAN_DEF) $(PLACED_DEF)
	python3 flow/check_pins.py $(PLACED_DEF) $(REDUCED_FLOORPLAN_DEF)

reduced-pins-bad: $(REDUCED_FLOORPLAN_DEF) $(PLACED_DEF)
	mkdir -p $(REDUCED_WORK)/bad
	python3 flow/break_pins.py $(REDUCED_FLOORPLAN_DEF) $(REDUCED_WORK)/bad/west.def --move pix_valid
	! python3 flow/check_pins.py $(PLACED_DEF) $(REDUCED_WORK)/bad/west.def
	python3 flow/break_pins.py $(REDUCED_FLOORPLAN_DEF) $(REDUCED_WORK)/bad/north.def --move 'cfg_in_data[0]'
	! python3 flow/check_pins.py $(PLACED_DEF) $(REDUCED_WORK)/bad/north.def
	python3 flow/break_pins.py $(REDUCED_FLOORPLAN_DEF) $(REDUCED_WORK)/bad/south.def --move clk
	! python3 flow/check_pins.py $(PLACED_DEF) $(REDUCED_WORK)/bad/south.def
	python3 flow/break_pins.py $(REDUCED_FLOORPLAN_DEF) $(REDUCED_WORK)/bad/east.def --swap stub_valid 'stub_data[0]'
	! python3 flow/check_pins.py $(PLACED_DEF) $(REDUCED_WORK)/bad/east.def

# The ports and every pin's layer, shape and place of release 1.3, from the
# committed table; CI checks the floorplan, where the pins are fixed.
PINS_RELEASE_REDUCED := flow/pins/release_1_3_reduced.csv

reduced-pins-release: $(REDUCED_FINAL_DEF)
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_REDUCED) $(REDUCED_FINAL_DEF)

reduced-pins-release-floorplan: $(REDUCED_FLOORPLAN_DEF)
	$(PINS_TABLE_CHECK) $(PINS_RELEASE_REDUCED) $(REDUCED_FLOORPLAN_DEF)

# ----------------------------------------------------------------------------
# Floorplan, utilization and clocks
# ----------------------------------------------------------------------------

reduced-check-floorplan: $(REDUCED_PLACED_DEF)
	$(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(CURDIR)/$(REDUCED_FLOORPLAN_DEF)
	$(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_DEF=$(CURDIR)/$(REDUCED_PLACED_DEF)

reduced-check-final: $(REDUCED_FINAL_DEF)
	$(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) run \
	  RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final CHECK_DEF=$(CURDIR)/$(REDUCED_FINAL_DEF)

# Figures at each stage; the limit binds the final layout.
REDUCED_STAGES := floorplan:2_floorplan.odb place:3_place.odb cts:4_cts.odb route:5_route.odb

reduced-utilization: $(REDUCED_FINAL_DEF)
	for stage in $(REDUCED_STAGES); do \
	  $(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) run \
	    RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_$${stage%%:*} \
	    UTILIZATION_LAYOUT=$(CURDIR)/$(REDUCED_RESULTS)/$${stage#*:} UTILIZATION_STAGE=report || exit 1; \
	done
	$(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) run \
	  RUN_SCRIPT=$(CURDIR)/flow/utilization.tcl RUN_LOG_NAME_STEM=utilization_final \
	  UTILIZATION_LAYOUT=$(CURDIR)/$(REDUCED_RESULTS)/6_final.odb UTILIZATION_STAGE=final

REDUCED_SPEF_DIR ?= build/signoff/portofino_reduced/parasitics

reduced-clock-check: $(REDUCED_FINAL_DEF)
	status=0; \
	for corner in slow typ fast; do \
	  spef=; \
	  if [ -n "$(REDUCED_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CURDIR)/$(REDUCED_SPEF_DIR)/$${corner}_*.spef) || exit 2; \
	  fi; \
	  for mode in func shift; do \
	    $(REDUCED_FLOW) $(call REDUCED_KEEP,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) run \
	      RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$${corner}_$$mode \
	      CLOCK_LAYOUT=$(CURDIR)/$(REDUCED_RESULTS)/6_final.odb CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_SPEF=$$spef || status=1; \
	  done; \
	done; \
	exit $$status

reduced-power-sources: $(REDUCED_FINAL_DEF)
	python3 flow/power_sources.py $(REDUCED_FINAL_DEF) --check $(REDUCED_SIGNOFF) \
	  || { echo "Rewrite the table with: python3 flow/power_sources.py $(REDUCED_FINAL_DEF)"; false; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Scan shift follows the base chains, which the reduced layout keeps.
REDUCED_CHECKS := SCAN_WORK=$(REDUCED_WORK) SCAN_RESULTS=$(REDUCED_RESULTS) SCAN_LAYOUT=6_final.odb \
                  SCAN_NETLIST=$(REDUCED_NETLIST) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
                  RESET_NETLIST=$(REDUCED_NETLIST) RESET_WORK=$(REDUCED_WORK)/reset

reduced-signoff: $(REDUCED_FINAL_DEF) $(REDUCED_NETLIST)
	status=0; \
	$(MAKE) reduced-power-sources || status=1; \
	$(SIGNOFF) run $(REDUCED_SIGNOFF) -j $(SIGNOFF_JOBS) $(REDUCED_SIGNOFF_ARGS) || status=1; \
	$(MAKE) reduced-pins || status=1; \
	$(MAKE) reduced-pins-release || status=1; \
	$(MAKE) scan-check $(REDUCED_CHECKS) || status=1; \
	$(MAKE) reset-check $(REDUCED_CHECKS) || status=1; \
	$(MAKE) status-check STATUS_NETLIST=$(REDUCED_NETLIST) STATUS_WORK=build/status/reduced || status=1; \
	$(MAKE) reduced-utilization || status=1; \
	$(MAKE) reduced-clock-check || status=1; \
	$(MAKE) reduced-check-final || status=1; \
	python3 flow/flow_timing.py $(REDUCED_WORK)/reports/ihp-sg13g2/portofino/reduced/6_final_corners.rpt \
	  build/signoff/portofino_reduced/report.json || status=1; \
	exit $$status

# The part that CI runs: the reduced floorplan from the base scan netlist
reduced-ci: reduced-pins-floorplan reduced-pins-bad reduced-pins-release-floorplan

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

reduced-picture: $(REDUCED_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen $(REDUCED_FLOW) run OPENROAD_EXE=$$(command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/placed_image.tcl RUN_LOG_NAME_STEM=routed_image \
	  IMAGE_DEF=$(CURDIR)/$(REDUCED_FINAL_DEF) IMAGE_FILE=$(CURDIR)/$(REDUCED_WORK)/routed.png
	convert $(REDUCED_WORK)/routed.png -resize 800x -colors 64 $(REDUCED_WORK)/routed_small.png

# Cell density of the junctions, base against reduced, placed and final
junction-density: $(FINAL_DEF) $(REDUCED_FINAL_DEF)
	for layout in $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/6_final.odb \
	              $(REDUCED_RESULTS)/3_place.odb $(REDUCED_RESULTS)/6_final.odb; do \
	  $(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/junction_density.tcl RUN_LOG_NAME_STEM=junction_density \
	    DENSITY_LAYOUT=$(CURDIR)/$$layout || exit 1; \
	done
