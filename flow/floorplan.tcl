# ============================================================================
# floorplan.tcl  Bank rows, row cuts and pins by edge
# ============================================================================

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_x [$site getWidth]
set row_y  [$site getHeight]

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc snap_down {value origin step} {
  expr {$origin + int(floor(double($value - $origin) / $step)) * $step}
}

proc snap_up {value origin step} {
  expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}
}

lassign $::env(MACRO_PLACE_HALO) end_halo edge_halo
set end_halo  [expr {round($end_halo * $dbu)}]
set edge_halo [expr {round($edge_halo * $dbu)}]

# ----------------------------------------------------------------------------
# East strip
# ----------------------------------------------------------------------------

# The reduced outline takes this strip off the east edge. Every bank stays
# west of the core edge that the reduced outline will have.
set strip_x   [expr {[$die xMax] - round([$die dx] * $::env(EAST_STRIP_PERCENT) / 100.0)}]
set reduced_x [snap_down [expr {$strip_x - ([$core xMin] - [$die xMin])}] [$core xMin] $site_x]

# ----------------------------------------------------------------------------
# Banks by index
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "macro [$inst getName] is not a g_bank instance"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]

set macro_x [[[lindex $banks 0 1] getMaster] getWidth]
set macro_y [[[lindex $banks 0 1] getMaster] getHeight]

# ----------------------------------------------------------------------------
# Bank rows
# ----------------------------------------------------------------------------

# The macro pins lie on the south edge in R0, so each canyon is faced by an
# edge row and a centre row. The centre rows stand back to back, one pin
# and back halo apart, and the two canyons share what is left of the core.
set canyon [expr {([$core dy] - 4 * $macro_y - 2 * $edge_halo) / 2}]

set south_y [$core yMin]
set lower_y [snap_down [expr {$south_y + $macro_y + $canyon}] [$core yMin] $row_y]
set upper_y [snap_up [expr {$lower_y + $macro_y + 2 * $edge_halo}] [$core yMin] $row_y]
set north_y [snap_down [expr {[$core yMax] - $macro_y}] [$core yMin] $row_y]

# Edge rows end at the reduced core edge, which leaves the west ends free
# for the configuration, clock and test pins. The centre rows are centred
# on the reduced core, between the west and east junctions.
set edge_x {}
set x [snap_down [expr {$reduced_x - $macro_x}] [$core xMin] $site_x]
for {set column 0} {$column < 3} {incr column} {
  set edge_x [linsert $edge_x 0 $x]
  set x [snap_down [expr {$x - 2 * $end_halo - $macro_x}] [$core xMin] $site_x]
}

set centre_span [expr {2 * $macro_x + 2 * $end_halo}]
set x [snap_down [expr {([$core xMin] + $reduced_x - $centre_span) / 2}] [$core xMin] $site_x]
set centre_x [list $x [snap_up [expr {$x + $macro_x + 2 * $end_halo}] [$core xMin] $site_x]]

# Rows from north to south, banks in index order. R0 faces the pins south
# and MX north.
#              row           columns    orientation  y
set rows [list \
  [list north_edge   $edge_x    R0  $north_y] \
  [list centre_upper $centre_x  MX  $upper_y] \
  [list centre_lower $centre_x  R0  $lower_y] \
  [list south_edge   $edge_x    MX  $south_y]]

set slots {}
foreach row $rows {
  lassign $row name columns orientation y
  foreach x $columns {
    lappend slots [list $x $y $orientation]
  }
}
if {[llength $banks] != [llength $slots]} {
  error "found [llength $banks] banks for [llength $slots] places"
}

# The bank pins cannot all meet the tracks, so place_macro keeps the
# location on the site grid (-exact) instead of moving it to align a few.
foreach bank $banks slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [[lindex $bank 1] getName] -exact \
    -location [list [microns $x] [microns $y]] -orientation $orientation
  [lindex $bank 1] setPlacementStatus FIRM
}

cut_rows -halo_width_x [microns $end_halo] -halo_width_y [microns $edge_halo]

# ----------------------------------------------------------------------------
# Register bands
# ----------------------------------------------------------------------------

# Each bank's port registers are held to a band along its pin edge, from the
# halo out to BANK_REGISTER_BAND, so that the SRAM inputs and read data have
# short wires. Other cells may share the band.
set band [expr {round($::env(BANK_REGISTER_BAND) * $dbu)}]
foreach bank $banks {
  lassign $bank index inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_y [list [expr {[$box yMin] - $band}] [expr {[$box yMin] - $edge_halo}]]
  } else {
    set band_y [list [expr {[$box yMax] + $edge_halo}] [expr {[$box yMax] + $band}]]
  }

  set region [odb::dbRegion_create $block bank_band_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [lindex $band_y 0] [$box xMax] [lindex $band_y 1]
  set group [odb::dbGroup_create $region bank_registers_$index]

  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  foreach cell [$block getInsts] {
    if {[string first $prefix [$cell getName]] == 0 && ![[$cell getMaster] isBlock]} {
      $group addInst $cell
    }
  }
}

puts [format "Floorplan: canyons %s and %s um high, west junction %s um, pin gaps %s um" \
        [microns [expr {$north_y - $upper_y - $macro_y}]] \
        [microns [expr {$lower_y - $south_y - $macro_y}]] \
        [microns [expr {[lindex $centre_x 0] - $end_halo - [$core xMin]}]] \
        [microns [expr {[lindex $edge_x 0] - $end_halo - [$core xMin]}]]]

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the pins evenly from first to last along one edge, each on a
# track of its layer.
proc place_edge_pins {names edge layer first last} {
  set die   [[ord::get_db_block] getDieArea]
  set track [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set step  [expr {double($last - $first) / [llength $names]}]
  if {$step < 2 * $track} {
    error "[llength $names] pins do not fit the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {round(($first + ($index + 0.5) * $step) / $track) * $track}]
    switch $edge {
      west  {set location [list [$die xMin] $along]}
      east  {set location [list [$die xMax] $along]}
      south {set location [list $along [$die yMin]]}
      north {set location [list $along [$die yMax]]}
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
    incr index
  }
}

set east_west   $::env(PIN_LAYER_EAST_WEST)
set north_south $::env(PIN_LAYER_NORTH_SOUTH)

# Cluster inputs face the west junction and both canyons
place_edge_pins [ports pix_* str_*] west $east_west \
  [expr {$south_y + $macro_y + $edge_halo}] [expr {$north_y - $edge_halo}]

# Configuration over the free west end of the north row
place_edge_pins [ports cfg_*] north $north_south \
  [$core xMin] [expr {[lindex $edge_x 0] - $end_halo}]

# Clocks and resets first from the south-west corner, then test
place_edge_pins [concat clk bx_clk rst_n bx_rst_n [ports test_mode scan_*]] south $north_south \
  [$core xMin] [expr {[lindex $edge_x 0] - $end_halo}]

# Stubs leave the east junction as one ordered group, ten tracks apart, so
# the reduced outline can move the group to its new edge unchanged.
set stub_pins  [ports stub_*]
set stub_pitch [expr {10 * [[$tech findLayer $east_west] getPitch]}]
set stub_span  [expr {[llength $stub_pins] * $stub_pitch}]
set stub_mid   [expr {($lower_y + $macro_y + $upper_y) / 2}]
place_edge_pins $stub_pins east $east_west \
  [expr {$stub_mid - $stub_span / 2}] [expr {$stub_mid + $stub_span / 2}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no edge"
  }
}
