# ============================================================================
# eco_paths.tcl  Worst paths through the metal-only patch
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set layout $::env(PATHS_LAYOUT)
set corner $::env(PATHS_CORNER)
set mode   $::env(PATHS_MODE)
set spef   $::env(PATHS_SPEF)

switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  typ     { set libraries $::env(TYP_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "ECO paths: corner $corner is not slow, typ or fast"
    exit 2
  }
}
set sdc_file [file join [file dirname $::env(CTS_SDC_FILE)] portofino_$mode.sdc]
foreach file [list $layout $spef $sdc_file] {
  if {![file readable $file]} {
    puts "ECO paths: cannot read $file"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_db $layout

# The constraints refer the port delays to the register clock pin nearest
# the mean arrival, so the parasitics are read first to pick that pin on the
# extracted tree. Port loads set by the constraints reach the nets' reduced
# models only when the parasitics are read again afterwards.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# Parasitics of another layout leave drivers partly annotated
close [file tempfile annotation_file]
report_parasitic_annotation > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
file delete $annotation_file
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  puts "ECO paths: cannot read the parasitic annotation report"
  exit 2
}
if {$partial > 0} {
  puts "ECO paths: $partial drivers partly annotated, [file tail $spef] is not of this layout"
  exit 2
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "Paths at the %s corner in mode %s, on %s and %s" \
  $corner $mode [file tail $layout] [file tail $spef]]

# ----------------------------------------------------------------------------
# Paths through the patch
# ----------------------------------------------------------------------------

set patch_nets [get_nets eco_*]
if {[llength $patch_nets] == 0} {
  puts "ECO paths: no net of the patch (eco_*) in [file tail $layout]"
  exit 2
}
set flop [get_cells {u_config.cfg_out_data\[1\]$_DFFE_PP0P_}]
if {[llength $flop] != 1} {
  puts "ECO paths: no register cfg_out_data\[1\]"
  exit 2
}
set data_pin [get_pins -of_objects $flop -filter "direction == input && name == D"]

set_cmd_units -time ns -capacitance fF
set path_options {-format full_clock_expanded -fields {fanout cap slew} -digits 4}

proc worst {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    puts "ECO paths: no path for $args"
    exit 2
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

set setup_patch [worst -path_delay max -through $patch_nets]
set hold_patch  [worst -path_delay min -through $patch_nets]
set setup_read  [worst -path_delay max -to $data_pin]
set hold_read   [worst -path_delay min -to $data_pin]
puts [format "ECO paths %s %s: through the patch setup %s hold %s ns; into cfg_out_data\[1\] setup %s hold %s ns" \
        $corner $mode $setup_patch $hold_patch $setup_read $hold_read]

puts ""
puts "== setup through the patch"
report_checks -path_delay max -through $patch_nets {*}$path_options
puts ""
puts "== hold through the patch"
report_checks -path_delay min -through $patch_nets {*}$path_options
exit 0
