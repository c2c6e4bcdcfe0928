# ============================================================================
# outline.tcl  Scan swap, then the outline from the placed area
# ============================================================================

# The flow's first outline counts plain flops and the netlist before tie
# and buffer repair. The registers are swapped first, and the outline is
# drawn again from the area that placement starts with.
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# The core holds the cells, the macros and the spare cells that are placed
# with the logic after global placement (spare_plan.tcl) at
# CORE_UTILIZATION, with the height CORE_ASPECT_RATIO times the width. Width
# and height are whole sites and rows, the nearest to that area; the planned
# spares follow the core, so the area is solved again until their count
# stays. The margins are whole sites and rows too, so the core corner lies on
# the track grid of every layer.
source [file join [file dirname [info script]] spare_plan.tcl]

set aspect   $::env(CORE_ASPECT_RATIO)
set site_x   [$site getWidth]
set row_y    [$site getHeight]
set spares   0
set clusters -1
for {set round 0} {$round < 10} {incr round} {
  set core_area [expr {($cell_area + $spares + $macro_area) * 100.0 / $::env(CORE_UTILIZATION) * $dbu * $dbu}]
  set width     [expr {sqrt($core_area / $aspect)}]
  set core_x    [expr {max(1, round($width / $site_x)) * $site_x}]
  set core_y    [expr {max(1, round($width * $aspect / $row_y)) * $row_y}]
  lassign [spare_planned $core_x $core_y] count spares spare_cells
  if {$count == $clusters} {
    break
  }
  set clusters $count
}
if {$count != $clusters} {
  utl::error FLW 935 "Outline: the planned spare clusters do not settle ($clusters, then $count)."
}

# A released outline is kept as it is, so the die and every pin stay where
# they were. The start check holds its utilization to the target band.
if {[info exists ::env(CORE_OUTLINE)]} {
  lassign $::env(CORE_OUTLINE) outline_x outline_y
  puts [format "Outline: %s x %s um solved, %s x %s um kept" \
          [microns $core_x] [microns $core_y] $outline_x $outline_y]
  set core_x [expr {round($outline_x * $dbu)}]
  set core_y [expr {round($outline_y * $dbu)}]
  if {$core_x % $site_x != 0 || $core_y % $row_y != 0} {
    utl::error FLW 937 "Outline: CORE_OUTLINE $::env(CORE_OUTLINE) is not whole sites and rows."
  }
  lassign [spare_planned $core_x $core_y] clusters spares spare_cells
}
set margin_x [expr {int(ceil($::env(CORE_MARGIN) * double($dbu) / $site_x)) * $site_x}]
set margin_y [expr {int(ceil($::env(CORE_MARGIN) * double($dbu) / $row_y)) * $row_y}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns [expr {$core_x + 2 * $margin_x}]] \
               [microns [expr {$core_y + 2 * $margin_y}]]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
                [microns [expr {$margin_x + $core_x}]] [microns [expr {$margin_y + $core_y}]]]
source $::env(MAKE_TRACKS)

set core_um2 [expr {double($core_x) * $core_y / ($dbu * $dbu)}]
puts [format "Outline: cells %.0f um2, planned spares %.0f um2 (%d clusters, %d cells), macros %.0f um2" \
        $cell_area $spares $clusters $spare_cells $macro_area]
puts [format "Outline: core %s x %s um, die %s x %s um, utilization %.2f%% with the spares, %.2f%% without" \
        [microns $core_x] [microns $core_y] [microns [expr {$core_x + 2 * $margin_x}]] \
        [microns [expr {$core_y + 2 * $margin_y}]] \
        [expr {100.0 * ($cell_area + $spares + $macro_area) / $core_um2}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
