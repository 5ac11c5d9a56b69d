# one corner and mode a session, since with several corners loaded every view gets
# the slow corner's clock-to-output
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

# the plain SDC of the mode and corner without set_driving_cell, which the model would count into every arc
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_FILE)
