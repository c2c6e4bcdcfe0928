# ============================================================================
# placed_image.tcl  Picture of a placed or routed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 1600 \
  -display_option {Nets/Signal false} \
  -display_option {Layers/Metal1 false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(IMAGE_FILE)
