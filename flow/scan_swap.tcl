# ============================================================================
# scan_swap.tcl  Every register becomes its scan flop
# ============================================================================

proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

proc is_scan_register {master} {
  expr {[is_register $master] && [$master findMTerm SCD] ne "NULL"}
}

set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The kit names each scan flop after its plain twin with an s in front
# (sg13g2_dfrbp_1, sg13g2_sdfrbp_1). The scan flops have two pins more,
# which dbInst swapMaster refuses, so each register is built anew under its
# own name and reconnected. SCD stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master] || [is_scan_register $master]} {
    continue
  }

  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin eq "NULL" || ![is_scan_register $twin]} {
    error "no scan flop for [$master getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped registers replaced by scan flops"
