source $::env(FLOW_SCRIPTS)/load.tcl

# rows are cut around the macros by their halo, which is the keep-out
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

save_stage
