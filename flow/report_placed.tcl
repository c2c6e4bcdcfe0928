# ============================================================================
# report_placed.tcl  Placed timing at the slow corner with OCV
# ============================================================================

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db  $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FUNC_SDC_FILE)
source   $::env(PLATFORM_DIR)/setRC.tcl

set_timing_derate -early 0.95
set_timing_derate -late  1.05
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

puts [format "die            %8.2f x %7.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "core           %8.2f x %7.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "cells          %8.0f um2" $cell_area]
puts [format "macros         %8.0f um2" $macro_area]
puts [format "utilization    %8.2f %%" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 3
