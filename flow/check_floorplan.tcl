# ============================================================================
# check_floorplan.tcl  Floorplan, pin and scan targets of a DEF
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set start_utilization 49.0
set utilization_band  1.0
set core_aspect       2.0
set end_halo          40.0
set edge_halo         10.0
set register_band     60.0
set east_strip        6.0
set top_signal_layer  Metal5
set supply_pin_layer  TopMetal1
set chip_layer        TopMetal2
set chain_count       8

# Bank rows from north to south: banks and orientation
set bank_rows {{3 R0} {2 MX} {2 R0} {3 MX}}

# Port patterns and their edges, first match wins
set port_edges {
  pix_*     west
  str_*     west
  cfg_*     north
  stub_*    east
  scan_*    south
  test_mode south
  clk       south
  bx_clk    south
  rst_n     south
  bx_rst_n  south
}
set corner_ports {clk bx_clk rst_n bx_rst_n}

# Flow settings that must agree with the targets
set settings [list \
  CORE_UTILIZATION   $start_utilization \
  CORE_ASPECT_RATIO  [expr {1.0 / $core_aspect}] \
  EAST_STRIP_PERCENT $east_strip \
  MACRO_PLACE_HALO   [list $end_halo $edge_halo] \
  BANK_REGISTER_BAND $register_band \
  MAX_ROUTING_LAYER  $top_signal_layer]

# ----------------------------------------------------------------------------
# Reduced outline
# ----------------------------------------------------------------------------

# The reduced revision has already lost the strip, so nothing is held back
# at the east. Its outline is fixed, so the start utilization is only
# reported here. The pin check compares the outline with the base.
# A variant of a revision (the ECO's) names its revision in CHECK_REVISION.
set revision [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
if {[info exists ::env(CHECK_REVISION)]} {
  set revision $::env(CHECK_REVISION)
}
if {$revision eq "reduced"} {
  set east_strip  0.0
  set core_aspect 1.88
  set settings [list \
    EAST_STRIP_PERCENT $east_strip \
    MACRO_PLACE_HALO   [list $end_halo $edge_halo] \
    BANK_REGISTER_BAND $register_band \
    MAX_ROUTING_LAYER  $top_signal_layer]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set violations {}
proc violation {message} {
  lappend ::violations $message
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

proc is_scan_register {master} {
  expr {[is_register $master] && [$master findMTerm SCD] ne "NULL" \
          && [$master findMTerm SCE] ne "NULL"}
}

set strip_x [expr {[$die xMax] - round([$die dx] * $east_strip / 100.0)}]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

foreach {name value} $settings {
  if {![info exists ::env($name)]} {
    violation "setting $name is not given"
  } elseif {[llength $::env($name)] != [llength $value]} {
    violation "setting $name is $::env($name), the target is $value"
  } else {
    foreach given $::env($name) wanted $value {
      if {[string is double -strict $wanted] ? $given != $wanted : $given ne $wanted} {
        violation "setting $name is $::env($name), the target is $value"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set cell_area   0.0
set macro_area  0.0
set placed      0
set cells       {}
set macros      {}
set registers   {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]] \
              && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[$inst isPlaced]} {
      incr placed
    }
  }
  if {[is_register $master] && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[is_register $master]} {
    lappend registers $inst
  }
}

set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
set stage       [expr {$placed > 0 ? "placed" : "floorplan"}]

# The floorplan holds no spare cells yet: their planned area over this core
# (spare_plan.tcl) counts at the start, as they are placed with the logic.
if {$stage eq "floorplan" && $revision eq "base"} {
  source [file join [file dirname [info script]] spare_plan.tcl]
  lassign [spare_planned [$core dx] [$core dy]] spare_clusters spare_area
  set counted [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
  if {abs($counted - $start_utilization) > $utilization_band} {
    violation [format "utilization %.2f%% at the start with %.0f um2 of planned spare cells, the target is %.0f%% +- %.0f" \
                 $counted $spare_area $start_utilization $utilization_band]
  }
}
if {abs($aspect - $core_aspect) > 0.01} {
  violation [format "core aspect %.3f, the target is %.2f (east-west long)" $aspect $core_aspect]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set row    [lindex [$block getRows] 0]
set site_x [[$row getSite] getWidth]
set row_y  [[$row getSite] getHeight]

set bank_count 0
foreach bank_row $bank_rows {
  incr bank_count [lindex $bank_row 0]
}
if {[llength $macros] != $bank_count} {
  violation "[llength $macros] macros, the floorplan has $bank_count"
}

set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    violation "macro $name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    violation "macro $name is [$inst getOrient], only R0 and MX are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    violation "macro $name leaves the core"
  }
  if {[$box xMax] > $strip_x} {
    violation "macro $name reaches x = [microns [$box xMax]] um, into the east strip from [microns $strip_x] um"
  }
  if {([$box xMin] - [$core xMin]) % $site_x != 0 || ([$box yMin] - [$core yMin]) % $row_y != 0} {
    violation "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) is off the placement grid"
  }
  lappend keepouts [list $name \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    [list [expr {[$box xMin] - round($end_halo * $dbu)}] [expr {[$box yMin] - round($edge_halo * $dbu)}] \
          [expr {[$box xMax] + round($end_halo * $dbu)}] [expr {[$box yMax] + round($edge_halo * $dbu)}]]]
}

# Rows and their orientation, north to south
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] [$inst getOrient]
}
set row_keys [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_keys] != [llength $bank_rows]} {
  violation "macros stand in [llength $row_keys] rows, the floorplan has [llength $bank_rows]"
} else {
  foreach y $row_keys bank_row $bank_rows {
    lassign $bank_row count orientation
    set found [dict get $rows $y]
    if {[llength $found] != $count || [lsort -unique $found] ne $orientation} {
      violation "row at y = [microns $y] um holds $found, the floorplan has $count in $orientation"
    }
  }
}

