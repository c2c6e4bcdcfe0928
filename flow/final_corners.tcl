# ============================================================================
# final_corners.tcl  Final timing with one SPEF per corner
# ============================================================================

# Sourced after the stock final report (POST_FINAL_REPORT_TCL), which reads
# its one extracted SPEF for every corner. As the sign-off does, each corner
# here gets its own copy of that extraction, with capacitance scaled by
# RC_CAP_SCALE_<corner> (flow/scale_spef.py), and the worst setup and hold
# slack of each corner are reported again from it: FLW 943 lines and
# reports/.../6_final_corners.rpt.

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 942 "No extracted SPEF $spef for the corner copies."
}
foreach corner $::env(CORNERS) {
  set copy $::env(RESULTS_DIR)/6_final_$corner.spef
  exec python3 $::env(FLOW_PROJECT_DIR)/flow/scale_spef.py $spef $copy $::env(RC_CAP_SCALE_$corner)
  read_spef -corner $corner $copy
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  set line [format "corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  utl::info FLW 943 "Final timing, $line"
  puts $report $line
}
close $report
