# ============================================================================
# trunc_flag.tcl  STATUS bit 1 (TRUNC) on spare cells
# ============================================================================

# Sourced by the edit script of each revision inside eco.tcl, whose
# procedures eco_connect and eco_net it uses.
#
# TRUNC is TRUNCATED != 0 and is read through bit 1 of the read value, which
# release 1.3 computes as the inverted net at input B of the NOR
# (_041741_) that loads the answer into cfg_out_data[1]:
#
#   _006162_ = answer_take & !command_read & read_value[1]
#
# The patch replaces that input with
#
#   rest_n = !(read_value[1] | (read_addr == STATUS) & (TRUNCATED != 0))
#
# which is all of the change, because STATUS bit 1 read 0 before.

set ::trunc_block $block

# ----------------------------------------------------------------------------
# Gate forms on the spare cells
# ----------------------------------------------------------------------------

# Each form names a spare master, the pins that take the gate's inputs in
# order, and its output. Pins that no input names stay on the spare's
# tie-low net: an a21oi with B1 low is a NAND, an o21ai with A2 low a NAND,
# and a mux2 with A0 low an AND.
set ::trunc_forms [dict create \
  nor2  {{sg13g2_nor2_1 {A B} Y} {sg13g2_a21oi_1 {{A1 A2} B1} Y}} \
  nand2 {{sg13g2_nand2_1 {A B} Y} {sg13g2_o21ai_1 {A1 B1} Y} {sg13g2_a21oi_1 {A1 A2} Y}} \
  and2  {{sg13g2_mux2_1 {A1 S} X}} \
  inv   {{sg13g2_inv_1 {A} Y}} \
  a21oi {{sg13g2_a21oi_1 {A1 A2 B1} Y}}]

proc trunc_inst {name} {
  set inst [$::trunc_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "TRUNC patch: no instance $name."
  }
  return $inst
}

proc trunc_output {inst} {
  foreach pin {Q Y X} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 961 "TRUNC patch: [$inst getName] drives no net."
}

# Centre of the cells that drive the nets
proc trunc_centre {nets} {
  set x 0
  set y 0
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  return [list [expr {$x / [llength $nets]}] [expr {$y / [llength $nets]}]]
}

# Places one gate on the nearest unused spare that can form it, next to
# the drivers of its inputs, and returns its new output net.
proc trunc_gate {function name inputs} {
  lassign [trunc_centre $inputs] x y
  set best ""
  foreach form [dict get $::trunc_forms $function] {
    lassign $form master pins output
    foreach inst [$::trunc_block getInsts] {
      if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
          || [dict exists $::eco_cells [$inst getName]] || ![eco_unused $inst]} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $pins $output]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "TRUNC patch: no unused spare forms a $function."
  }
  lassign $best distance inst pins output
  eco_take $inst
  foreach pin_group $pins net $inputs {
    foreach pin $pin_group {
      eco_connect $inst $pin $net
    }
  }
  set net [eco_net $name]
  eco_connect $inst $output $net
  utl::info FLW 963 [format "TRUNC patch: %-5s %-22s on %-24s %4.0f um from its inputs" \
                       $function $name [$inst getName] [expr {$distance / $::dbu}]]
  return $net
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# TRUNCATED is counter 2, bits 32 to 47 of the counter array
set count {}
for {set bit 32} {$bit < 48} {incr bit} {
  lappend count [trunc_output [trunc_inst "u_config.count\[$bit\]\$_DFF_PP0_"]]
}
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend address [trunc_output [trunc_inst "u_config.read_addr\[$bit\]\$_DFFE_PP0P_"]]
}

# The answer's NOR and the read value it takes
set answer [trunc_inst _041741_]
set answer_pin [$answer findITerm B]
set read_n [$answer_pin getNet]
if {[[$answer getMaster] getName] ne "sg13g2_nor2_1" || [$read_n getName] ne "_006161_"} {
  utl::error FLW 964 "TRUNC patch: _041741_ is not the NOR of release 1.3 with _006161_ at B."
}
set flop [trunc_inst "u_config.cfg_out_data\[1\]\$_DFFE_PP0P_"]
set d_net [[$flop findITerm D] getNet]
set nets [list [trunc_output $answer]]
set path_ok 0
for {set depth 0} {$depth < 2 && !$path_ok} {incr depth} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$flop getName]} {
        set out [trunc_output [$iterm getInst]]
        lappend next $out
        if {[$out getName] eq [$d_net getName]} {
          set path_ok 1
        }
      }
    }
  }
  set nets $next
}
if {!$path_ok} {
  utl::error FLW 965 "TRUNC patch: _041741_ does not reach the D net of cfg_out_data\[1\] within two gates."
}

# ----------------------------------------------------------------------------
# TRUNCATED != 0
# ----------------------------------------------------------------------------

set level {}
foreach {a b} $count {
  lappend level [trunc_gate nor2 eco_trunc_or2_n[llength $level] [list $a $b]]
}
set pairs $level
set level {}
foreach {a b} $pairs {
  lappend level [trunc_gate nand2 eco_trunc_or4_[llength $level] [list $a $b]]
}
set pairs $level
set level {}
foreach {a b} $pairs {
  lappend level [trunc_gate nor2 eco_trunc_or8_n[llength $level] [list $a $b]]
}
set trunc [trunc_gate nand2 eco_trunc [list {*}$level]]

# ----------------------------------------------------------------------------
# Read address 0x0F
# ----------------------------------------------------------------------------

lassign $address a0 a1 a2 a3 a4 a5
set high_n [trunc_gate nand2 eco_status_a32_n [list $a3 $a2]]
set low_n  [trunc_gate nand2 eco_status_a10_n [list $a1 $a0]]
set ones   [trunc_gate nor2 eco_status_a3210 [list $high_n $low_n]]
set zeros  [trunc_gate nor2 eco_status_a54_n [list $a5 $a4]]
set status [trunc_gate and2 eco_status_read [list $ones $zeros]]

# ----------------------------------------------------------------------------
# Read value bit 1
# ----------------------------------------------------------------------------

set read  [trunc_gate inv eco_read_value1 [list $read_n]]
set rest  [trunc_gate a21oi eco_read_value1_n [list $status $trunc $read]]
eco_connect $answer B $rest
utl::info FLW 966 "TRUNC patch: [dict size $::eco_cells] spare cells, _041741_/B moved from _006161_ to [$rest getName]."
