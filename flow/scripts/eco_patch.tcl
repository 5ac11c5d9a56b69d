set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# the guide inputs against their budget itself, as sign-off times them
set_input_delay {*}[at_mean_arrival clk] -max $::env(ECO_GUIDE_INPUT_DELAY) [get_ports {lum_tuser* lum_tvalid}]

set db [ord::get_db]
set stage_dir [file dirname $::env(OUT_DB)]

# The start must be the signed-off layout of the frozen release: its DEF, written again from the database, must
# match the recorded checksum byte for byte.
set start_def $stage_dir/start.def
write_def $start_def
set digest [lindex [exec sha256sum $start_def] 0]
set record [open $::env(ECO_START_SHA256)]
set recorded [lindex [read $record] 0]
close $record
if {$digest ne $recorded} {
  error "eco: the start database is not the recorded release layout (DEF sha256 $digest, recorded $recorded)"
}
file delete $start_def
puts "eco: start database matches the recorded release layout, DEF sha256 $digest"

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the patch:"
report_timing_summary

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# the net that a patch line names: a new net, a net of the database, a register's or macro's pin, or a port
proc target_net {kind args} {
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    old {
      return [find_net [lindex $args 0]]
    }
    pin {
      set iterm [[find_inst [lindex $args 0]] findITerm [lindex $args 1]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin [join $args /] has no net"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port [lindex $args 0] has no net"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference $kind"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# patch from the netlist comparison
set substituted {}
array set location {}
set existing_loads [dict create]
set new_cells {}
set touched [dict create]
set endpoints {}
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] "\n"]
close $patch

# setup slack at the driver of every net of the layout that the new logic reads, before the patch
array set driver_slack {}
foreach line $lines {
  if {[lindex $line 0] eq "connect" && [lindex $line 3] ne "new"} {
    set net [target_net {*}[lrange $line 3 end]]
    set driver [net_driver $net]
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set driver_slack([$net getName]) [expr {[llength $pin] ? [get_property $pin slack_max] : 0.0}]
  }
}

global_route -start_incremental

foreach line $lines {
  if {[llength $line] == 0} {
    continue
  }
  switch [lindex $line 0] {
    cell {
      lassign $line - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $line - name pin kind
      set net [target_net $kind {*}[lrange $line 4 end]]
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      $iterm connect $net
      dict set touched [$net getName] $net
      if {$kind ne "new"} {
        dict lappend existing_loads [$net getName] $iterm
      }
    }
    endpoint {
      lassign $line - name pin kind
      set iterm [[find_inst $name] findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
      }
      $iterm disconnect
      set net [target_net $kind {*}[lrange $line 4 end]]
      $iterm connect $net
      dict set touched [$net getName] $net
      lappend endpoints "$name/$pin"
    }
    substitute {
      lassign $line - old_name kind
      if {$kind ne "new"} {
        error "eco: a net can only be substituted by new logic: $line"
      }
      set root [find_net $old_name]
      set driver [net_driver $root]
      set old_inputs {}
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend old_inputs [$iterm getNet]
        }
      }
      $driver disconnect
      set net [target_net $kind {*}[lrange $line 3 end]]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      dict set touched [$root getName] $root
      foreach input $old_inputs {
        dict set touched [$input getName] $input
      }
      lappend substituted [$root getName]
    }
    default {
      error "eco: unparsed patch line: $line"
    }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $substituted] nets driven by new logic, [llength $endpoints] endpoints reconnected"

# logic that drives nothing any more, swept until none is left
proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc drives_nothing {inst} {
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set candidates {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lappend candidates [$iterm getInst]
  }
}
while {[llength $candidates] > 0} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[catch {$inst getName} name] || [$inst getMaster] eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {![drives_nothing $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs $net
      }
    }
    foreach iterm [output_iterms $inst] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict unset touched [$net getName]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      dict set touched [$net getName] $net
      foreach iterm [$net getITerms] {
        lappend next [$iterm getInst]
      }
    }
  }
  set candidates $next
}
puts "eco: [llength $removed] cells removed that drive nothing"
set removed_file [open $stage_dir/7_1_removed_cells.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# Placement of the new cells: each starts in the middle of the placed cells that it connects to, and then moves
# to the middle of all its neighbours, new ones included, for a number of rounds. The fill there is then taken
# out for the legalizer.
proc neighbour_points {inst located} {
  upvar $located location
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[info exists location($neighbour)]} {
        lappend points $location($neighbour)
      } elseif {[$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$neighbour getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $points
}

proc middle {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set unplaced $new_cells
for {set round 0} {[llength $unplaced] > 0 && $round < 10} {incr round} {
  set still {}
  foreach inst $unplaced {
    set points [neighbour_points $inst location]
    if {[llength $points] == 0} {
      lappend still $inst
      continue
    }
    set location($inst) [middle $points]
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set location($inst) [middle [neighbour_points $inst location]]
  }
}

# New loads far from the driver of a net of the layout whose slack is short get a buffer of their own beside the
# driver, so that the wire to them does not slow the paths that the net already serves.
set isolated {}
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set far [dbu $::env(ECO_ISOLATION_DISTANCE)]
dict for {name iterms} $existing_loads {
  if {$driver_slack($name) >= $::env(ECO_ISOLATION_SLACK)} {
    continue
  }
  set net [$block findNet $name]
  lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
  set distance 0
  foreach iterm $iterms {
    lassign $location([$iterm getInst]) x y
    set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$distance < $far} {
    continue
  }
  set index [llength $isolated]
  set buffer [odb::dbInst_create $block $isolation_master eco1_isolation_$index]
  set branch [odb::dbNet_create $block eco1_isolated_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set touched [$branch getName] $branch
  set location($buffer) [list $driver_x $driver_y]
  lappend isolated $buffer
}
puts "eco: [llength $isolated] isolation buffers on nets with under $::env(ECO_ISOLATION_SLACK) ps of slack and new loads\
  $::env(ECO_ISOLATION_DISTANCE) um or more away"

foreach inst [concat $new_cells $isolated] {
  $inst setLocation {*}$location($inst)
  $inst setPlacementStatus PLACED
}
set new_cells [concat $new_cells $isolated]
set cells_file [open $stage_dir/7_1_new_cells.txt w]
foreach inst $new_cells {
  puts $cells_file [$inst getName]
}
close $cells_file

set clearance [dbu 3.0]
set boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set fill_removed 0
foreach filler [$block getInsts] {
  if {![[$filler getMaster] isFiller]} {
    continue
  }
  set fbox [$filler getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$fbox xMax] > $x0 && [$fbox xMin] < $x1 && [$fbox yMax] > $y0 && [$fbox yMin] < $y1} {
      odb::dbInst_destroy $filler
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out around the new cells"

# cells that stand stay locked, so that only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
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

# every net whose pins changed or moved is routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
set nets_file [open $stage_dir/7_1_rerouted_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
global_route -end_incremental

file mkdir $stage_dir/reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/reports/7_1_eco_patch_drc.rpt

if {[report_reserved_m7] != 0} {
  error "eco: wires on the reserved M7 bands"
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the patch:"
report_timing_summary
foreach endpoint $endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  report_checks -path_delay max -to $pin -format end
  report_checks -path_delay min -to $pin -format end
}
foreach name $substituted {
  set driver [net_driver [find_net $name]]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  report_checks -path_delay max -through $pin -fields {fanout cap slew}
  report_checks -path_delay min -through $pin
}

save_stage
