# ============================================================================
# utilization.tcl  Core utilization of a floorplan or final layout
# ============================================================================

# Utilization counts the standard cells without fill, decap and well taps,
# plus the macros, over the core area. A layout without spare cells (spare_*)
# is also given with the planned spares of its core (spare_plan.tcl) added,
# since they are placed with the logic after global placement. A floorplan
# is held to within one point of CORE_UTILIZATION with the planned spares, a
# final layout to UTILIZATION_MAX where that is set. A report stage only
# prints.
set layout $::env(UTILIZATION_LAYOUT)
if {![file readable $layout]} {
  puts "Utilization: cannot read $layout"
  exit 2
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

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]] \
              && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    }
  }
}

set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cell_count == 0} {
  puts "Utilization: $layout has no core or no cells"
  exit 2
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "Utilization of %s" [file tail $layout]]
puts [format "  core        %10.0f um2  (%.2f x %.2f um)" $core_area \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "  cells       %10.0f um2  (%d cells, %d of them spare)" $cell_area $cell_count $spare_count]
puts [format "  macros      %10.0f um2" $macro_area]
puts [format "  utilization %10.2f %%" $utilization]

# Without spare cells in the layout, the plan's are added
set counted $utilization
if {$spare_count == 0} {
  source [file join [file dirname [info script]] spare_plan.tcl]
  lassign [spare_planned [$core dx] [$core dy]] clusters spare_area spare_cells
  set counted [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
  puts [format "  planned spares %7.0f um2  (%d clusters, %d cells)" $spare_area $clusters $spare_cells]
  puts [format "  utilization %10.2f %% with the planned spares" $counted]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set misses 0
set stage  $::env(UTILIZATION_STAGE)
if {$stage eq "start"} {
  if {abs($counted - $::env(CORE_UTILIZATION)) > 1.0} {
    puts [format "FAIL utilization %.2f%% at the start with the spare cells, the target is %s%% +- 1" \
            $counted $::env(CORE_UTILIZATION)]
    incr misses
  }
} elseif {$stage eq "final"} {
  if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
    if {$utilization > $::env(UTILIZATION_MAX)} {
      puts [format "FAIL utilization %.2f%% over %s%%" $utilization $::env(UTILIZATION_MAX)]
      incr misses
    }
  } else {
    puts "No final limit is set for this revision."
  }
} elseif {$stage ne "report"} {
  puts "Utilization: stage $stage is not start, report or final"
  exit 2
}
if {$misses > 0} {
  exit 1
}
puts PASS
exit 0
