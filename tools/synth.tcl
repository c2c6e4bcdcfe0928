# ===========================================================================
# synth.tcl  Flat gatesyn synthesis of portofino
# ===========================================================================

lassign $argv out_dir lanes threads sdc_file
set rtl_files [lrange $argv 4 end]

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top     portofino
set netlist $out_dir/$top.v

file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The SRAM comes last, because the first Liberty file sets the units.
read_liberty \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops come with scan insertion, and clock gates only through the wrapper.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity, so that the
# netlist can be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_rtl -top $top -parameter LANES=$lanes -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $netlist
report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt

# ---------------------------------------------------------------------------
# Cell summary
# ---------------------------------------------------------------------------

set counts [dict create cells 0 buffers 0 ties 0 macros 0 registers 0]
set areas  [dict create standard 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + [get_property $cell area]}]
    continue
  }
  dict set areas standard [expr {[dict get $areas standard] + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_dfrbp* $master]} {
    dict incr counts registers
  }
}

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %s" lanes $lanes]
dict for {name value} $counts {
  puts $summary [format "%-22s %d" $name $value]
}
puts $summary [format "%-22s %d" "cells_without_buffers" \
  [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "%-22s %.1f" standard_area_um2 [dict get $areas standard]]
puts $summary [format "%-22s %.1f" macro_area_um2    [dict get $areas macros]]
puts $summary [format "%-22s %.4f" worst_slack_ns    [worst_slack -max]]
close $summary
