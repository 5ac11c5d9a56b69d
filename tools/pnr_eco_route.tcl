# routing faults of a routed database: open or broken wires, and the lines of the router's own rule check,
# whose report is empty when it finds nothing
proc eco_route_faults {drc_report} {
  drt::check_drc -output_file $drc_report
  set faults [check_wiring]
  if {[file size $drc_report] > 0} {
    set report [open $drc_report]
    set lines [llength [split [string trim [read $report]] "\n"]]
    close $report
    puts "eco: $lines lines in the rule check report $drc_report"
    incr faults $lines
  }
  return $faults
}
