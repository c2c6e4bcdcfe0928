# ============================================================================
# spares.tcl  Spare cells for metal-only changes
# ============================================================================

# Sourced after global placement (POST_GLOBAL_PLACE_TCL), so that the
# clusters are laid out among placed logic and the detailed placement that
# follows legalizes them with the rest. The plan and its reasons are in
# runs/spares.rst.
#
# A cluster (SPARE_CELLS, one instance per word) stands at each point of a
# grid over the core whose tiles are at most SPARE_PITCH um wide and high
# (spare_plan.tcl). A point that falls on a macro or its halo moves to the
# nearest free side of that macro. The SPARE_DENSE_EXTRA tiles of the grid
# that hold the most cells of the modules in SPARE_DENSE_MODULES get a second
# cluster at the centre of those cells. Then, while a standard cell lies
# farther than SPARE_REACH um from every cluster, the farthest one gets a
# cluster at its own place: these are the port buffers at the die edge, out
# of the grid's reach where a point had to move off a macro.
#
# Every input of a cluster is tied low through the cluster's own tie cells,
# SPARE_TIE_FANOUT pins each; outputs stay open. Gates and tie cells, with
# the tie nets, are kept by dont_touch. The spare flop is not: a dont_touch
# flop stops the tree builder, and its clock pin on a tie net is no sink.
# All names start with spare_. A tie net (spare_NNN_low_K) is named apart
# from its tie cell (spare_NNN_tie_K): a net and a cell of one name share an
# entry of the SPEF name map, and the sign-off then found 396 such nets
# without parasitics.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach name {SPARE_PITCH SPARE_CELLS SPARE_TIE SPARE_TIE_FANOUT SPARE_MACRO_HALO \
                SPARE_DENSE_MODULES SPARE_DENSE_EXTRA SPARE_REACH} {
  if {![info exists ::env($name)]} {
    utl::error FLW 930 "Spare cells: setting $name is not given."
  }
}
set pitch      [expr {round($::env(SPARE_PITCH) * $dbu)}]
set fanout     $::env(SPARE_TIE_FANOUT)
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x     [expr {round($halo_x * $dbu)}]
set halo_y     [expr {round($halo_y * $dbu)}]
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 931 "Spare cells: no master $::env(SPARE_TIE)."
}
set tie_output ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}
set masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 931 "Spare cells: no master $name."
  }
  lappend masters $master
}

# ----------------------------------------------------------------------------
# Free places
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc spare_blocked {x y} {
  foreach m $::spare_macros {
    lassign $m x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set ::spare_macros $macros

proc spare_inside {x y core} {
  expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]}
}

# A blocked point moves to the nearest free point beside the macro that
# holds it, a cluster's height clear of the halo.
set clear [expr {round(10 * $dbu)}]
proc spare_free_point {x y core clear} {
  set best ""
  foreach m $::spare_macros {
    lassign $m x0 y0 x1 y1
    if {!($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
      continue
    }
    foreach p [list [list $x [expr {$y0 - $clear}]] [list $x [expr {$y1 + $clear}]] \
                 [list [expr {$x0 - $clear}] $y] [list [expr {$x1 + $clear}] $y]] {
      lassign $p px py
      if {![spare_inside $px $py $core] || [spare_blocked $px $py]} {
        continue
      }
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < [lindex $best 2]} {
        set best [list $px $py $d]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_plan.tcl]
lassign [spare_grid [$core dx] [$core dy]] nx ny
set px [expr {double([$core dx]) / $nx}]
set py [expr {double([$core dy]) / $ny}]

set points {}
set moved  0
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set x [expr {round([$core xMin] + $px * ($i + 0.5))}]
    set y [expr {round([$core yMin] + $py * ($j + 0.5))}]
    if {[spare_blocked $x $y]} {
      set free [spare_free_point $x $y $core $clear]
      if {$free eq ""} {
        utl::warn FLW 932 "Spare cells: no free point near grid point $i,$j; left out."
        continue
      }
      lassign $free x y
      incr moved
    }
    lappend points [list $x $y grid]
  }
}

# Tiles of the grid that hold the most cells of the dense modules get a
# second cluster at the centre of those cells.
set tiles [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set dense 0
  foreach module $::env(SPARE_DENSE_MODULES) {
    if {[string first "$module." $name] == 0} {
      set dense 1
      break
    }
  }
  if {!$dense} continue
  lassign [$inst getLocation] x y
  set key [list [expr {int(($x - [$core xMin]) / $px)}] [expr {int(($y - [$core yMin]) / $py)}]]
  if {[dict exists $tiles $key]} {
    lassign [dict get $tiles $key] n sx sy
  } else {
    lassign {0 0 0} n sx sy
  }
  dict set tiles $key [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}]]
}
set ranked {}
dict for {key value} $tiles {
  lappend ranked [concat $key $value]
}
set ranked [lsort -integer -decreasing -index 2 $ranked]
set extra 0
foreach tile [lrange $ranked 0 [expr {$::env(SPARE_DENSE_EXTRA) - 1}]] {
  lassign $tile i j n sx sy
  set x [expr {round(double($sx) / $n)}]
  set y [expr {round(double($sy) / $n)}]
  if {[spare_blocked $x $y]} {
    continue
  }
  lappend points [list $x $y dense]
  incr extra
}

