# The hand-off SPEF comes from OpenROAD's extractor on the final DEF. The layout tool's own extractor reads 6%
# more capacitance from the same rules and layout (runs/handoff_spef.rst).
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Via resistance comes from the platform's RC settings, in their units. The rest of that file sets
# estimates for placement, which need libraries.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
  }
}
close $settings

# one model in the rules, so one SPEF for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
