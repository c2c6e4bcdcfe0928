# ===========================================================================
# unit_synth.tcl  gatesyn synthesis of one unit alone, for the area record
# ===========================================================================
# Same libraries, cell list and register policy as synth.tcl, with the unit
# as top and its clocks only (clk 7.5 ns, bx_clk 24.95 ns, the func mode).

lassign $argv out_dir top lanes threads
set rtl_files [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

read_liberty \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
if {$lanes ne "-"} {
  set params [list -parameter LANES=$lanes]
}
read_rtl -top $top {*}$params -ignore_assertions {*}$rtl_files

# Unit clocks, written beside the results
set sdc [open $out_dir/unit.sdc w]
foreach {port period} {clk 7.5 bx_clk 24.95} {
  if {[llength [get_ports -quiet $port]]} {
    puts $sdc "create_clock -name $port -period $period \[get_ports $port\]"
  }
}
close $sdc
read_sdc $out_dir/unit.sdc

synthesize

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt

set cells 0; set buffers 0; set registers 0; set gates 0
set area 0.0; set reg_area 0.0; set buf_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set a [get_property $cell area]
  if {[get_property $cell is_macro]} { continue }
  incr cells
  set area [expr {$area + $a}]
  if {[get_property $cell is_buffer]} {
    incr buffers; set buf_area [expr {$buf_area + $a}]
  } elseif {[string match sg13g2_dfrbp* $master]} {
    incr registers; set reg_area [expr {$reg_area + $a}]
  } elseif {[string match sg13g2_slgcp* $master]} {
    incr gates
  }
}
set f [open $out_dir/summary.txt w]
puts $f [format "%-12s %-8s %-8s %-10s %-10s %-12s %-12s %-10s" unit cells buffers registers clockgates area_um2 reg_area_um2 buf_area_um2]
puts $f [format "%-12s %-8d %-8d %-10d %-10d %-12.1f %-12.1f %-10.1f" $top $cells $buffers $registers $gates $area $reg_area $buf_area]
close $f
