# ============================================================================
# area_groups.tcl  Standard-cell area of a layout by group of cells
# ============================================================================
# laypnr -exit: reads AREA_DB (an .odb of the flow) and prints the placed
# standard-cell area without fill, decap, taps and macros, split by the
# groups that the layout steps add (named by their instance prefixes) and by
# tie cells. Used for the run record runs/layout_area.rst.

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set groups {tielo tiehi rebuffer fanout hold clkbuf clock split wire input output load_slew other_buf other}
foreach g $groups { set count($g) 0; set area($g) 0.0 }
set total 0.0
set n 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  set mname [$master getName]
  if {[string match *decap* $mname] || [string match *fill* $mname] || [string match *tap* $mname]} { continue }
  set a [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$inst getName]
  if {[string match *tielo* $mname]} {
    set g tielo
  } elseif {[string match *tiehi* $mname]} {
    set g tiehi
  } elseif {[regexp {^(rebuffer|fanout|hold|clkbuf|clock|split|wire|input|output|load_slew)} $name -> p]} {
    set g $p
  } elseif {[regexp {_(buf|inv|dlygate)} $mname]} {
    # buffers and inverters of the netlist and of other repairs
    set g other_buf
  } else {
    set g other
  }
  incr count($g)
  set area($g) [expr {$area($g) + $a}]
  set total [expr {$total + $a}]
  incr n
}
puts [format "%-10s %8s %12s" group cells area_um2]
foreach g $groups {
  puts [format "%-10s %8d %12.0f" $g $count($g) $area($g)]
}
puts [format "%-10s %8d %12.0f" total $n $total]
