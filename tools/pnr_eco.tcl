# Each round repairs setup and hold on extracted wires, routes the changed nets and extracts again, and a round
# that gains too little is undone, so unchanged cells need no locking here.
proc eco_repair {setup_margin hold_margin drc_report} {
  repair_routed_timing -rounds 3 -more_rounds -all_gains \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

  # routing faults after the last round
  drt::check_drc -output_file $drc_report
  set faults [check_wiring]
  if {$faults != 0} {
    error "eco: $faults wiring faults after the routed repair"
  }
}
