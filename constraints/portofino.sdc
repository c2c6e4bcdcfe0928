# ===========================================================================
# portofino.sdc  Portofino-SF constraints, scan controls left free
# ===========================================================================

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {![info exists sdc_input_drive]} {
  set sdc_input_drive 1
}

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set core_setup  1.2
} else {
  set core_period 7.5
  set core_setup  0.225
}

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup [get_clocks clk]
set_clock_uncertainty -hold  0.05        [get_clocks clk]

# ---------------------------------------------------------------------------
# Bunch clock
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set bunch_period 40.0
  set bunch_setup  1.2
} else {
  set bunch_period 24.95
  set bunch_setup  0.749
}

create_clock -name bx_clk -period $bunch_period [get_ports bx_clk]
set_clock_uncertainty -setup $bunch_setup [get_clocks bx_clk]
set_clock_uncertainty -hold  0.05         [get_clocks bx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Operation holds scan idle, so the scan inputs, the clock gates' test
# enables and the reset bypass carry no path.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Shift holds every scan flop on its scan input and every clock gate open,
# and passes the reset pins straight to the clears.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

# The timing views leave the input drive out, because their model would add
# it to every arc, the clock's included.
if {$sdc_input_drive} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Cluster inputs (bx_clk)
# ---------------------------------------------------------------------------

set bunch_outside [at_mean_arrival bx_clk]

if {$sdc_mode eq "shift"} {
  set cluster_input 10.0
} else {
  set cluster_input 11.0
}

set cluster_ports [get_ports {pix_data* pix_valid str_data* str_valid}]
set_input_delay {*}$bunch_outside -max $cluster_input $cluster_ports
set_input_delay {*}$bunch_outside -min 0.0            $cluster_ports

# ---------------------------------------------------------------------------
# Configuration link (clk)
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
  set config_delay 10.0
} else {
  set config_delay 3.0
}

set config_inputs  [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay  {*}$core_outside -max $config_delay $config_inputs
set_input_delay  {*}$core_outside -min 0.0           $config_inputs
set_output_delay {*}$core_outside -max $config_delay $config_outputs
set_output_delay {*}$core_outside -min 0.0           $config_outputs

# ---------------------------------------------------------------------------
# Stub port (clk)
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set stub_delay 10.0
} else {
  set stub_delay 3.4
}

set stub_inputs  [get_ports stub_ready]
set stub_outputs [get_ports {stub_data* stub_valid}]
set_input_delay  {*}$core_outside -max $stub_delay $stub_inputs
set_input_delay  {*}$core_outside -min 0.0         $stub_inputs
set_output_delay {*}$core_outside -max $stub_delay $stub_outputs
set_output_delay {*}$core_outside -min 0.0         $stub_outputs

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# Chain n runs from scan_in[n] to scan_out[n] and never mixes domains.
# Chains 0 and 1 take the bunch-domain flops, which are a quarter of all.
set bunch_chains {0 1}
set core_chains  {2 3 4 5 6 7}

if {$sdc_mode eq "shift"} {
  set core_test_delay  10.0
  set bunch_test_delay 10.0
} else {
  set core_test_delay  [expr {0.25 * $core_period}]
  set bunch_test_delay [expr {0.25 * $bunch_period}]
}

set core_test_inputs   [get_ports {scan_en test_mode}]
set core_test_outputs  {}
set bunch_test_inputs  {}
set bunch_test_outputs {}
foreach chain $core_chains {
  lappend core_test_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
foreach chain $bunch_chains {
  lappend bunch_test_inputs  [get_ports "scan_in\[$chain\]"]
  lappend bunch_test_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside  -max $core_test_delay  $core_test_inputs
set_input_delay  {*}$core_outside  -min 0.0               $core_test_inputs
set_output_delay {*}$core_outside  -max $core_test_delay  $core_test_outputs
set_output_delay {*}$core_outside  -min 0.0               $core_test_outputs
set_input_delay  {*}$bunch_outside -max $bunch_test_delay $bunch_test_inputs
set_input_delay  {*}$bunch_outside -min 0.0               $bunch_test_inputs
set_output_delay {*}$bunch_outside -max $bunch_test_delay $bunch_test_outputs
set_output_delay {*}$bunch_outside -min 0.0               $bunch_test_outputs

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# clk and bx_clk are asynchronous. Every path between them ends at a
# synchronizer or is qualified by one (Gray pointers, FIFO words, the
# core_open and bx_closed levels), so it is bounded to 7.5 ns without clock
# latency and its hold check is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk]    -to [get_clocks bx_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks bx_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]    -to [get_clocks bx_clk]
set_false_path -hold -from [get_clocks bx_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# A zero delay on the clock of each reset's own domain lets the timer count
# the first stage of the bunch reset request synchronizer as constrained.
set_input_delay -clock clk    0.0 [get_ports rst_n]
set_input_delay -clock bx_clk 0.0 [get_ports bx_rst_n]

# rst_n and bx_rst_n are asynchronous. In operation they reach only the reset
# synchronizers and the two bunch reset request synchronizers, and under test_mode
# the bypass takes them to every clear. Each path is bounded to 7.5 ns
# without clock latency and its removal check is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n bx_rst_n}]
set_false_path -hold -from [get_ports {rst_n bx_rst_n}]

unset sdc_mode sdc_input_drive
