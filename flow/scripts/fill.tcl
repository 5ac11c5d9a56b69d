source $::env(FLOW_SCRIPTS)/load.tcl

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of every cell, fill included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage
