set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
array unset pin_taken

# A derivative keeps the edges, layers and order of a reference outline's pins. They are laid out on that
# outline first and then scaled onto this one (place_scaled_ports).
set pin_reference ""
if {[info exists ::env(PIN_REFERENCE_OUTLINE)]} {
  set pin_reference $::env(PIN_REFERENCE_OUTLINE)
}
set scaled_ports {}
if {$pin_reference ne ""} {
  set actual_outline [list $die_lx $die_ly $die_ux $die_uy $core_lx $core_ly $core_ux $core_uy]
  set reader [interp create]
  $reader eval [list source $pin_reference]
  lassign [$reader eval {set die_area}] die_lx die_ly die_ux die_uy
  lassign [$reader eval {set core_area}] core_lx core_ly core_ux core_uy
  interp delete $reader
}

proc ports_matching {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# spread ports evenly from one coordinate to another along an edge, each on a
# free track (M4 and M5 tracks both lie at 0.012 + k 0.048)
proc place_ports {names edge from to} {
  if {$edge eq "west" || $edge eq "east"} {
    set layer $::env(PIN_LAYER_H)
    set size {0.192 0.024}
  } else {
    set layer $::env(PIN_LAYER_V)
    set size {0.024 0.192}
  }
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set slot [expr {round(($from + ($index + 0.5) * $step - 0.012) / 0.048)}]
    while {[info exists ::pin_taken($edge,$slot)]} {
      incr slot
    }
    set ::pin_taken($edge,$slot) $name
    set along [expr {0.012 + $slot * 0.048}]
    switch $edge {
      west  { set location [list $::die_lx $along] }
      east  { set location [list $::die_ux $along] }
      south { set location [list $along $::die_ly] }
    }
    if {$::pin_reference ne ""} {
      lappend ::scaled_ports [list $edge $along $name $layer $size]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    incr index
  }
}

# each edge's ports in their reference order, mapped linearly from the reference core's span onto this core's
# and moved up to the next free track where two would share one, so that the order never changes
proc place_scaled_ports {} {
  lassign $::actual_outline die_lx die_ly die_ux die_uy core_lx core_ly core_ux core_uy
  foreach edge {west east south} {
    if {$edge eq "south"} {
      set from $::core_lx
      set to $::core_ux
      set new_from $core_lx
      set new_to $core_ux
    } else {
      set from $::core_ly
      set to $::core_uy
      set new_from $core_ly
      set new_to $core_uy
    }
    set scale [expr {($new_to - $new_from) / ($to - $from)}]
    set ports [lsort -real -index 1 [lsearch -all -inline -index 0 $::scaled_ports $edge]]
    set last_slot -1
    set moved 0
    foreach port $ports {
      lassign $port - along name layer size
      set slot [expr {round(($new_from + ($along - $from) * $scale - 0.012) / 0.048)}]
      if {$slot <= $last_slot} {
        set slot [expr {$last_slot + 1}]
        incr moved
      }
      set last_slot $slot
      set along [expr {0.012 + $slot * 0.048}]
      if {$along > $new_to} {
        error [format "floorplan: port %s scaled to %.3f um, beyond the core's %s end at %.3f um" $name $along $edge $new_to]
      }
      switch $edge {
        west  { set location [list $die_lx $along] }
        east  { set location [list $die_ux $along] }
        south { set location [list $along $die_ly] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    puts [format "pins: %d on the %s edge scaled by %.4f from %s, %d moved to the next track" \
      [llength $ports] $edge $scale $::pin_reference $moved]
  }
  lassign $::actual_outline ::die_lx ::die_ly ::die_ux ::die_uy ::core_lx ::core_ly ::core_ux ::core_uy
}

set middle_x [expr {($core_lx + $core_ux) / 2}]

# streams
place_ports [ports_matching pix_*] west $core_ly $core_uy
place_ports [ports_matching dep_*] east $core_ly $core_uy

# scan pairs across the whole south edge: the pclk chain (15) westmost, by
# the APB registers, then the clk chains from west to east
set scan_pairs {}
foreach chain {15 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend scan_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_ports $scan_pairs south $core_lx $core_ux

# clocks, resets and scan enable near the middle of the south edge
place_ports {pclk presetn} south [expr {$middle_x - 12}] [expr {$middle_x - 4}]
place_ports {clk rst_n scan_en} south [expr {$middle_x - 4}] [expr {$middle_x + 8}]

# guide luma at the east end of the south edge, below slice, whose first-beat
# decision takes the guide bits in their own cycle; registers in the west half
place_ports [ports_matching apb_*] south $core_lx [expr {$middle_x - 12}]
place_ports [ports_matching lum_*] south [expr {$core_ux - $::env(GUIDE_PIN_SPAN)}] $core_ux

if {$pin_reference ne ""} {
  place_scaled_ports
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: $unplaced"
}
