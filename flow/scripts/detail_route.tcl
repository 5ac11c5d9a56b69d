set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# M1 serves only to reach the cells' pins
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/5_2_route_drc.rpt
check_placement -verbose

report_wire_length -summary -detailed_route
if {[report_reserved_m7] != 0} {
  error "detailed route: wires on the reserved M7 bands"
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "as routed, extracted:"
report_timing_summary
report_sram_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