# Halos between macros
foreach first $keepouts {
  foreach second $keepouts {
    if {[lindex $first 0] ne [lindex $second 0] && [overlaps [lindex $first 2] [lindex $second 1]]} {
      violation "macro [lindex $second 0] lies in the halo of [lindex $first 0]"
    }
  }
}

# Halos against placed cells
if {$stage eq "placed"} {
  set intruders 0
  set example   ""
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      if {[overlaps $cell_box [lindex $keepout 2]]} {
        incr intruders
        set example "[$inst getName] by [lindex $keepout 0]"
        break
      }
    }
  }
  if {$intruders > 0} {
    violation "$intruders cells lie in macro halos, such as $example"
  }
  if {$placed != [llength $cells]} {
    violation "[expr {[llength $cells] - $placed}] cells are not placed"
  }
}

# Bank registers within the band along their macro's pin edge
if {$stage eq "placed"} {
  set band [expr {round($register_band * $dbu)}]
  foreach inst $macros {
    set box    [$inst getBBox]
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set far    0
    set count  0
    foreach register $registers {
      if {[string first $prefix [$register getName]] != 0} {
        continue
      }
      incr count
      set cell [$register getBBox]
      if {[$inst getOrient] eq "R0"} {
        set near     [expr {[$box yMin] - [$cell yMax]}]
        set distance [expr {[$box yMin] - [$cell yMin]}]
      } else {
        set near     [expr {[$cell yMin] - [$box yMax]}]
        set distance [expr {[$cell yMax] - [$box yMax]}]
      }
      if {$near < 0 || $distance > $band || [$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} {
        incr far
        set example [$register getName]
      }
    }
    if {$count == 0} {
      violation "macro [$inst getName] has no port registers"
    } elseif {$far > 0} {
      violation "$far of $count registers of [$inst getName] lie beyond [format %.0f $register_band] um of its pins, such as $example"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set west_macro [$core xMax]
foreach inst $macros {
  set west_macro [expr {min($west_macro, [[$inst getBBox] xMin])}]
}

set edge_pins {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    violation "port $name has no pin"
    continue
  }

  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          violation "supply pin $name on $layer, the target is $supply_pin_layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        violation "pin $name on $layer, above $top_signal_layer"
      }
    }
  }
  if {$supply} {
    continue
  }

  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    violation "pin $name is not on the die edge"
    continue
  }
  dict lappend edge_pins $edge [list $along $name]

  set wanted ""
  foreach {pattern side} $port_edges {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    violation "port $name has no edge in the floorplan"
  } elseif {$edge ne $wanted} {
    violation "pin $name is on the $edge edge, the floorplan puts it $wanted"
  }
  if {$edge in {north south} && $along >= $strip_x} {
    violation "pin $name at x = [microns $along] um lies in the east strip"
  }
  if {$name in $corner_ports && $along >= $west_macro} {
    violation "pin $name at x = [microns $along] um is east of the macros, not in the south-west corner"
  }
}

# Clocks and resets are the westmost pins of the south edge
set south_order {}
foreach pin [lsort -integer -index 0 [dict get $edge_pins south]] {
  lappend south_order [lindex $pin 1]
}
if {[lsort [lrange $south_order 0 [expr {[llength $corner_ports] - 1}]]] ne [lsort $corner_ports]} {
  violation "the westmost south pins are [lrange $south_order 0 3], not $corner_ports"
}

# Stub pins stand in one group in name order
set east_order {}
foreach pin [lsort -integer -index 0 [dict get $edge_pins east]] {
  lappend east_order [lindex $pin 1]
}
if {$east_order ne [lsort -dictionary $east_order]} {
  violation "east pins are not one group in name order"
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]}]} {
    violation "supply net [$net getName] is not connected throughout"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $chip_layer} {
        violation "supply net [$net getName] uses $chip_layer, which the chip owns"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Follows a net back through buffers and inverters to the port or register
# pin that drives it.
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
        break
      }
    }
    if {$source eq ""} {
      return {}
    }
    set inst [$source getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[is_register [$inst getMaster]] || [llength $inputs] != 1} {
      return [list inst $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Follows a clock net back through buffers, inverters and clock gates to
# its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver_of $net]
    if {[lindex $source 0] eq "port"} {
      return [lindex $source 1]
    }
    if {[lindex $source 0] ne "inst"} {
      return ""
    }
    set inst [lindex $source 1]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm CLK] getNet]
  }
  return ""
}

