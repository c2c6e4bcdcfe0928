# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================

VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PROJECT := $(abspath $(VIEWS_SCRIPTS)/..)

VIEWS_WORK    ?= build/flow
VIEWS_RESULTS ?= $(VIEWS_WORK)/results/ihp-sg13g2/portofino/base
VIEWS_DIR     ?= build/views/base
VIEWS_BAD     ?= $(VIEWS_DIR)_bad
VIEWS_CORNERS  = slow typ fast

VIEWS_ODB      = $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      = $(VIEWS_RESULTS)/6_final.gds
VIEWS_SPEF     = $(VIEWS_DIR)/portofino.spef
VIEWS_SDC_DIR  = $(VIEWS_PROJECT)/constraints
VIEWS_FILES    = $(addprefix $(VIEWS_DIR)/portofino,.gds .lef .v .spef _slow.spef _fast.spef .sdc _shift.sdc) \
                 $(VIEWS_CORNERS:%=$(VIEWS_DIR)/portofino_%.lib)

VIEWS_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(VIEWS_SCRIPTS)/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)) \
                 NUM_CORES=$(NUM_CORES)
VIEWS_CHECK    = python3 $(VIEWS_SCRIPTS)/views_check.py --design portofino

.PHONY: views views-check views-check-bad views-set views-check-set views-check-bad-set view-tables view-tables-bad

# ----------------------------------------------------------------------------
# Both revisions
# ----------------------------------------------------------------------------

VIEWS_REDUCED = VIEWS_WORK=build/reduced VIEWS_RESULTS=build/reduced/results/ihp-sg13g2/portofino/reduced \
                VIEWS_DIR=build/views/reduced

views: $(FINAL_DEF) $(REDUCED_FINAL_DEF)
	$(MAKE) views-set
	$(MAKE) views-set $(VIEWS_REDUCED)

views-check: views
	$(MAKE) views-check-set
	$(MAKE) views-check-set $(VIEWS_REDUCED)

views-check-bad: views
	$(MAKE) views-check-bad-set
	$(MAKE) views-check-bad-set $(VIEWS_REDUCED)

views-set: $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/portofino.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(VIEWS_DIR)/portofino.lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_abstract.tcl
	mkdir -p $(@D)
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  VIEWS_ODB=$(abspath $<) VIEWS_LEF=$(abspath $@).part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

# Fill, decap and antenna cells are left out. So are the supply
# connections, because the kit's cell and SRAM models have no supply pins.
$(VIEWS_DIR)/portofino.v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_netlist.tcl
	mkdir -p $(@D)
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist \
	  NETLIST_ODB=$(abspath $<) NETLIST_OUT=$(abspath $@).part
	mv $@.part $@

# The nominal parasitics are the final report's OpenRCX extraction of the
# final DEF (final_corners.tcl, rcx_extract.tcl): the sign-off's engine and
# rules, so that the views read the wire values that the block was signed
# off with.
$(VIEWS_SPEF): $(VIEWS_ODB)
	mkdir -p $(@D)
	test -s $(VIEWS_RESULTS)/6_final_rcx.spef
	cp $(VIEWS_RESULTS)/6_final_rcx.spef $@.part
	mv $@.part $@

# The extraction rules are nominal only. The slow and fast copies scale every
# capacitance by 1.12 and 0.88, as the sign-off does for its corners.
VIEWS_CAP_slow = 1.12
VIEWS_CAP_fast = 0.88

$(VIEWS_DIR)/portofino_slow.spef $(VIEWS_DIR)/portofino_fast.spef: \
                              $(VIEWS_DIR)/portofino_%.spef: $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/scale_spef.py
	python3 $(VIEWS_SCRIPTS)/scale_spef.py $< $@.part $(VIEWS_CAP_$*)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# One session a corner, each with its own corner's parasitics
VIEWS_SPEF_slow = $(VIEWS_DIR)/portofino_slow.spef
VIEWS_SPEF_typ  = $(VIEWS_SPEF)
VIEWS_SPEF_fast = $(VIEWS_DIR)/portofino_fast.spef

$(VIEWS_DIR)/portofino_slow.lib: $(VIEWS_SPEF_slow)
$(VIEWS_DIR)/portofino_fast.lib: $(VIEWS_SPEF_fast)

