set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# the guide inputs against their budget itself, as sign-off times them
set_input_delay {*}[at_mean_arrival clk] -max $::env(ECO_GUIDE_INPUT_DELAY) [get_ports {lum_tuser* lum_tvalid}]

set stage_dir [file dirname $::env(OUT_DB)]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# Repair reaches only what the patch built or rewired: every other cell and net is dont_touch, so that
# buffers go only on the patched nets and only the new cells are resized.
set new_cells [read_names $stage_dir/7_1_new_cells.txt]
set patched_nets [read_names $stage_dir/7_1_rerouted_nets.txt]
array set free {}
foreach name $new_cells {
  set free(cell:$name) 1
}
foreach name $patched_nets {
  set free(net:$name) 1
}
set held_cells 0
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
  }
  if {![info exists free(cell:[$inst getName])] && ![[$inst getMaster] isFiller]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
  if {![info exists free(net:[$net getName])] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "eco repair: $held_cells cells and $held_nets nets held, [llength $new_cells] cells and [llength $patched_nets] nets free"

remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the repair:"
report_timing_summary

# cells of the start layout stay locked, so that only the patch's cells and new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

file mkdir $stage_dir/reports
if {[info exists ::env(PNR_ECO_REPAIR)] && $::env(PNR_ECO_REPAIR) ne ""} {
  source $::env(PNR_ECO_REPAIR)
  eco_repair $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $stage_dir/reports/7_2_eco_repair_drc.rpt
} else {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/reports/7_2_eco_repair_drc.rpt
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

if {[report_reserved_m7] != 0} {
  error "eco: wires on the reserved M7 bands"
}

# cells that the repair added, for the record
set added 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![[$inst getMaster] isFiller] && ![info exists free(cell:[$inst getName])]} {
    incr added
  }
}
puts "eco repair: $added cells added"

# back to the dont_touch of the start layout
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "eco repair: dont_touch kept on [llength $kept_cells] cells and [llength $kept_nets] nets of the start layout"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the repair:"
report_timing_summary
report_sram_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares

save_stage