# Synchronizer first stages (sync_2ff and reset_sync)
proc is_first_stage {inst} {
  regexp {\.meta(\$|$)} [$inst getName]
}

set plain      0
set stray      0
set stitched   0
set enable_of  [dict create]
foreach inst $registers {
  set master [$inst getMaster]
  if {![is_scan_register $master]} {
    incr plain
    set example_plain [$inst getName]
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL"} {
    set root {}
  } elseif {[dict exists $enable_of $enable]} {
    set root [dict get $enable_of $enable]
  } else {
    set root [driver_of $enable]
    dict set enable_of $enable $root
  }
  if {$root ne {port scan_en}} {
    incr stray
    set example_stray [$inst getName]
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$plain > 0} {
  violation "$plain registers are not scan flops, such as $example_plain"
}

# Spare flops (spare_*) stay out of the chains and the clock tree until an
# ECO uses one: every input on a spare tie net, the output open.
set spare_wired 0
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr spare_wired
      set example_spare "[$inst getName] output on [$net getName]"
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      incr spare_wired
      set example_spare "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
if {$spare_wired > 0} {
  violation "$spare_wired pins of spare flops are wired into the logic, such as $example_spare"
}
if {$stray > 0} {
  violation "$stray scan flops take SCE from elsewhere than scan_en, such as $example_stray"
}

# Chains run from scan_in[n] to scan_out[n], hold every register once, stay
# on one clock and end on no synchronizer first stage
set chains "not stitched"
if {$stitched > 0} {
  set chains        0
  set chain_lengths {}
  set visited       [dict create]
  set port_of       [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
      violation "port scan_out\[$chain\] is missing"
      continue
    }
    set source [driver_of [$output getNet]]
    set length 0
    set clocks [dict create]
    while {[lindex $source 0] eq "inst"} {
      set inst [lindex $source 1]
      if {![is_scan_register [$inst getMaster]]} {
        violation "chain $chain passes through [$inst getName]"
        break
      }
      if {[dict exists $visited [$inst getName]]} {
        violation "[$inst getName] is in two chains or a loop"
        break
      }
      if {$length == 0 && [is_first_stage $inst]} {
        violation "chain $chain ends on the synchronizer first stage [$inst getName]"
      }
      set clock_net [[$inst findITerm CLK] getNet]
      if {![dict exists $port_of $clock_net]} {
        dict set port_of $clock_net [clock_port $clock_net]
      }
      dict set clocks [dict get $port_of $clock_net] [$inst getName]
      dict set visited [$inst getName] $chain
      incr length
      set source [driver_of [[$inst findITerm SCD] getNet]]
    }
    if {[dict exists $clocks ""]} {
      violation "chain $chain has [dict get $clocks {}] on a clock that leads to no port"
    }
    if {[dict size $clocks] > 1} {
      set examples {}
      dict for {clock inst} $clocks {
        lappend examples "$inst on '$clock'"
      }
      violation "chain $chain mixes clock domains: [join $examples {, }]"
    }
    if {$source ne [list port "scan_in\[$chain\]"]} {
      violation "chain $chain ends at [lindex $source end] after $length flops, not at scan_in\[$chain\]"
    } else {
      incr chains
      lappend chain_lengths "$length on [join [dict keys $clocks] /]"
    }
  }
  if {[dict size $visited] != [llength $registers]} {
    violation "chains hold [dict size $visited] of [llength $registers] registers"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Floorplan check of %s (%s, %s revision)" [file tail $::env(CHECK_DEF)] $stage $revision]
puts [format "  core          %s x %s um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
puts [format "  utilization   %.2f%%" $utilization]
if {[info exists counted]} {
  puts [format "  with spares   %.2f%% (%d planned clusters, %.0f um2)" $counted $spare_clusters $spare_area]
}
puts [format "  macros        %d in %d rows" [llength $macros] [llength $row_keys]]
puts [format "  registers     %d, %d scan flops, chains %s" \
        [llength $registers] [expr {[llength $registers] - $plain}] $chains]
puts [format "  spare flops   %d" [llength $spare_flops]]
if {[info exists chain_lengths] && [llength $chain_lengths] > 0} {
  puts "  chain flops   [join $chain_lengths {, }]"
}

if {[llength $violations] > 0} {
  foreach message $violations {
    puts "FAIL: $message"
  }
  puts "Floorplan check failed: [llength $violations] of its targets missed"
  exit 1
}
puts "Floorplan check passed"
exit 0
