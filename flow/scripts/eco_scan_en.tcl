# Release 1.3: hold repair of the scan_en paths on the release 1.1 layout. The plan (scripts/eco_scan_en_plan.py,
# ECO2_PLAN) names the scan_en branches that are short of the hold target at FF and a delay cell for each; the
# cell goes ahead of the buffer that heads its branch, in free sites beside that buffer. Every existing cell keeps
# its master and place; the two nets at each new cell are routed again, and nothing else is. Timing is read with
# the release 1.3 shift constraints, which time scan_en (SDC_FILE, given by the make rule), at the slow and fast
# corners.
set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(PNR_ECO_ROUTE)

set stage_dir [file dirname $::env(OUT_DB)]

# The start must be the signed-off release 1.1 layout: its DEF, written again from the database, must match the
# recorded checksum byte for byte.
set start_def $stage_dir/start.def
write_def $start_def
set digest [lindex [exec sha256sum $start_def] 0]
set record [open $::env(ECO2_START_SHA256)]
set recorded [lindex [read $record] 0]
close $record
if {$digest ne $recorded} {
  error "eco_scan_en: the start database is not the recorded release 1.1 layout (DEF sha256 $digest, recorded $recorded)"
}
file delete $start_def
puts "eco_scan_en: start database matches the recorded release 1.1 layout, DEF sha256 $digest"

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_scan_en: no instance $name in the database"
  }
  return $inst
}

# the plan: one row a delay cell
set plan_file [open $::env(ECO2_PLAN)]
set plan {}
set header {}
foreach line [split [read $plan_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row {}
  foreach key $header value $fields {
    dict set row $key $value
  }
  lappend plan $row
}
close $plan_file
if {[llength $plan] == 0} {
  error "eco_scan_en: the plan $::env(ECO2_PLAN) names no delay cell"
}

set existing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set existing [$inst getName] 1
  }
}

remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the ECO:"
report_timing_summary

global_route -start_incremental

# each delay cell drives the branch head's input alone, and starts beside the head
set touched {}
set index 0
foreach row $plan {
  set head [find_inst [dict get $row branch_head]]
  set input [$head findITerm A]
  if {$input eq "NULL"} {
    error "eco_scan_en: [dict get $row branch_head] has no input A"
  }
  set old_net [$input getNet]
  dict set touched [$old_net getName] $old_net
  lassign [$head getLocation] x y
  insert_buffer -buffer_cell [dict get $row delay_cell] -load_pins [get_pins "[$head getName]/A"] \
    -location [list [expr {double($x) / [ord::microns_to_dbu 1]}] [expr {double($y) / [ord::microns_to_dbu 1]}]] \
    -buffer_name eco2_scan_en_delay_${index}_ -net_name eco2_scan_en_delay_net_${index}_
  set new_net [[$head findITerm A] getNet]
  if {$new_net eq $old_net} {
    error "eco_scan_en: no delay cell ahead of [dict get $row branch_head]"
  }
  dict set touched [$new_net getName] $new_net
  incr index
}

# cells that stand stay locked, so that only the delay cells move to legal sites
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the nets at each delay cell are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $stage_dir/reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/reports/8_1_eco_scan_en_drc.rpt
set faults [eco_route_faults $stage_dir/reports/8_1_eco_scan_en_check.rpt]
if {$faults != 0} {
  error "eco_scan_en: $faults routing faults after the ECO"
}
if {[report_reserved_m7] != 0} {
  error "eco_scan_en: wires on the reserved M7 bands"
}
set nets_file [open $stage_dir/8_1_rerouted_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
puts "eco_scan_en: [dict size $touched] nets routed again"

# the new cells, for the record, and a check that no existing cell went
set new_cells {}
set gone 0
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    dict set existing [$inst getName] 2
  } elseif {![[$inst getMaster] isFiller]} {
    lappend new_cells $inst
  }
}
dict for {name state} $existing {
  if {$state != 2} {
    puts "eco_scan_en: $name of the start layout is gone"
    incr gone
  }
}
if {$gone != 0} {
  error "eco_scan_en: $gone cells of the start layout are gone"
}
set cells_file [open $stage_dir/8_1_new_cells.txt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads [llength [[$iterm getNet] getITerms]]
    }
  }
  puts $cells_file [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {double($x) / [ord::microns_to_dbu 1]}]] [format %.3f [expr {double($y) / [ord::microns_to_dbu 1]}]] \
    [expr {$loads - 1}]] \t]
}
close $cells_file
puts "eco_scan_en: [llength $new_cells] cells added"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the ECO:"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares

save_stage
