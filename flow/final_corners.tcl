# ============================================================================
# final_corners.tcl  Final timing with one SPEF per corner
# ============================================================================

# Sourced after the stock final report (POST_FINAL_REPORT_TCL), which reads
# its one extracted SPEF for every corner. As the sign-off does, the final
# DEF is extracted once more with OpenROAD's OpenRCX and the platform's
# rules (rcx_extract.tcl, 6_final_rcx.spef), each corner gets its own copy
# of that extraction, with capacitance scaled by RC_CAP_SCALE_<corner>
# (flow/scale_spef.py), and the worst setup and hold slack of each corner
# are reported again from it: FLW 943 lines and
# reports/.../6_final_corners.rpt. The layout tool's own engines read 0.8%
# to 2.6% more capacitance than the sign-off's on the base layout of
# release 1.3 (median net 3% to 6.5%), and its final setup 60 ps worse on a
# path of 30 weak stages (runs/release_1_3.rst, Section 3).

set spef $::env(RESULTS_DIR)/6_final_rcx.spef
set log  $::env(LOG_DIR)/6_final_rcx.log
file delete $spef
set ::env(RCX_DEF)  $::env(RESULTS_DIR)/6_final.def
set ::env(RCX_SPEF) $spef
if {[catch {exec openroad -no_splash -no_init -threads 1 -exit \
              $::env(FLOW_PROJECT_DIR)/flow/rcx_extract.tcl >& $log} error] || ![file exists $spef]} {
  utl::error FLW 942 "No OpenRCX extraction $spef for the corner copies ($log): $error"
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

# The flow's SDC leaves scan_en and test_mode free, so that shift paths are
# repaired too, and so times paths from them that neither of the sign-off's
# modes has, since each holds both by case analysis: in the reduced layout
# of release 1.3 the worst setup was test_mode to the framer's clears
# (recovery, +0.476 ns) where the sign-off's worst was +0.730 ns. The mode
# func is the flow's SDC with both held at 0, and its figures are the ones
# to set beside the sign-off's setup; hold in the flow's SDC covers the
# shift paths as well.
set test_ports [get_ports {scan_en test_mode}]
if {[llength $test_ports] != 2} {
  utl::error FLW 946 "Final timing: ports scan_en and test_mode not found."
}
set_case_analysis 0 $test_ports
foreach corner $::env(CORNERS) {
  set line [format "mode func, corner %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
              [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  utl::info FLW 947 "Final timing, $line"
  puts $report $line
}
unset_case_analysis $test_ports
close $report