$(VIEWS_DIR)/portofino_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/views_timing.tcl \
                              $(VIEWS_SDC_DIR)/portofino_views.sdc $(VIEWS_SDC_DIR)/portofino.sdc
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/views_timing.tcl RUN_LOG_NAME_STEM=views_timing_$* \
	  VIEWS_CORNER=$* VIEWS_ODB=$(abspath $<) VIEWS_SPEF=$(abspath $(VIEWS_SPEF_$*)) \
	  VIEWS_SDC=$(VIEWS_SDC_DIR)/portofino_views.sdc VIEWS_LIB=$(abspath $@).part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/portofino.sdc:       VIEWS_MODE = func
$(VIEWS_DIR)/portofino_shift.sdc: VIEWS_MODE = shift

$(VIEWS_DIR)/portofino.sdc $(VIEWS_DIR)/portofino_shift.sdc: \
                              $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SCRIPTS)/views_sdc.tcl \
                              $(VIEWS_SDC_DIR)/portofino_func.sdc $(VIEWS_SDC_DIR)/portofino_shift.sdc \
                              $(VIEWS_SDC_DIR)/portofino.sdc
	$(VIEWS_FLOW) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$(VIEWS_MODE) \
	  VIEWS_ODB=$(abspath $<) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	  VIEWS_SDC=$(VIEWS_SDC_DIR)/portofino_$(VIEWS_MODE).sdc VIEWS_SDC_OUT=$(abspath $@).part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

views-check-set: $(VIEWS_FILES)
	$(VIEWS_CHECK) $(VIEWS_DIR)

# The check must refuse an abstract that lacks one port, a fast model that
# was written at the slow corner, and nominal parasitics given as the slow ones.
views-check-bad-set: $(VIEWS_FILES)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/pin $(VIEWS_BAD)/corner $(VIEWS_BAD)/parasitics
	for view in $(notdir $(VIEWS_FILES)); do \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/pin/$$view; \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/corner/$$view; \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEWS_BAD)/parasitics/$$view; \
	done
	ln -sf $(abspath $(VIEWS_SPEF)) $(VIEWS_BAD)/parasitics/portofino_slow.spef
	! $(VIEWS_CHECK) $(VIEWS_BAD)/parasitics
	rm $(VIEWS_BAD)/pin/portofino.lef
	sed '/^  PIN stub_valid$$/,/^  END stub_valid$$/d' $(VIEWS_DIR)/portofino.lef > $(VIEWS_BAD)/pin/portofino.lef
	! $(VIEWS_CHECK) $(VIEWS_BAD)/pin
	ln -sf $(abspath $(VIEWS_DIR))/portofino_slow.lib $(VIEWS_BAD)/corner/portofino_fast.lib
	! $(VIEWS_CHECK) $(VIEWS_BAD)/corner

# ----------------------------------------------------------------------------
# Tables of doc/integration.rst Sections 4.3, 6.2 and 7
# ----------------------------------------------------------------------------

# From the views and the sign-off reports of both revisions (make signoff
# first); the tables go to build/views/tables_{base,reduced}.rst.
VIEW_TABLES = python3 $(VIEWS_SCRIPTS)/view_tables.py

view-tables:
	$(VIEW_TABLES) --views build/views/base --signoff build/signoff/portofino \
	  --label "base revision" > build/views/tables_base.rst.part
	mv build/views/tables_base.rst.part build/views/tables_base.rst
	$(VIEW_TABLES) --views build/views/reduced --signoff build/signoff/portofino_reduced \
	  --label "reduced revision" > build/views/tables_reduced.rst.part
	mv build/views/tables_reduced.rst.part build/views/tables_reduced.rst

# The script must stop on a timing model without its clock tree arcs
view-tables-bad:
	rm -rf build/views/tables_bad
	mkdir -p build/views/tables_bad
	for view in $(notdir $(VIEWS_FILES)); do \
	  ln -s $(abspath build/views/base)/$$view build/views/tables_bad/$$view; \
	done
	rm build/views/tables_bad/portofino_fast.lib
	grep -v 'clock_tree_path' build/views/base/portofino_fast.lib > build/views/tables_bad/portofino_fast.lib
	! $(VIEW_TABLES) --views build/views/tables_bad --signoff build/signoff/portofino --label bad > /dev/null
