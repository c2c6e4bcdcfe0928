# ============================================================================
# clock_report.tcl  Core clock insertion delay and skew at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Limits and inputs
# ----------------------------------------------------------------------------

set insertion_limit 3.0
set skew_limit      0.6
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}

set layout $::env(CLOCK_LAYOUT)
set corner $::env(CLOCK_CORNER)
set mode   func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
set clock_name clk

if {![file readable $layout]} {
  puts "Clock report: cannot read $layout"
  exit 2
}
switch -- $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  typ     { set libraries $::env(TYP_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  default {
    puts "Clock report: corner $corner is not slow, typ or fast"
    exit 2
  }
}
set sdc_file [file join [file dirname $::env(CTS_SDC_FILE)] portofino_$mode.sdc]
if {![file readable $sdc_file]} {
  puts "Clock report: mode $mode has no constraints file $sdc_file"
  exit 2
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}

if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics are read where they are given. Without them a
# database past global routing is timed on its routes, anything earlier on
# the placement.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "Clock report: cannot read $::env(CLOCK_SPEF)"
    exit 2
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted [file tail $::env(CLOCK_SPEF)]"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics placement
} else {
  set parasitics "global routes"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Cells with one input and one output pass the clock on. A clock gate is a
# sink itself and passes the clock on from GCLK.
proc one_in_one_out {master} {
  set inputs  0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch -- [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set block   [ord::get_db_block]
set pending [list [$block findNet $clock_name]]
set seen    {}
set sinks   {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set gated  [$inst findITerm GCLK]
    if {[$master isBlock]} {
      lappend sinks [list sram $iterm]
    } elseif {$gated ne "NULL"} {
      lappend sinks [list gate $iterm]
      lappend pending [$gated getNet]
    } elseif {[one_in_one_out $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend sinks [list flop $iterm]
    }
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

foreach sink $sinks {
  lassign $sink kind iterm
  set pin  [get_pins [$iterm getName]]
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    puts "Clock report: no clock arrival at [$iterm getName]"
    exit 2
  }
  incr count($kind)
  if {![info exists min($kind)] || $time < $min($kind)} {
    set min($kind) $time
    set min_pin($kind) [$iterm getName]
  }
  if {![info exists max($kind)] || $time > $max($kind)} {
    set max($kind) $time
    set max_pin($kind) [$iterm getName]
  }
}

# Skew is taken over the sinks, which are the flops (those behind clock gates
# included) and the SRAM clock pins. A gate's own clock pin is a node of the
# tree, so it counts for insertion only.
set sink_kinds [lsearch -all -inline -not [array names count] gate]
set all_max    [tcl::mathfunc::max {*}[lmap kind [array names count] {set max($kind)}]]
set sink_min   [tcl::mathfunc::min {*}[lmap kind $sink_kinds {set min($kind)}]]
set sink_max   [tcl::mathfunc::max {*}[lmap kind $sink_kinds {set max($kind)}]]
set skew       [expr {$sink_max - $sink_min}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "Clock %s at the %s corner in mode %s, %s, on %s" $clock_name $corner $mode $parasitics [file tail $layout]]
puts [format "%-6s %6s %9s %9s  %s" sink count "first ns" "last ns" "latest pin"]
foreach kind {flop gate sram} {
  if {![info exists count($kind)]} continue
  puts [format "%-6s %6d %9.3f %9.3f  %s" $kind $count($kind) $min($kind) $max($kind) $max_pin($kind)]
}
puts [format "insertion %6.3f ns (limit %.3f)" $all_max $insertion_limit]
puts [format "skew      %6.3f ns (limit %.3f)" $skew $skew_limit]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold into the SRAM inputs
set sram_hold  INF
set sram_count 0
set sram_cells {}
foreach sink $sinks {
  lassign $sink kind iterm
  set name [[$iterm getInst] getName]
  if {$kind ne "sram" || $name in $sram_cells} continue
  lappend sram_cells $name
  set cell [get_cells $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    incr sram_count
    if {$sram_hold eq "INF" || $slack < $sram_hold} {
      set sram_hold $slack
      set sram_pin  [get_full_name $pin]
    }
  }
}
if {$sram_count == 0} {
  puts "Clock report: no timed SRAM input"
  exit 2
}
puts [format "sram hold %6.3f ns over %d timed inputs, worst at %s" $sram_hold $sram_count $sram_pin]

set misses 0
if {$all_max > $insertion_limit} {
  puts "FAIL insertion delay over the limit"
  incr misses
}
if {$skew > $skew_limit} {
  puts "FAIL skew over the limit"
  incr misses
}
if {$sram_hold < 0} {
  puts "FAIL hold missed into an SRAM input"
  incr misses
}
if {$misses > 0} {
  exit 1
}
puts "PASS"
exit 0
