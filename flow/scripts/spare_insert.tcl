# Revision B: spare cell groups in the routed release 1.3 layout. Every cell of release 1.3 stays locked in its place
# with its master; fill cells are removed here and inserted again by the next stage. The group plan (SPARE_PLAN, from
# scripts/spare_plan.py) gives each group's centre, region and whether it carries pclk flops.
set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(PNR_ECO_ROUTE)

set stage_dir [file dirname $::env(OUT_DB)]

# The start must be the signed-off release 1.3 layout: its DEF, written again from the database, must match the
# recorded checksum byte for byte.
set start_def $stage_dir/start.def
write_def $start_def
set digest [lindex [exec sha256sum $start_def] 0]
set record [open $::env(SPARE_START_SHA256)]
set recorded [lindex [read $record] 0]
close $record
file delete $start_def
if {$digest ne $recorded} {
  error "spare: the start database is not the recorded release 1.3 layout (DEF sha256 $digest, recorded $recorded)"
}
puts "spare: start database matches the recorded release 1.3 layout, DEF sha256 $digest"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the clock port above a leaf net, and whether a clock gate stands in between
proc clock_root {net} {
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain successors: scan flops of release 1.3 by clock, with their leaf's gating
set root_of_net {}
set successors {clk {} pclk {}}
set gated_leaf {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![dict exists $root_of_net $name]} {
    dict set root_of_net $name [clock_root $clock_net]
  }
  lassign [dict get $root_of_net $name] root gated
  if {$root eq "clk" || $root eq "pclk"} {
    dict lappend successors $root $inst
    dict set gated_leaf [$inst getName] $gated
  }
}
puts "spare: [llength [dict get $successors clk]] clk and [llength [dict get $successors pclk]] pclk scan flops"

# the plan
set plan_file [open $::env(SPARE_PLAN)]
set plan {}
set header {}
foreach line [split [read $plan_file] "\n"] {
  if {$line eq ""} {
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
  error "spare: the plan $::env(SPARE_PLAN) names no group"
}

# each group's cells, by kind
set group_kinds {
  dff   SDFHx1_ASAP7_75t_R 2
  inv   INVx1_ASAP7_75t_R 4
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R 1
  xor2  XOR2x1_ASAP7_75t_R 1
  buf   BUFx4f_ASAP7_75t_R 1
}
# near the APB registers the pclk flops come with a second held bit's mux and inverters, and with twice the sticky
# bit and read-data gates, since a change there meets both crossings and the registers at once
set pclk_kinds {
  dff   SDFHx1_ASAP7_75t_R 2
  pdff  SDFHx1_ASAP7_75t_R 2
  inv   INVx1_ASAP7_75t_R 6
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R 4
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  ao22  AO22x1_ASAP7_75t_R 2
  xor2  XOR2x1_ASAP7_75t_R 1
  buf   BUFx4f_ASAP7_75t_R 1
}
set db [ord::get_db]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]

set existing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set existing [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
}

remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the spare cells:"
report_timing_summary

global_route -start_incremental

# every group's cells start at its centre and the legalizer moves only them
set spares {}
foreach row $plan {
  set group spare_g[dict get $row group]
  set x [dbu [dict get $row x]]
  set y [dbu [dict get $row y]]
  set kinds $group_kinds
  if {[dict get $row pclk]} {
    set kinds $pclk_kinds
  }
  set tie [odb::dbInst_create $block $tie_master ${group}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${group}_tie_net]
  [$tie findITerm L] connect $tie_net
  foreach {kind master_name count} $kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL"
            && [lsearch -exact {SI SE CLK} [[$iterm getMTerm] getName]] < 0} {
          $iterm connect $tie_net
        }
      }
      dict lappend spares $group [list $kind $inst]
    }
  }
}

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

# Spare flops go into a chain in pairs ahead of the nearest scan flop of their domain and take its clock leaf and
# scan_en nets, so that the new links see no added skew in shift. A leaf behind a clock gate counts as
# SPARE_GATED_PENALTY farther, because a spare there captures only while that gate is open, and a leaf takes one
# pair at most, to keep the delay that the added pins put on its other sinks small.
set touched {}
set used_leaf {}
set chain_file [open $stage_dir/spare_chains.txt w]
dict for {group members} $spares {
  foreach {kind domain} {dff clk pdff pclk} {
    set flops {}
    foreach member $members {
      if {[lindex $member 0] eq $kind} {
        lappend flops [lindex $member 1]
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    lassign [centre [lindex $flops 0]] x y
    set best "NULL"
    set best_distance 0
    set best_cost 0
    foreach candidate [dict get $successors $domain] {
      if {[dict exists $used_leaf [[[$candidate findITerm CLK] getNet] getName]]} {
        continue
      }
      lassign [centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      set cost [expr {$distance + [dict get $gated_leaf [$candidate getName]] * [dbu $::env(SPARE_GATED_PENALTY)]}]
      if {$best eq "NULL" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "spare: no $domain scan flop for $group"
    }
    set clock_net [[$best findITerm CLK] getNet]
    dict set used_leaf [$clock_net getName] 1
    set enable_net [[$best findITerm SE] getNet]
    set scan_net [[$best findITerm SI] getNet]
    dict set touched [$clock_net getName] $clock_net
    dict set touched [$enable_net getName] $enable_net
    dict set touched [$scan_net getName] $scan_net
    [$best findITerm SI] disconnect
    set index 0
    foreach flop $flops {
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm SI] connect $scan_net
      set scan_net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $scan_net
      dict set touched [$scan_net getName] $scan_net
      incr index
    }
    [$best findITerm SI] connect $scan_net
    puts $chain_file [join [list $group $domain [$best getName] [$clock_net getName] \
      [expr {[dict get $gated_leaf [$best getName]] ? "gated" : "ungated"}] \
      [format %.1f [expr {double($best_distance) / [dbu 1]}]]] \t]
  }
  dict set touched ${group}_tie_net [$block findNet ${group}_tie_net]
}
close $chain_file

# the split nets and the new ones are routed again, and nothing else is
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $stage_dir/reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/reports/9_1_spare_drc.rpt
set faults [eco_route_faults $stage_dir/reports/9_1_spare_check.rpt]
if {$faults != 0} {
  error "spare: $faults routing faults after the insertion"
}
if {[report_reserved_m7] != 0} {
  error "spare: wires on the reserved M7 bands"
}
set nets_file [open $stage_dir/9_1_rerouted_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
puts "spare: [dict size $touched] nets routed"

# every cell of release 1.3 is where it was, with its master
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    continue
  }
  lassign [dict get $existing $name] status location master
  if {[$inst getPlacementStatus] ne $status || [$inst getLocation] ne $location
      || [[$inst getMaster] getName] ne $master} {
    puts "spare: $name of the start layout changed"
    incr moved
  }
  dict unset existing $name
}
foreach name [dict keys $existing] {
  puts "spare: $name of the start layout is gone"
  incr moved
}
if {$moved != 0} {
  error "spare: $moved cells of the start layout moved, changed or went"
}

set cells_file [open $stage_dir/9_1_spare_cells.txt w]
set count 0
dict for {group members} $spares {
  foreach member [concat [list [list tie [$block findInst ${group}_tie]]] $members] {
    set inst [lindex $member 1]
    lassign [centre $inst] x y
    puts $cells_file [join [list [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {double($x) / [dbu 1]}]] [format %.3f [expr {double($y) / [dbu 1]}]]] \t]
    incr count
  }
}
close $cells_file
puts "spare: $count cells added in [dict size $spares] groups"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the spare cells:"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares

save_stage
