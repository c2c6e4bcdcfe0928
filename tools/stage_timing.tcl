# ============================================================================
# stage_timing.tcl  Worst setup and hold slack of one saved step
# ============================================================================
# laypnr -exit, through the flow's `run` target: STAGE_DB (an .odb of the
# flow), STAGE_CORNER (slow or fast), STAGE_MODE (func or shift). Past the
# clock tree the clocks are propagated (clock_tree_built). Wires are the
# global routes where the database has them, else the placement's estimate.
set corner $::env(STAGE_CORNER)
set mode   $::env(STAGE_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
if {![string match 3_* [file tail $::env(STAGE_DB)]]} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname $::env(SDC_FILE)] portofino_$mode.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set wires placement
} else {
  set wires global_routes
}
puts "stage [file tail $::env(STAGE_DB)] corner $corner mode $mode wires $wires"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
