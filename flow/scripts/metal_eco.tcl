# Revision B1: the functional change of METAL_CHANGE made on revision B's layout by rewiring its spare cells. No
# cell is added, moved, resized or removed, fill included. Each new cell of the change is mapped onto the unused
# spare of its kind nearest to the pins that it connects, in the order of the change list. A new net that runs
# farther than METAL_BUFFER_REACH from its driver to its load is carried on by spare buffers. Only the changed nets
# are routed again, on the signal layers.
set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(PNR_ECO_ROUTE)

set stage_dir [file dirname $::env(OUT_DB)]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal: no instance $name in the database"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "metal: no net $name in the database"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# base layers of the start: every cell, fill included, with its master and place
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# unused spares by kind: a spare is unused while no output has a load and every tied input is on its tie net
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1
        && ![string match dff $kind] && ![string match pdff $kind]} {
      set used 1
    }
    if {[$iterm isInputSignal] && [lsearch -exact {SI SE CLK} [[$iterm getMTerm] getName]] < 0
        && ($net eq "NULL" || [$net getName] ne "${group}_tie_net")} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend spares $kind $inst
  }
}
dict for {kind insts} $spares {
  puts "metal: [llength $insts] unused spares of kind $kind"
}

# the change
set change_file [open $::env(METAL_CHANGE)]
set cells {}
set moves {}
foreach line [split [read $change_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lappend cells [lrange $fields 1 end]
    }
    move {
      lappend moves [lrange $fields 1 end]
    }
    default {
      error "metal: unknown line in $::env(METAL_CHANGE): $line"
    }
  }
}
close $change_file

# new nets, and the places that each cell of the change connects to
set new_nets {}
set touched {}
set mapped {}
set taken {}
proc net_of {spec} {
  if {[string match new:* $spec]} {
    set name [string range $spec 4 end]
    if {![dict exists $::new_nets $name]} {
      dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
  }
  return [find_net $spec]
}

proc anchors {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [split $pin =] terminal spec
    set net [net_of $spec]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_g* [$inst getName]] && ![dict exists $::taken [$inst getName]]} {
        continue
      }
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

# mapping: each cell onto the nearest unused spare of its kind, with the cells already mapped as anchors
set report [open $stage_dir/metal_spares.txt w]
puts $report "register\tkind\tspare\tx\ty"
foreach cell $cells {
  lassign $cell name kind
  set pins [lrange $cell 2 end]
  lassign [anchors $pins] xs ys
  if {[llength $xs] == 0} {
    error "metal: $name connects to nothing placed yet"
  }
  set x [median $xs]
  set y [median $ys]
  set best "NULL"
  foreach spare [dict get $spares $kind] {
    if {[dict exists $taken [$spare getName]]} {
      continue
    }
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal: no unused spare of kind $kind for $name"
  }
  dict set taken [$best getName] $name
  dict set mapped $name $best
  foreach pin $pins {
    lassign [split $pin =] terminal spec
    set iterm [$best findITerm $terminal]
    if {$iterm eq "NULL"} {
      error "metal: [$best getName] has no pin $terminal"
    }
    set old [$iterm getNet]
    if {$terminal eq "QN" && $old ne "NULL"} {
      # a spare flop keeps driving its scan chain, so its net takes the new name and loads
      set net_name [string range $spec 4 end]
      if {[dict exists $new_nets $net_name]} {
        set created [dict get $new_nets $net_name]
        foreach load [$created getITerms] {
          $load disconnect
          $load connect $old
        }
        dict unset touched $net_name
        odb::dbNet_destroy $created
      }
      $old rename $net_name
      dict set new_nets $net_name $old
      dict set touched $net_name $old
      continue
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    set net [net_of $spec]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  lassign [centre $best] sx sy
  puts $report [join [list $name $kind [$best getName] [format %.3f [expr {double($sx) / [dbu 1]}]] \
    [format %.3f [expr {double($sy) / [dbu 1]}]]] \t]
}

# existing pins that move to a new net
foreach move $moves {
  lassign $move name terminal spec
  set iterm [[find_inst $name] findITerm $terminal]
  set old [$iterm getNet]
  dict set touched [$old getName] $old
  $iterm disconnect
  set net [net_of $spec]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# A new net with a single load farther than the reach from its driver is carried on by spare buffers, each the
# unused buffer nearest to the point one reach along the way, as long as it brings the load nearer.
set reach [dbu $::env(METAL_BUFFER_REACH)]
set buffer_index 0
dict for {name net} $new_nets {
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    error "metal: new net $name has no driver or no load"
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  lassign [centre [$load getInst]] lx ly
  lassign [centre [$driver getInst]] x y
  while {abs($lx - $x) + abs($ly - $y) > $reach} {
    set remaining [expr {abs($lx - $x) + abs($ly - $y)}]
    set tx [expr {$x + ($lx - $x) * double($reach) / $remaining}]
    set ty [expr {$y + ($ly - $y) * double($reach) / $remaining}]
    set best "NULL"
    foreach spare [dict get $spares buf] {
      if {[dict exists $taken [$spare getName]]} {
        continue
      }
      lassign [centre $spare] sx sy
      set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "metal: no unused spare buffer for $name"
    }
    lassign [centre $best] sx sy
    if {abs($lx - $sx) + abs($ly - $sy) >= $remaining} {
      break
    }
    dict set taken [$best getName] "$name buffer"
    set branch [odb::dbNet_create $block ${name}_buffered_$buffer_index]
    incr buffer_index
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    $load disconnect
    $load connect $branch
    [$best findITerm Y] connect $branch
    dict set touched [$branch getName] $branch
    dict set touched ${name} $net
    set net $branch
    set x $sx
    set y $sy
    puts $report [join [list "$name buffer" buf [$best getName] [format %.3f [expr {double($sx) / [dbu 1]}]] \
      [format %.3f [expr {double($sy) / [dbu 1]}]]] \t]
  }
}
close $report

# the tie nets that lost pins and the changed nets are routed again
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file mkdir $stage_dir/reports
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/reports/10_1_metal_drc.rpt
set faults [eco_route_faults $stage_dir/reports/10_1_metal_check.rpt]
if {$faults != 0} {
  error "metal: $faults routing faults after the ECO"
}
if {[report_reserved_m7] != 0} {
  error "metal: wires on the reserved M7 bands"
}
set nets_file [open $stage_dir/10_1_rerouted_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
puts "metal: [dict size $touched] nets routed again, [dict size $taken] spares used"

# base layers: the same cells with the same masters in the same places
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    puts "metal: $name was added"
    incr changed
    continue
  }
  if {[dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal: $name changed master or place"
    incr changed
  }
  dict unset base $name
}
foreach name [dict keys $base] {
  puts "metal: $name was removed"
  incr changed
}
if {$changed != 0} {
  error "metal: $changed cells changed, and a metal-only ECO changes none"
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the ECO:"
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
