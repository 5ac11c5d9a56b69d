set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# Before routing the flow's SDC gives the guide start and tag inputs 60 ps less than their budget. The eco on the
# routed layout times them against the budget itself, as sign-off does.
set_input_delay {*}[at_mean_arrival clk] -max $::env(ECO_GUIDE_INPUT_DELAY) [get_ports {lum_tuser* lum_tvalid}]

remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the eco:"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# the router's own routed repair where the tool settings give one, else a single incremental round
if {[info exists ::env(PNR_ECO_REPAIR)] && $::env(PNR_ECO_REPAIR) ne ""} {
  source $::env(PNR_ECO_REPAIR)
  eco_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $reports/6_2_eco_drc.rpt
} else {
  array unset master_of
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set master_of([$inst getName]) [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  set before_hold [cell_count]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  puts "eco hold buffers: [expr {[cell_count] - $before_hold}]"

  # cells that stand stay locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [expr {[array size master_of] - [llength $locked]}] cells new, resized or moved"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_2_eco_drc.rpt
}

if {[report_reserved_m7] != 0} {
  error "eco: wires on the reserved M7 bands"
}

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the eco:"
report_timing_summary
report_sram_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares
report_hold_buffers

save_stage
