# ============================================================================
# eco.tcl  Metal-only change on the routed layout
# ============================================================================

# Run by make in the flow variant eco of each revision. It reads the
# released final database of the revision (ECO_START) and the slow and fast
# parasitics that its final report extracted (ECO_SPEF_DIR), makes the edits
# of ECO_EDITS on spare cells only, and routes the touched nets again:
#
#   global_route -start_incremental, the edits, odb::dbWire_destroy on every
#   net whose pins changed, global_route -end_incremental, detailed_route.
#
# No cell is added, removed, moved or resized, so the base layers stay as
# released; fill cells stay where they are. The result is written as the
# variant's 6_1_fill.odb with the release's SDC, from which the stock final
# report and GDS steps run.
#
# The edit script uses the procedures below. Each returns or records what it
# touched; a spare is taken only if none of its outputs is connected.

set start    $::env(ECO_START)
set sdc_file $::env(ECO_SDC)
set edits    $::env(ECO_EDITS)
foreach file [list $start $sdc_file $edits] {
  if {![file readable $file]} {
    utl::error FLW 950 "ECO: cannot read $file."
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $start
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# The released layout's own extraction, one file per corner, which its
# final report wrote with the sign-off's engine and rules
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/6_final_$corner.spef
  if {![file readable $spef]} {
    utl::error FLW 951 "ECO: no $corner SPEF $spef."
  }
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::eco_nets  [dict create]
set ::eco_cells [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_nets [$net getName] $net
  }
}

# True if no output of the instance is connected
proc eco_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# The unused spare of this master nearest to x y (um); its dont_touch and
# that of its tie nets are cleared, since its pins are about to change.
proc eco_spare {master x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[dict exists $::eco_cells [$inst getName]] || ![eco_unused $inst]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set d [expr {hypot($ix - $x, $iy - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "ECO: no unused spare $master."
  }
  return [eco_take [lindex $best 0]]
}

proc eco_take {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
  dict set ::eco_cells [$inst getName] $inst
  return $inst
}

# Moves an instance pin to a net; both the old and the new net are touched.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "ECO: [$inst getName] has no pin $pin."
  }
  if {[$iterm isOutputSignal] && ![string match spare_* [$inst getName]]} {
    utl::error FLW 954 "ECO: output [$inst getName]/$pin is not a spare's."
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# A new signal net for the edit
proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 955 "ECO: net $name exists."
  }
  $net setSigType SIGNAL
  return $net
}

# ----------------------------------------------------------------------------
# Edits and routing
# ----------------------------------------------------------------------------

set before_cells [llength [$block getInsts]]
set before_setup [worst_slack -max]
set before_hold  [worst_slack -min]

global_route -start_incremental
source $edits

foreach name [lsort [dict keys $::eco_nets]] {
  set net [dict get $::eco_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
utl::info FLW 956 "ECO: [dict size $::eco_cells] spare cells used, [dict size $::eco_nets] nets touched: [lsort [dict keys $::eco_nets]]"

set spares_left 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]] && [eco_unused $inst]} {
    incr spares_left
  }
}
utl::info FLW 959 "ECO: $spares_left spare logic cells left unused"

if {[llength [$block getInsts]] != $before_cells} {
  utl::error FLW 957 "ECO: the edits changed the cell count from $before_cells to [llength [$block getInsts]]."
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The stock final report extracts the whole layout again and times it.
utl::info FLW 958 [format "ECO: worst setup %.3f ns and hold %.3f ns before the edit (the release's extraction)" \
                     $before_setup $before_hold]

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $sdc_file $::env(RESULTS_DIR)/6_1_fill.sdc
