# ============================================================================
# post_global_route.tcl  Area recovery, then the SRAM hold repair
# ============================================================================

# Repair leaves cells sized up and buffers in place on paths that end with
# slack to spare. Where RECOVERY_PERCENT is set, cells off the critical
# paths are sized down and buffers taken out while setup keeps
# RECOVERY_SETUP_MARGIN on the global routes. The frozen netlist of the
# reduced revision keeps its logic (SKIP_PIN_SWAP).
if {$::env(RECOVERY_PERCENT) > 0} {
  set recovery_args [list -recover_power $::env(RECOVERY_PERCENT) \
                       -setup_margin $::env(RECOVERY_SETUP_MARGIN) -match_cell_footprint -verbose]
  if {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)} {
    lappend recovery_args -skip_pin_swap
  }

  global_route -start_incremental
  repair_timing {*}$recovery_args
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

source [file join [file dirname [info script]] sram_hold_repair.tcl]
