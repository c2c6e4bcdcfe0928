# ============================================================================
# spare_plan.tcl  Planned count and area of the spare cells of a core
# ============================================================================

# The spare plan of runs/spares.rst, as the outline, the utilization and
# floorplan checks and spares.tcl share it. A core of dx x dy gets a grid of
# ceil(dx / SPARE_PITCH) x ceil(dy / SPARE_PITCH) clusters, so that no tile
# is wider or taller than the pitch, and SPARE_DENSE_EXTRA clusters more in
# the densest tiles. A cluster is one cell of each of SPARE_CELLS and one
# SPARE_TIE for every SPARE_TIE_FANOUT of their inputs. Clusters that
# spares.tcl adds to reach far cells (SPARE_REACH) are not planned here; it
# reports them.

# Grid counts of a core, lengths in database units
proc spare_grid {dx dy} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
  list [expr {max(1, int(ceil($dx / $pitch - 1e-9)))}] [expr {max(1, int(ceil($dy / $pitch - 1e-9)))}]
}

# Area of one cluster in um2, and its cell count, ties included
proc spare_cluster {} {
  set db  [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area   0.0
  set cells  0
  set inputs 0
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 931 "Spare cells: no master $name."
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set tie [$db findMaster $::env(SPARE_TIE)]
  if {$tie eq "NULL"} {
    utl::error FLW 931 "Spare cells: no master $::env(SPARE_TIE)."
  }
  set ties [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  set area [expr {$area + $ties * double([$tie getWidth]) * [$tie getHeight] / ($dbu * $dbu)}]
  list $area [expr {$cells + $ties}]
}

# Planned clusters and area (um2) of a core of dx x dy database units
proc spare_planned {dx dy} {
  lassign [spare_grid $dx $dy] nx ny
  lassign [spare_cluster] area cells
  set clusters [expr {$nx * $ny + $::env(SPARE_DENSE_EXTRA)}]
  list $clusters [expr {$clusters * $area}] [expr {$clusters * $cells}]
}
