# ============================================================================
# config.mk  Flow settings of the reduced-outline revision
# ============================================================================

REDUCED_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The base revision's scan-inserted netlist is the start: no synthesis, no
# swap and no stitching here, so the chains keep their order.
export WORK_HOME           ?= $(abspath $(REDUCED_DIR)/../../build/reduced)
export SYNTH_NETLIST_FILES ?= $(abspath $(REDUCED_DIR)/../../build/flow/scan_inserted.v)

include $(REDUCED_DIR)/../config.mk

export FLOW_VARIANT = reduced

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The base die of 2863.20 x 1443.96 um (release 1.3) loses 6% of its width
# at the east edge (171.79 um). The core keeps the base margins and ends on
# the site grid below that line, 5565 sites wide, so the strip is 171.84 um:
# the reduced core edge of flow/floorplan.tcl in the base.
unexport CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN
export DIE_AREA  = 0 0 2691.36 1443.96
export CORE_AREA = 10.08 11.34 2681.28 1432.62

# The floorplan script keeps the banks west of the reduced core edge. That
# edge is now the core's own, so no strip is held back.
export EAST_STRIP_PERCENT = 0
export POST_FLOORPLAN_TCL =

# The frozen netlist has been through the base floorplan's repair already. A
# second repair on wire-load models sized up 2,534 cells (13,000 um2) for
# slack that no placement had shown, so the floorplan only strips the
# netlist's buffers, as placement would (run red-3).
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The netlist is frozen: repair may size, buffer and clone, but must not
# rebuild cones of logic, which pin swapping also turns on.
export SKIP_PIN_SWAP = 1

# The narrower core takes more repair than the base, and the cells of
# release 1.5 came to 1,142,183 um2 against the goal of 1,135,000 um2 (run
# w1). Cells off the critical paths are sized down and buffers taken out
# after global route wherever setup keeps positive slack on the estimate.
export RECOVERY_PERCENT = 100

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The base cells with the spares over the narrower core fill about 52% at
# the start, so repair has about four points left.
export UTILIZATION_MAX = 56
