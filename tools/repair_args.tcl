# ============================================================================
# repair_args.tcl  laypnr: options of the setup repair at global route
# ============================================================================
# PRE_GLOBAL_ROUTE_TCL. The stock global-route step calls
# repair_timing_helper without arguments; here that procedure is wrapped so
# that it adds REPAIR_ARGS_GRT (tools/flow.mk). laypnr's repair before
# detailed routing otherwise sizes all cells together for slack and area,
# also where every end meets its margin; -few_cells limits it to the cells of
# failing paths.
if {[info exists ::env(REPAIR_ARGS_GRT)] && $::env(REPAIR_ARGS_GRT) ne ""
    && [info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock {*}$::env(REPAIR_ARGS_GRT) {*}$args
  }
}
