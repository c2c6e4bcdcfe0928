# ============================================================================
# trial.tcl  ECO trial: a register cloned into a spare flop, behind a spare
#            buffer
# ============================================================================

# An edit that leaves the function equal, so that the sign-off's equivalence
# check still holds, and that uses a spare flop and a spare gate:
#
# - Register R: a scan flop of the logic (not a spare) whose output drives
#   the most data loads, whose clock, reset and D nets have room for one
#   more load under the kit's fanout limit of 8, and with an unused spare
#   flop within ECO_TRIAL_REACH um.
# - The spare flop S nearest to R becomes R's clone: its D, clock and reset
#   pins join R's nets (the clock on R's leaf of the tree, the reset on the
#   core reset that R takes). SCE and SCD stay tied low, so S stays out of
#   the scan chains and always loads D, as R does in the functional mode.
# - The spare buffer B nearest to S drives, from S's output, the half of R's
#   data loads that lie nearest to S. Scan loads (SCD pins) stay on R, so the
#   chains keep their order.
#
# Procedures eco_spare, eco_connect and eco_net come from eco.tcl.

set reach [expr {$::env(ECO_TRIAL_REACH) * $dbu}]
set fanout_limit 8

proc trial_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Unused spare flops, for the reach test
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL" \
        && [eco_unused $inst]} {
    lappend spare_flops $inst
  }
}

set best ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$master findMTerm SCD] eq "NULL" \
        || [$master findMTerm RESET_B] eq "NULL"} {
    continue
  }
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} continue
  set data 0
  foreach iterm [trial_loads $q] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      incr data
    }
  }
  if {$data < 4} continue
  set room 1
  foreach pin {CLK RESET_B D} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] \
          || [llength [trial_loads $net]] >= $fanout_limit} {
      set room 0
    }
  }
  if {!$room} continue
  lassign [$inst getLocation] x y
  set near ""
  foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    set d [expr {hypot($sx - $x, $sy - $y)}]
    if {$near eq "" || $d < $near} {
      set near $d
    }
  }
  if {$near eq "" || $near > $reach} continue
  # the most data loads first, then the nearest spare
  if {$best eq "" || $data > [lindex $best 1] || ($data == [lindex $best 1] && $near < [lindex $best 2])} {
    set best [list $inst $data $near]
  }
}
if {$best eq ""} {
  utl::error FLW 960 "ECO trial: no register with room for a clone near a spare flop."
}
lassign $best reg data near
lassign [$reg getLocation] rx ry
utl::info FLW 961 [format "ECO trial: register %s with %d data loads, spare flop %.0f um away" \
                     [$reg getName] $data [expr {$near / $dbu}]]

set flop   [eco_spare [[$reg getMaster] getName] $rx $ry]
lassign [$flop getLocation] fx fy
set buffer [eco_spare $::env(ECO_TRIAL_BUFFER) $fx $fy]
utl::info FLW 962 "ECO trial: clone [$flop getName] ([[$flop getMaster] getName]), buffer [$buffer getName]"

foreach pin {D CLK RESET_B} {
  eco_connect $flop $pin [[$reg findITerm $pin] getNet]
}
set clone_q   [eco_net eco_trial_clone_q]
set clone_out [eco_net eco_trial_clone_out]
eco_connect $flop Q $clone_q
eco_connect $buffer A $clone_q
eco_connect $buffer X $clone_out

# The data loads nearest to the clone, half of them, move to the buffer
set q_net [[$reg findITerm Q] getNet]
set ranked {}
foreach iterm [trial_loads $q_net] {
  if {[[$iterm getMTerm] getName] eq "SCD"} continue
  lassign [[$iterm getInst] getLocation] lx ly
  lappend ranked [list [expr {hypot($lx - $fx, $ly - $fy)}] $iterm]
}
set ranked [lsort -real -index 0 $ranked]
set moved {}
foreach entry [lrange $ranked 0 [expr {$data / 2 - 1}]] {
  set iterm [lindex $entry 1]
  set load [$iterm getInst]
  eco_connect $load [[$iterm getMTerm] getName] $clone_out
  lappend moved "[$load getName]/[[$iterm getMTerm] getName]"
}
utl::info FLW 963 "ECO trial: [llength $moved] loads moved to the clone: $moved"
