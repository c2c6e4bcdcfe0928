# ============================================================================
# macro_ties.tcl  Tie cells shared by neighbouring bank pins
# ============================================================================

# The floorplan's repair_tie_fanout gives every constant load its own tie
# cell. About 254 constant pins of each bank (BIST, BM, DIN and DLY) thus get
# 254 tie cells, and the repair after placement merges none of them: 2,540
# cells, 18,000 um2, stood in the release layout. Here, before the first
# placement, the constant pins of each bank are taken in their order along
# its pin edge and shared out by polarity, a tie cell for every
# MACRO_TIE_FANOUT (8, the Liberty default_max_fanout) neighbouring pins, and
# never over MACRO_TIE_SPAN um of edge. The kept tie cell is placed in the
# first row outside the bank's halo at the middle of its pins, fixed (FIRM)
# and under dont_touch with its net, so that no later repair splits, merges
# or moves it. Eight pins of at most 14 fF and under 60 um of wire stay far
# below the 0.3 pF default_max_capacitance.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set fanout    [expr {[info exists ::env(MACRO_TIE_FANOUT)] ? $::env(MACRO_TIE_FANOUT) : 8}]
set max_span  [expr {round(([info exists ::env(MACRO_TIE_SPAN)] ? $::env(MACRO_TIE_SPAN) : 40) * $dbu)}]
set edge_halo [expr {round($::env(MACRO_TIE_EDGE_HALO) * $dbu)}]

# The place stage drops the floorplan's TIELO_CELL_AND_PORT, so the tie
# cells are known by the kit's names.
proc tie_polarity {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *tielo* $name]} { return lo }
  if {[string match *tiehi* $name]} { return hi }
  return ""
}

# Row segments, for the first row outside a halo (hooks run within a proc,
# so the list is global for tie_row)
set ::macro_tie_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::macro_tie_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set occupied [dict create]

# The row that holds x0..x1 nearest to the edge at y, on the side away from
# the bank: below (south) or above (north).
proc tie_row {x0 x1 y side} {
  set best ""
  foreach r $::macro_tie_rows {
    lassign $r rx0 ry0 rx1 ry1 row
    if {$x0 < $rx0 || $x1 > $rx1} { continue }
    if {$side eq "south" && $ry1 <= $y} {
      if {$best eq "" || $ry1 > [lindex $best 3]} { set best $r }
    } elseif {$side eq "north" && $ry0 >= $y} {
      if {$best eq "" || $ry0 < [lindex $best 1]} { set best $r }
    }
  }
  return $best
}

# The banks first: tie cells are destroyed on the way
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set kept    0
set removed 0
foreach macro $macros {
  set mbox [$macro getBBox]
  set loads {lo {} hi {}}
  set ys {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set tie ""
    set others 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} { continue }
      if {[$other isOutputSignal] && [tie_polarity [$other getInst]] ne ""} {
        set tie [$other getInst]
      } else {
        incr others
      }
    }
    if {$tie eq "" || $others > 0 || [llength [$net getBTerms]] > 0} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { continue }
    dict lappend loads [tie_polarity $tie] [list $x $iterm $tie]
    lappend ys $y
  }
  if {[llength $ys] == 0} { continue }

  # Pins below the bank's middle face south, those above it north
  set mid_y [expr {([$mbox yMin] + [$mbox yMax]) / 2}]
  set pin_y [lindex $ys 0]
  if {$pin_y < $mid_y} {
    set side south
    set edge [expr {[$mbox yMin] - $edge_halo}]
  } else {
    set side north
    set edge [expr {[$mbox yMax] + $edge_halo}]
  }

  foreach polarity {lo hi} {
    set sorted [lsort -integer -index 0 [dict get $loads $polarity]]
    set groups {}
    set group  {}
    foreach load $sorted {
      if {[llength $group] == $fanout
          || ([llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > $max_span)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group] > 0} { lappend groups $group }

    foreach group $groups {
      lassign [lindex $group 0] x0 iterm0 tie
      set net [$iterm0 getNet]
      set sum_x 0
      foreach load $group {
        lassign $load x iterm other
        incr sum_x $x
        if {$other eq $tie} { continue }
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $other
        odb::dbNet_destroy $old_net
        incr removed
      }

      # First row outside the halo, at the middle of the group, on the site
      # grid and clear of the ties already placed there
      set width [[$tie getMaster] getWidth]
      set mid_x [expr {$sum_x / [llength $group] - $width / 2}]
      set r [tie_row $mid_x [expr {$mid_x + $width}] $edge $side]
      if {$r eq ""} {
        utl::error FLW 921 "No row outside the halo of [$macro getName] for a tie cell"
      }
      lassign $r rx0 ry0 rx1 ry1 row
      set site [[$row getSite] getWidth]
      set x [expr {$rx0 + (($mid_x - $rx0) / $site) * $site}]
      set key "$ry0"
      set taken [expr {[dict exists $occupied $key] ? [dict get $occupied $key] : {}}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $taken {
          lassign $span a b
          if {$x < $b && $x + $width > $a} {
            set x $b
            set moved 1
          }
        }
      }
      if {$x + $width > $rx1} {
        utl::error FLW 922 "No room in the row outside [$macro getName] for a tie cell"
      }
      dict lappend occupied $key [list $x [expr {$x + $width}]]
      $tie setOrient [$row getOrient]
      $tie setLocation $x $ry0
      $tie setPlacementStatus FIRM
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      incr kept
    }
  }
}

utl::info FLW 920 "Bank tie cells: $kept kept for the bank pins, $removed removed"
