# one mode at one corner, as sign-off times it: the mode's own constraints
# read after the extracted parasitics, clocks propagated
lassign [split $::env(VIEW) _] mode corner
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
# a release may give a mode other constraints (MODE_SDC_<mode>)
set sdc constraints/$::env(DESIGN_NAME).$mode.sdc
if {[info exists ::env(MODE_SDC_$mode)] && $::env(MODE_SDC_$mode) ne ""} {
  set sdc $::env(MODE_SDC_$mode)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [open $::env(REPORT_FILE) w]
foreach command [list \
    "report_worst_slack -$check" \
    "report_tns -$check" \
    "report_checks -path_delay $check -group_path_count 20 -format end" \
    "report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}" \
    "report_check_types -max_slew -max_capacitance -max_fanout -violators" \
    "report_clock_skew -[expr {$check eq "min" ? "hold" : "setup"}]" \
    "report_clock_latency"] {
  with_output_to_variable text $command
  puts $report "# $command"
  puts $report $text
}
close $report
