# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location in each domain
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set ::chain_count   $::env(SCAN_CHAINS)
set ::domain_clocks {bunch bx_clk core clk}
set ::chain_file    [file join $::env(RESULTS_DIR) scan_chains.txt]
set ::open_outputs  0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_scan_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" \
          && [$master findMTerm SCD] ne "NULL"}
}

# Synchronizer first stages (sync_2ff and reset_sync) may sit inside a
# chain, but their Q must feed only the next stage in operation, so no
# chain ends on one.
proc is_first_stage {inst} {
  regexp {\.meta(\$|$)} [$inst getName]
}

# ----------------------------------------------------------------------------
# Locations
# ----------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips its placement
# without pins. One is run here so that every flop has a location.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan stitch: $unplaced cells unplaced, global placement first"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to
# its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set port_of  [dict create]
set flops_of [dict create]
foreach {domain clock} $::domain_clocks {
  dict set flops_of $domain {}
}
foreach inst [$block getInsts] {
  if {![is_scan_register [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $port_of $net]} {
    dict set port_of $net [clock_port $net]
  }
  set port [dict get $port_of $net]
  set domain ""
  foreach {name clock} $::domain_clocks {
    if {$port eq $clock} {
      set domain $name
    }
  }
  if {$domain eq ""} {
    error "scan stitch: [$inst getName] is clocked from '$port', no domain"
  }
  set box [$inst getBBox]
  dict lappend flops_of $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                            [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# The bunch domain gets its share of the chains by flop count, rounded,
# and takes the lowest chain numbers (the SDC constrains them so).
set total 0
foreach {domain clock} $::domain_clocks {
  incr total [llength [dict get $flops_of $domain]]
}
set bunch_count [llength [dict get $flops_of bunch]]
set bunch_chains [expr {round(double($::chain_count) * $bunch_count / $total)}]
set bunch_chains [expr {max(1, min($::chain_count - 1, $bunch_chains))}]
set chains_of [dict create bunch $bunch_chains core [expr {$::chain_count - $bunch_chains}]]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over bands of height band, up the west half and down the east
# half, so that a chain starts and ends at its south edge.
proc serpentine {flops band upward} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc bounding_area {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
    lappend ys [lindex $flop 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {max(1.0, double([lindex $xs end] - [lindex $xs 0])) \
          * max(1.0, double([lindex $ys end] - [lindex $ys 0]))}
}

# A band of about 1.7 flop pitches balances the east-west runs against the
# zigzag inside a band.
proc order_stripe {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set west  [lrange $flops 0 [expr {$half - 1}]]
  set east  [lrange $flops $half end]
  set order {}
  foreach part [list $west $east] upward {1 0} {
    if {[llength $part] == 0} {
      continue
    }
    set band [expr {max(1, int(1.7 * sqrt([bounding_area $part] / [llength $part])))}]
    lappend order {*}[serpentine $part $band $upward]
  }
  return $order
}

# Stripes of equal count, west to east
set chains {}
foreach {domain clock} $::domain_clocks {
  set flops [lsort -integer -index 1 [dict get $flops_of $domain]]
  set count [dict get $chains_of $domain]
  set size  [llength $flops]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $size / $count}]
    set last  [expr {($stripe + 1) * $size / $count - 1}]
    set order [order_stripe [lrange $flops $first $last]]

    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [is_first_stage [lindex $order $end 0]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: a $domain chain holds only synchronizer first stages"
    }
    set tail  [lindex $order $end]
    set order [lreplace $order $end $end]
    lappend order $tail

    lappend chains [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. The port is taken off that net, and the tie
# cell and the buffers behind it are removed once they drive nothing else.
proc release_output {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads  0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne ""} {
      set inst   [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] > 1} {
        error "scan stitch: $name is driven by logic ([$inst getName])"
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
  return $bterm
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[incr ::open_outputs]"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set record [open $::chain_file w]
puts $record "# chain domain length, then its flops from scan_in to scan_out"
set wire_total 0.0
set chain 0
foreach entry $chains {
  lassign $entry domain order
  set previous [port_net $block "scan_in\[$chain\]"]
  set length   0.0
  set last_x   ""
  foreach flop $order {
    lassign $flop inst x y
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      [$inst findITerm SCD] disconnect
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
    if {$last_x ne ""} {
      set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    }
    set last_x $x
    set last_y $y
  }
  [release_output $block "scan_out\[$chain\]"] connect $previous

  puts $record "chain $chain $domain [llength $order]"
  foreach flop $order {
    puts $record [string map {\\[ [ \\] ]} [[lindex $flop 0] getName]]
  }
  puts [format "Scan stitch: chain %d  %-5s  %5d flops  %8.0f um between flops" \
          $chain $domain [llength $order] $length]
  set wire_total [expr {$wire_total + $length}]
  incr chain
}
close $record

puts [format "Scan stitch: %d flops in %d chains (bunch %d, core %d), %.0f um, list in %s" \
        $total $::chain_count $bunch_chains [dict get $chains_of core] $wire_total $::chain_file]
