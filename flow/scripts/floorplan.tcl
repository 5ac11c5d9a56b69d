source $::env(FLOW_SCRIPTS)/load.tcl

# outline
source $::env(OUTLINE_TCL)
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/keepouts.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl

save_stage
