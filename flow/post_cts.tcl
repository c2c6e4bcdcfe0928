# ============================================================================
# post_cts.tcl  Constraints again on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Trunk fanout
# ----------------------------------------------------------------------------

# The tree builder hangs its top buffers, and some taps their clock gates,
# straight on a trunk net, which can leave more than the kit's eight loads
# there. Such loads are split into groups of eight by position, each behind a
# buffer at the group's centre.
set fanout_limit 8
set block        [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count  0

foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }

  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name  clock_split_$split_count
    incr split_count

    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $split_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch

    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 910 "Trunk fanout: $split_count buffers added"

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# SDC takes from the tree only once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)

estimate_parasitics -placement
source [file join [file dirname [info script]] sram_hold.tcl]
::sram_hold_margin 1
# Options of the tool's own, if any, come from tools/flow.mk
set repair_args [expr {[info exists ::env(REPAIR_ARGS_CTS)] ? $::env(REPAIR_ARGS_CTS) : ""}]
repair_timing_helper {*}$repair_args
::sram_hold_margin 0

detailed_placement
check_placement -verbose
