set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# M5 to M7 carry no cell pins, so they keep a smaller share back than the pin
# layers, and M6 least, since over the banks it carries only straight runs
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(GRT_PIN_LAYERS) $::env(GRT_PIN_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) $::env(GRT_UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(GRT_CROSSBAR_LAYER) $::env(GRT_CROSSBAR_LAYER_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

file mkdir [file dirname $::env(OUT_DB)]/reports
global_route -congestion_report_file [file dirname $::env(OUT_DB)]/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "as routed:"
report_timing_summary

# repair on the routes, which are then brought up to date
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before_hold [cell_count]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "hold buffers: [expr {[cell_count] - $before_hold}]"
detailed_placement
global_route -end_incremental -congestion_report_file [file dirname $::env(OUT_DB)]/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "after repair:"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route
report_vt_shares

save_stage
