# ============================================================================
# sram_hold_repair.tcl  Hold at the SRAM inputs after global-route repair
# ============================================================================

# Sourced after global routing and its repair (POST_GLOBAL_ROUTE_TCL). The
# SRAM clock pins get the larger hold uncertainty of sram_hold.tcl, hold
# alone is repaired again, so that only ends into the SRAMs gain padding, and
# the new cells are legalized and their nets routed. Given to the whole
# repair at global route, the same uncertainty cost 15,800 um2 of setup
# buffers and sizing (runs/spares.rst).

source [file join [file dirname [info script]] sram_hold.tcl]
::sram_hold_margin 1
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
::sram_hold_margin 0
