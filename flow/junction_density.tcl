# ============================================================================
# junction_density.tcl  Cell density of the west and east junctions
# ============================================================================

# The junctions lie between the core's side edges and the centre bank rows,
# from the south edge row's banks to the north edge row's banks. Density is
# standard cell area without fill and decap over the junction's area.
read_db $::env(DENSITY_LAYOUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Junction boxes
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
if {[llength $banks] != 10} {
  puts "Junction density: [llength $banks] banks found, 10 expected"
  exit 2
}

set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_west [$core xMax]
set centre_east [$core xMin]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach box $banks {
  if {[$box yMin] < $centre_y && [$box yMax] > $centre_y - 200 * $dbu && [$box yMin] > [$core yMin] + 100 * $dbu} {
    set centre_west [expr {min($centre_west, [$box xMin])}]
    set centre_east [expr {max($centre_east, [$box xMax])}]
  } elseif {[$box yMax] > $centre_y && [$box yMin] < $centre_y + 200 * $dbu && [$box yMax] < [$core yMax] - 100 * $dbu} {
    set centre_west [expr {min($centre_west, [$box xMin])}]
    set centre_east [expr {max($centre_east, [$box xMax])}]
  } elseif {[$box yMax] < $centre_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

set junctions [list \
  west [list [$core xMin] $south_top $centre_west $north_bottom] \
  east [list $centre_east $south_top [$core xMax] $north_bottom]]

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

proc overlap {a0 a1 b0 b1} {
  expr {max(0, min($a1, $b1) - max($a0, $b0))}
}

puts "Junction density of [file tail $::env(DENSITY_LAYOUT)]"
foreach {name box} $junctions {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    puts "Junction density: the $name junction is empty"
    exit 2
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set area [expr {$area + double([overlap [$cell xMin] [$cell xMax] $x0 $x1]) \
                              * [overlap [$cell yMin] [$cell yMax] $y0 $y1]}]
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "  %-5s %7.1f x %6.1f um from x = %7.1f um, density %5.1f%%" $name \
          [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
          [expr {$x0 / double($dbu)}] [expr {100.0 * $area / $box_area}]]
}
