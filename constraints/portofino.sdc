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

# rst_n and bx_rst_n are asynchronous. In operation they reach only the reset
# synchronizers and the two bunch reset request synchronizers, and under
# test_mode the bypass takes them to every clear. Each path is bounded to
# 7.5 ns without clock latency and its removal check is dropped, except the
# paths to the bunch reset synchronizer in operation.
set_input_delay -clock clk    0.0 [get_ports rst_n]
set_input_delay -clock bx_clk 0.0 [get_ports bx_rst_n]

# Core reset, bounded on every path
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]

# Core reset, no removal check
set_false_path -hold -from [get_ports rst_n]

# Crossings are numbered from the first bx_clk edge that releases the bunch
# reset synchronizer, and the pin may be released 3 ns before or after an
# edge. In operation the two clears of that synchronizer are therefore
# timed against bx_clk with its latency: a release 3 ns before an edge must
# meet recovery at that edge, and one 3 ns after it must meet removal.
set release_margin 3.0

if {$sdc_mode eq "shift"} {
  # Bunch reset in shift, bounded on every path
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports bx_rst_n]

  # Bunch reset in shift, no removal check
  set_false_path -hold -from [get_ports bx_rst_n]
} elseif {$sdc_mode eq "func"} {
  set release_clears [get_pins {u_bunch.u_bx_rst.meta*/RESET_B u_bunch.u_bx_rst.held*/RESET_B}]
  set request_ends   [get_pins {u_bunch.u_run_sync.meta*/D u_control.u_flush_sync.meta*/D}]

  # Release window, recovery side
  set_max_delay $release_margin -from [get_ports bx_rst_n] -to $release_clears

  # Release window, removal side
  set_min_delay [expr {-$release_margin}] -from [get_ports bx_rst_n] -to $release_clears

  # Reset request synchronizers, bounded as crossings
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports bx_rst_n] -to $request_ends

  # Reset request synchronizers, no hold check
  set_false_path -hold -from [get_ports bx_rst_n] -to $request_ends
} else {
  # The flow also times the test bypass to every clear, and synthesis does
  # not know the synchronizer's flops yet. Both keep the bound on every end,
  # and the layout sees the recovery side of the window once they exist.
  set release_clears [get_pins -quiet {u_bunch.u_bx_rst.meta*/RESET_B u_bunch.u_bx_rst.held*/RESET_B}]

  # Bunch reset in the flow, bounded on every path
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports bx_rst_n]

  # Bunch reset in the flow, no removal check
  set_false_path -hold -from [get_ports bx_rst_n]

  if {[llength $release_clears] > 0} {
    # Release window in the flow, recovery side
    set_max_delay $release_margin -from [get_ports bx_rst_n] -to $release_clears
  }
}

unset sdc_mode sdc_input_drive
