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

# The margins are whole sites and rows, so the core corner lies on the
# track grid of every layer. With CORE_SIZE the core keeps a given width and
# height instead of following the netlist's area.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) width height
  set width  [expr {$width * $dbu}]
  set height [expr {$height * $dbu}]
} else {
  set aspect    $::env(CORE_ASPECT_RATIO)
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set width     [expr {sqrt($core_area / $aspect) * $dbu}]
  set height    [expr {$width * $aspect}]
}

set site_x   [$site getWidth]
set row_y    [$site getHeight]
set core_x   [expr {int(ceil($width / $site_x - 1e-6)) * $site_x}]
set core_y   [expr {int(ceil($height / $row_y - 1e-6)) * $row_y}]
set margin_x [expr {int(ceil($::env(CORE_MARGIN) * double($dbu) / $site_x)) * $site_x}]
set margin_y [expr {int(ceil($::env(CORE_MARGIN) * double($dbu) / $row_y)) * $row_y}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [microns [expr {$core_x + 2 * $margin_x}]] \
               [microns [expr {$core_y + 2 * $margin_y}]]] \
  -core_area [list [microns $margin_x] [microns $margin_y] \
                [microns [expr {$margin_x + $core_x}]] [microns [expr {$margin_y + $core_y}]]]
source $::env(MAKE_TRACKS)

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %s x %s um, utilization %.2f%%" \
        $cell_area $macro_area [microns $core_x] [microns $core_y] \
        [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_x) * $core_y)}]]
