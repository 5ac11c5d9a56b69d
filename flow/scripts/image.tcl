foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells, macros, M7 stripes and the reserved M7 bands
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Layers/M7 true} \
  -display_option {Nets/Signal false} \
  -display_option {Blockages/* true} \
  $::env(IMAGE_FILE)
