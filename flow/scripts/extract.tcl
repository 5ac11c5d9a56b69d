source $::env(FLOW_SCRIPTS)/load.tcl

# One SPEF serves every corner only while the rules hold a single RC model.
set rules [open $::env(RCX_RULES)]
set models [regexp -all -line {^DensityModel\s} [read $rules]]
close $rules
if {$models != 1} {
  error "extract: $::env(RCX_RULES) holds $models RC models, so each corner needs its own SPEF"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
