# worst path to every endpoint under SLACK_LIMIT (ps) at SS with the constraints in SDC_FILE, for
# scripts/path_classes.py: placed designs with estimated wires, routed ones with SPEF_FILE
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set clock_tree_built 1
}
source $::env(FLOW_SCRIPTS)/load.tcl

if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
# the port budgets count from the mean clock arrival, so the constraints are read again with the wires in
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_tns -max

set out [open $::env(ENDPOINTS_FILE) w]
puts $out "slack\tstart\tend"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_LIMIT)]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $out [format "%.1f\t%s\t%s" [sta::time_sta_ui [$path slack]] $start $end]
}
close $out
puts "path classes: [llength $paths] endpoints under $::env(SLACK_LIMIT) ps"
