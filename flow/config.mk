# ============================================================================
# config.mk  Flow settings of the portofino block
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = portofino
export DESIGN_NICKNAME = portofino
export PLATFORM        = ihp-sg13g2
export WORK_HOME      ?= $(PROJECT_DIR)/build/flow

-include $(PROJECT_DIR)/tools/flow.mk

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

# The flow's SDC leaves the scan controls free, so that shift paths are
# repaired too. Placed timing is reported in the functional mode.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/portofino.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/portofino.sdc
export FUNC_SDC_FILE        = $(PROJECT_DIR)/constraints/portofino_func.sdc

PDK_ROOT          ?= /opt/pdk
export SRAM_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      += $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS       += $(SRAM_DIR)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

export CORNERS = slow fast

# Wire values and the final report follow the sign-off's corners: one
# nominal extraction model, capacitance scaled to each corner, resistance
# unchanged (layer_rc.tcl for the estimates, final_corners.tcl for the
# final extraction).
export FLOW_PROJECT_DIR      = $(PROJECT_DIR)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export RC_CAP_SCALE_slow     = 1.12
export RC_CAP_SCALE_fast     = 0.88
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_corners.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The flow's own outline from these counts plain flops. After the scan
# swap, outline.tcl draws it again from the area that is placed, with the
# planned spare cells (spare_plan.tcl): cells, spares and macros at 49% of
# the core, 2:1 east-west. CORE_OUTLINE keeps the core of release 1.3
# (2843.04 x 1421.28 um, die 2863.20 x 1443.96 um; doc/plan.rst, Section
# 7.1), so the die and the pins stay.
export CORE_UTILIZATION   = 49
export CORE_ASPECT_RATIO  = 0.5
export CORE_MARGIN        = 10
export CORE_OUTLINE       = 2843.04 1421.28
export EAST_STRIP_PERCENT = 6
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

export MAKE_TRACKS       = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO      = 40 10
export BANK_REGISTER_BAND    = 60
export PIN_LAYER_EAST_WEST   = Metal3
export PIN_LAYER_NORTH_SOUTH = Metal4

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# The floorplan's repair_tie_fanout gives each bank's 254 constant pins a
# tie cell of their own, and placement's repair merged none of them (2,540
# cells, 18,000 um2 in release-1). macro_ties.tcl shares them out before
# the first placement, one tie per 8 neighbouring pins (Liberty's
# default_max_fanout), placed outside the halo and kept. The place stage
# drops MACRO_PLACE_HALO, so its pin-edge part is passed on here.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/macro_ties.tcl
export MACRO_TIE_FANOUT             = 8
export MACRO_TIE_SPAN               = 40
export MACRO_TIE_EDGE_HALO          = $(word 2,$(MACRO_PLACE_HALO))

# Chains are stitched by location once the cells have a first placement
export SCAN_CHAINS                   = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare cells for metal-only changes, after the full global placement, so
# that the scan-inserted netlist (the reduced revision's start) has none and
# each revision lays out the same plan over its own core (runs/spares.rst).
# A cluster of nine cells and three ties on a grid of tiles at most 220 um
# wide and high, a second one in the eight tiles that hold the most framer,
# writer and window cells, and one at each cell that is still farther than
# SPARE_REACH from every cluster (the port buffers at the die edge).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH           = 220
export SPARE_CELLS           = sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
                               sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 \
                               sg13g2_sdfrbpq_1
export SPARE_TIE             = sg13g2_tielo
export SPARE_TIE_FANOUT      = 8
export SPARE_MACRO_HALO      = $(MACRO_PLACE_HALO)
export SPARE_DENSE_MODULES   = u_framer u_writer u_window
export SPARE_DENSE_EXTRA     = 8
export SPARE_REACH           = 150

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# clock_tree.tcl builds the core clock's trunk and spines and sets CTS_ARGS
# for the leaf trees below its taps. Repair waits for the SDC to be read
# again on the built tree, in post_cts.tcl.
export CTS_TRUNK_CLOCK   = clk
export CTS_BUNCH_CLOCK   = bx_clk
export CTS_TRUNK_BUFFER  = sg13g2_buf_16
export CTS_TRUNK_PITCH   = 400
export CTS_SPINE_LEVELS  = 3
export CTS_CLUSTER_SIZE  = 8
export CTS_LEAF_SKEW     = 0.1
export CTS_GATE_ADVANCE  = 3
export CTS_SPARSE_MOVE_LIMIT = 400
export PRE_CTS_TCL       = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL      = $(FLOW_DIR)/post_cts.tcl
export CTS_SDC_FILE      = $(SDC_FILE)

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# With the corners' wire values of layer_rc.tcl, the estimates after the
# tree and at global route read setup 0.3 to 0.6 ns worse than the extracted
# layout. A margin of -0.3 ns ends setup repair on ends that the estimate
# misses by less: with 0 the repair at global route sized 3,753 cells and
# added 1,284 buffers for 8 such ends (runs/spares.rst).
export SETUP_SLACK_MARGIN = -0.3

# Hold into the SRAM inputs loses more than other ends from estimate to
# extraction: the hold repairs after the tree and after global route give
# those ends 0.06 ns more (sram_hold.tcl, sram_hold_repair.tcl).
export SRAM_HOLD_UNCERTAINTY = 0.11
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Area recovery after global route, off in the base revision
export RECOVERY_PERCENT      = 0
export RECOVERY_SETUP_MARGIN = 0.0
