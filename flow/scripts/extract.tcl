source $::env(FLOW_SCRIPTS)/load.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
