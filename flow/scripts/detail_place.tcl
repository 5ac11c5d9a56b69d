source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# a buffer at every port, after stitching has joined the scan ports
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
puts "as placed:"
report_worst_slack -max
report_tns

# setup at the slow corner under ideal clocks, scan flops in place
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_pin_swap
  detailed_placement
}
optimize_mirroring
check_placement -verbose
report_design_area

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# threshold voltage shares by cell count, taps and macros left out
array unset flavors
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TAPCELL} $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    continue
  }
  incr flavors($flavor)
  incr cells
}
foreach flavor [lsort [array names flavors]] {
  puts [format "cells %-3s %6d  %5.1f%%" $flavor $flavors($flavor) [expr {100.0 * $flavors($flavor) / $cells}]]
}

save_stage
