# ============================================================================
# rcx_extract.tcl  Nominal extraction of a routed DEF with OpenRCX
# ============================================================================

# Run by OpenROAD (openroad -exit), not by the layout tool: the sign-off
# extracts with OpenROAD's OpenRCX and the platform's rules, and this script
# does the same on the final DEF, so that the flow's final timing reads the
# sign-off's wire values. The technology LEF gives the cut resistances
# (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohm), as in the
# sign-off. Inputs: RCX_DEF, RCX_SPEF, RCX_RULES, TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS.
foreach name {RCX_DEF RCX_SPEF RCX_RULES TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "rcx_extract: $name is not given"
    exit 2
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RCX_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx_extract: wrote $::env(RCX_SPEF)"
