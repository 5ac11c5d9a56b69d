source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -skip_io -timing_driven -routability_driven
report_design_area

save_stage