# Far cells: each standard cell's distance to the nearest cluster centre,
# then a cluster centred at the farthest cell while it lies beyond the
# reach, at most one for every ten of the plan, kept a cluster's width
# inside the core. No cell stands on a macro's halo, so the new place is
# free. A cluster stands in two rows from its point (below), so its centre
# lies half a row's width east of the point and one cell height north.
lassign [spare_cluster] cluster_area cluster_cells
set half [expr {($cluster_cells + 1) / 2}]
set widths {}
foreach master $masters {
  lappend widths [$master getWidth]
}
while {[llength $widths] < $cluster_cells} {
  lappend widths [$tie_master getWidth]
}
set row_one [tcl::mathop::+ {*}[lrange $widths 0 [expr {$half - 1}]]]
set row_two [tcl::mathop::+ {*}[lrange $widths $half end]]
set centre_dx [expr {max($row_one, $row_two) / 2}]
set centre_dy [[lindex $masters 0] getHeight]
set reach [expr {double($::env(SPARE_REACH)) * $dbu}]
set far_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set near ""
  foreach point $points {
    set d [expr {hypot($x - [lindex $point 0] - $centre_dx, $y - [lindex $point 1] - $centre_dy)}]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  lappend far_cells [list $x $y $near]
}
set reached 0
while {$reached < [llength $points] / 10} {
  set far -1
  set index -1
  set i 0
  foreach cell $far_cells {
    if {[lindex $cell 2] > $far} {
      set far [lindex $cell 2]
      set index $i
    }
    incr i
  }
  if {$far <= $reach} {
    break
  }
  lassign [lindex $far_cells $index] x y
  set x [expr {min(max($x - $centre_dx, [$core xMin]), [$core xMax] - 40 * $dbu)}]
  set y [expr {min(max($y - $centre_dy, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  lappend points [list $x $y reach]
  incr reached
  set updated {}
  foreach cell $far_cells {
    lassign $cell cx cy near
    lappend updated [list $cx $cy [expr {min($near, hypot($cx - $x - $centre_dx, $cy - $y - $centre_dy))}]]
  }
  set far_cells $updated
}
if {$far > $reach} {
  utl::warn FLW 936 [format "Spare cells: a cell stays %.0f um from the nearest cluster, over the reach of %s um." \
                       [expr {$far / $dbu}] $::env(SPARE_REACH)]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Cells of a cluster stand in two rows of the cell height, side by side from
# the point; the detailed placement then finds them legal sites nearby.
set height [[lindex $masters 0] getHeight]
set count  0
set ties   0
set area   0.0
set flops  0
set index  0
set placed_in_row 0
foreach point $points {
  lassign $point x y kind
  set tag [format "spare_%03d" $index]
  incr index
  set inputs {}
  set cells  {}
  foreach master $masters {
    set name [format "%s_%s_%d" $tag [regsub {^sg13g2_} [$master getName] ""] [llength $cells]]
    set inst [odb::dbInst_create $block $master $name]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      }
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      incr flops
    }
  }
  for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
    set tie [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $tag $ties]]
    set net [odb::dbNet_create $block [format "%s_low_%d" $tag $ties]]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
    incr ties
  }
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst $cells {
    if {[$inst getMaster] eq $tie_master} {
      [[$inst findITerm $tie_output] getNet] setDoNotTouch 1
    }
  }
  set half [expr {([llength $cells] + 1) / 2}]
  set cx $x
  set cy $y
  foreach inst $cells {
    if {[incr placed_in_row] > $half} {
      set placed_in_row 1
      set cx $x
      set cy [expr {$y + $height}]
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set cx [expr {$cx + [$master getWidth]}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr count
  }
  set placed_in_row 0
}
global_connect

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Standard-cell area without the spares, and each cell's distance to the
# nearest cluster centre
set cell_area 0.0
set far 0.0
set far_name ""
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  lassign [$inst getLocation] x y
  set near ""
  foreach point $points {
    lassign $point sx sy
    set d [expr {hypot($x - $sx - $centre_dx, $y - $sy - $centre_dy)}]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  lappend distances $near
  if {$near > $far} {
    set far $near
    set far_name [$inst getName]
  }
}
set distances [lsort -real $distances]
set p99 [lindex $distances [expr {int(0.99 * [llength $distances])}]]

utl::info FLW 933 [format "Spare cells: %d clusters (%d on the grid of %d x %d, %d of them moved off a macro, %d in dense tiles, %d for far cells), %d cells with %d tie cells, %d flops, %.0f um2, %.2f%% of the standard-cell area of %.0f um2" \
                     [llength $points] [expr {[llength $points] - $extra - $reached}] $nx $ny $moved $extra $reached \
                     $count $ties $flops $area [expr {100.0 * $area / $cell_area}] $cell_area]
utl::info FLW 934 [format "Spare cells: nearest cluster at most %.0f um from a standard cell (%s), 99%% within %.0f um" \
                     [expr {$far / $dbu}] $far_name [expr {$p99 / $dbu}]]
