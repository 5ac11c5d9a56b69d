foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# cells by their M1 and M2 shapes, and the macros, without wires, fill or taps
save_image -width 1400 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Layers/M2 true} \
  -display_option {Nets/* false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  $::env(IMAGE_FILE)
