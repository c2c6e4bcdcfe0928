# ============================================================================
# path_report.tcl  Worst paths of the routed layout at one corner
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
    puts "Path report: corner $corner is not slow, typ or fast"
    exit 2
  }
}
set sdc_file [file join [file dirname $::env(CTS_SDC_FILE)] portofino_$mode.sdc]
foreach file [list $layout $spef $sdc_file] {
  if {![file readable $file]} {
    puts "Path report: cannot read $file"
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
  puts "Path report: cannot read the parasitic annotation report"
  exit 2
}
if {$partial > 0} {
  puts "Path report: $partial drivers partly annotated, [file tail $spef] is not of this layout"
  exit 2
}

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "Paths at the %s corner in mode %s, on %s and %s" \
  $corner $mode [file tail $layout] [file tail $spef]]

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

proc cells_named {pattern} {
  set found {}
  foreach cell [get_cells *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    puts "Path report: no cell matches $pattern"
    exit 2
  }
  return $found
}

proc pins_named {cells pattern} {
  set found {}
  foreach pin [get_pins -of_objects $cells] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    puts "Path report: no pin matches $pattern"
    exit 2
  }
  return $found
}

set srams           [cells_named *.u_sram]
set read_data       [pins_named $srams */B_DOUT*]
set read_registers  [cells_named g_bank*.u_bank.rd_data*]
set lane_candidates [cells_named u_xbar.cand_entry*]

set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {![string match *_CLK [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}

# Westmost banks by the macro origin
set west_x {}
foreach sram $srams {
  set x [lindex [[sta::sta_to_db_inst $sram] getLocation] 0]
  dict set west_x [get_full_name $sram] $x
}
set least [tcl::mathfunc::min {*}[dict values $west_x]]
set west_banks {}
dict for {name x} $west_x {
  if {$x == $least} {
    lappend west_banks [string range $name 0 end-[string length .u_sram]]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF
set path_options {-format full_clock_expanded -fields {fanout cap slew} -digits 4}

proc section {title} {
  puts ""
  puts "== $title"
}

proc paths {title args} {
  section $title
  if {[llength [find_timing_paths {*}$args]] == 0} {
    puts "Path report: no path for $title"
    exit 2
  }
  report_checks {*}$args {*}$::path_options
}

section "worst slack"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

paths "setup, three worst per group" -path_delay max -group_path_count 3
paths "hold, three worst per group"  -path_delay min -group_path_count 3

paths "SRAM read, clock to B_DOUT to the bank register" -path_delay max -through $read_data
paths "crossbar, bank register to lane candidate"       -path_delay max -from $read_registers -to $lane_candidates
paths "hold into an SRAM input"                         -path_delay min -to $sram_inputs

# Bank names hold brackets, which a pattern would take as a set.
foreach bank $west_banks {
  set registers [cells_named [string map {[ \\[ ] \\]} $bank].rd_data*]
  paths "westmost bank $bank to lane candidate" -path_delay max -from $registers -to $lane_candidates
}

exit 0
