# ============================================================================
# clock_tree.tcl  Core clock trunk, canyon spines and tap nets
# ============================================================================

namespace eval ::clock_tree {

variable block  [ord::get_db_block]
variable dbu    [$block getDbUnitsPerMicron]
variable core   [$block getCoreArea]
variable master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
variable pitch  [expr {$::env(CTS_TRUNK_PITCH) * $dbu}]
variable trunk_insts {}
variable trunk_nets  {}
variable count 0

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

proc add_buffer {input x y} {
  variable block
  variable core
  variable master
  variable trunk_insts
  variable count

  set name   clock_trunk_$count
  set output [odb::dbNet_create $block ${name}_net]
  set inst   [odb::dbInst_create $block $master $name]
  incr count

  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $output setSigType CLOCK

  set x [clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
  set y [clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED

  lappend trunk_insts $inst
  return $output
}

# Buffers go evenly along a Manhattan path, the last one on its end point,
# so that no stretch of wire is longer than the pitch.
proc repeat_along {input points} {
  variable pitch
  variable trunk_nets

  set length 0
  set legs {}
  for {set i 0} {$i + 3 < [llength $points]} {incr i 2} {
    lassign [lrange $points $i [expr {$i + 3}]] x0 y0 x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }

  set stages [expr {max(1, int(ceil(double($length) / $pitch)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set remaining [expr {double($length) * $stage / $stages}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 span
      if {$remaining <= $span || $leg eq [lindex $legs end]} {
        set share [expr {$span > 0 ? min(1.0, $remaining / $span) : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        break
      }
      set remaining [expr {$remaining - $span}]
    }
    lappend trunk_nets $net
    set net [add_buffer $net $x $y]
  }
  return $net
}

# Each level drives the centres of the two halves of its span, so every
# tap lies behind the same number of buffers and length of wire.
proc split_spine {input x y span levels} {
  if {$levels == 0} {
    set feed $input
    for {set stage 0} {$stage < $::env(CTS_GATE_ADVANCE)} {incr stage} {
      set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    return [list [list $x $y $input [add_buffer $feed $x $y]]]
  }
  set taps {}
  foreach side {-1 1} {
    set target [expr {$x + $side * $span / 4.0}]
    set net [repeat_along $input [list $x $y $target $y]]
    lappend taps {*}[split_spine $net $target $y [expr {$span / 2.0}] [expr {$levels - 1}]]
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

variable clock_net [$block findNet $::env(CTS_TRUNK_CLOCK)]
variable sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend sinks $iterm
  }
}
utl::info FLW 901 "Clock $::env(CTS_TRUNK_CLOCK) has [llength $sinks] direct sinks."

# ----------------------------------------------------------------------------
# Canyons from the macro rows
# ----------------------------------------------------------------------------

variable rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [list [$box yMin] [$box yMax]]
  if {[lsearch -exact $rows $key] < 0} {
    lappend rows $key
  }
}
set rows [lsort -integer -index 0 $rows]

# A gap between rows counts as a canyon when it is wider than the trunk
# pitch; the narrow gap between the centre rows does not.
variable canyons {}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
  if {$gap > $pitch / 2} {
    lappend canyons [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
}
if {[llength $canyons] != 2} {
  utl::error FLW 902 "Expected two canyons between the macro rows, found [llength $canyons]."
}

# West junction: the free columns west of the centre rows
variable centre_west [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > [lindex $canyons 0] && [$box yMax] < [lindex $canyons 1]} {
    set centre_west [expr {min($centre_west, [$box xMin])}]
  }
}
variable trunk_x [expr {([$core xMin] + $centre_west) / 2}]
variable split_y [expr {([lindex $canyons 0] + [lindex $canyons 1]) / 2}]
variable spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
variable spine_span [expr {[$core xMax] - [$core xMin]}]

# ----------------------------------------------------------------------------
# Trunk and spines
# ----------------------------------------------------------------------------

variable port [lindex [$clock_net getBTerms] 0]
variable pin_box [[lindex [$port getBPins] 0] getBBox]
variable pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

foreach iterm $sinks {
  $iterm disconnect
}

lappend trunk_nets $clock_net
variable root  [add_buffer $clock_net $pin_x [$core yMin]]
variable split [repeat_along $root [list $pin_x [$core yMin] $trunk_x [$core yMin] $trunk_x $split_y]]

variable taps {}
foreach canyon $canyons {
  set spine [repeat_along $split [list $trunk_x $split_y $trunk_x $canyon $spine_x $canyon]]
  lappend taps {*}[split_spine $spine $spine_x $canyon $spine_span $::env(CTS_SPINE_LEVELS)]
}
utl::info FLW 903 "Trunk of [llength $trunk_insts] buffers, [llength $taps] taps."

# ----------------------------------------------------------------------------
# Sinks to the nearest tap
# ----------------------------------------------------------------------------

# Each tap has a twin buffer for its clock gates alone, fed CTS_GATE_ADVANCE
# trunk stages ahead of the tap. The gates then see the clock early enough
# to make up for the gate's own delay and its tree of up to 22 flops.
proc nearest_net {iterm taps} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set gated [expr {[[$iterm getInst] findITerm GCLK] ne "NULL"}]
  set best {}
  foreach tap $taps {
    lassign $tap tap_x tap_y register_net gate_net
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [expr {$gated ? $gate_net : $register_net}]
    }
  }
  return $nearest
}

foreach iterm $sinks {
  $iterm connect [nearest_net $iterm $taps]
}

# A tap with only a few sinks gets no leaf buffers, so its sinks would see
# the clock a leaf tree ahead of the rest. They move to the nearest tap that
# has enough sinks to get a tree, but only where that tap lies within
# CTS_SPARSE_MOVE_LIMIT (um) of the sink. A farther tap would hang the sink
# on a long branch of that tap's tree: in run release-2 the reduced
# revision's three record gates of the strip window moved 640 um across a
# macro row, got two weak tree levels of their own, and their 54 flops came
# out 0.33 ns after the other gated flops at the slow corner. A sink with no
# served tap that near stays on its own tap.
variable min_sinks  [expr {2 * $::env(CTS_CLUSTER_SIZE)}]
variable move_limit [expr {$::env(CTS_SPARSE_MOVE_LIMIT) * $dbu}]

proc distance_to {iterm net taps kind} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  foreach tap $taps {
    if {[lindex $tap $kind] eq $net} {
      return [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
    }
  }
  utl::error FLW 906 "Net [$net getName] is not a tap."
}

foreach kind {2 3} {
  set sparse {}
  set served {}
  foreach tap $taps {
    set loads [expr {[llength [[lindex $tap $kind] getITerms]] - 1}]
    if {$loads > 0 && $loads < $min_sinks} {
      lappend sparse [lindex $tap $kind]
    } elseif {$loads >= $min_sinks} {
      lappend served $tap
    }
  }
  if {[llength $served] == 0} continue
  foreach net $sparse {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set target [nearest_net $iterm $served]
      set distance [distance_to $iterm $target $served $kind]
      if {$distance > $move_limit} {
        utl::info FLW 907 [format "Sink %s stays on the sparse tap %s: nearest served tap %.0f um away" \
          [$iterm getName] [$net getName] [expr {double($distance) / $dbu}]]
        continue
      }
      $iterm disconnect
      $iterm connect $target
      utl::info FLW 905 "Sink [$iterm getName] moved off the sparse tap [$net getName]"
    }
  }
}

variable tap_nets {}
foreach tap $taps {
  foreach net [lrange $tap 2 3] {
    set loads [llength [$net getITerms]]
    set driver [[$net getFirstOutput] getInst]
    if {$loads > 1} {
      lappend tap_nets $net
      utl::info FLW 904 [format "Tap %-20s %4d sinks" [$net getName] [expr {$loads - 1}]]
    } else {
      set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $driver]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Nets below a clock gate get a tree only if listed, so the gate outputs
# on every tap and on the bunch clock are added.
variable bunch_net [$block findNet $::env(CTS_BUNCH_CLOCK)]
variable leaf_nets {}
foreach net [concat $tap_nets [list $bunch_net]] {
  lappend leaf_nets [$net getName]
  foreach iterm [$net getITerms] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL" && ![$iterm isOutputSignal]} {
      lappend leaf_nets [[$gated getNet] getName]
    }
  }
}

# The tap and gate nets exist only once the trunk stands, so the tree
# builder's arguments are set here rather than in config.mk.
set ::env(CTS_ARGS) [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew             $::env(CTS_LEAF_SKEW) \
  -clk_nets             $leaf_nets]

}
