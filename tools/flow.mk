# ============================================================================
# flow.mk  Layout tool for the OpenROAD flow scripts
# ============================================================================

# laypnr takes the OpenROAD command line and Tcl, so the stock flow and the
# scripts in flow/ run on it unchanged. Its databases are its own: pass
# layouts to openroad (pictures) as DEF.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Setup repair after the tree (flow/post_cts.tcl) and at global route
# (repair_args.tcl): extra options of laypnr's repair_timing.
export REPAIR_ARGS_CTS     ?=
export REPAIR_ARGS_GRT     ?= -few_cells
TOOLS_FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PRE_GLOBAL_ROUTE_TCL = $(TOOLS_FLOW_DIR)/repair_args.tcl

# Engine of the final extraction (final_extraction.tcl)
export FINAL_EXTRACTION_VERSION = 79f63564
export PRE_FINAL_REPORT_TCL     = $(TOOLS_FLOW_DIR)/final_extraction.tcl
