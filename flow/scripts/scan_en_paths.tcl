# Paths from scan_en at one corner, on the final DEF with the hand-off SPEF, in OpenROAD, whose timer sign-off
# uses: every endpoint that scan_en reaches (scan flop SE pins and clock gate test enables), with its hold and
# setup slack, the clock gate that its register sits behind, the clock's late arrival at the register and the
# early arrival of scan_en there; and the buffer tree of scan_en, level by level, with where each branch goes.
#
# Inputs (environment): TECH_LEF, SC_LEFS, MACRO_LEFS, DEF_FILE, SPEF_FILE, VIEW_LIB_FILES, SDC_FILE,
# ENDPOINTS_FILE, TREE_FILE, SUMMARY_FILE, SLACK_LIMIT (ps, endpoints below it are listed in the summary).
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit $::env(SLACK_LIMIT)

proc location {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "scan_en_paths: no instance $inst_name in the DEF"
  }
  lassign [$inst getLocation] x y
  return [list [format %.1f [expr {double($x) / $::dbu}]] [format %.1f [expr {double($y) / $::dbu}]]]
}

# the earlier of a pin's rising and falling early arrival, of those that it has
proc early_arrival {pin} {
  set early ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20 && ($early eq "" || $value < $early)} {
      set early $value
    }
  }
  return $early
}

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

# the clock gate ahead of a register's clock pin: drivers are followed up through buffers and inverters
proc clock_gate {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "-"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      # a port drives the net: no gate on the way
      return "ungated"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "scan_en_paths: clock path through [get_full_name $cell] ($master) with [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
  }
  error "scan_en_paths: no end to the clock path of [get_full_name $clock_pin]"
}

# Hold and setup slack and early data arrival at an SE pin, from the pin's own figures: every path to an SE pin
# starts at scan_en, since only its buffer tree drives them. A pin with no slack is untimed.
proc pin_figures {pin} {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set arrival [early_arrival $pin]
  foreach value [list $hold $setup $arrival] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
  }
  return [list $hold $setup $arrival]
}

# buffer tree: level by level from the port, each driver with its fanout, its early output arrival, where its
# loads lie, and the endpoints that it reaches
array set children {}
array set parent {scan_en -}
array set endpoint_driver {}
set tree_rows {}
set endpoints {}
set level 0
set frontier [list [list scan_en port [get_ports scan_en]]]
set levels {}
while {[llength $frontier] > 0} {
  set next {}
  set level_count 0
  foreach entry $frontier {
    lassign $entry name kind driver
    if {$kind eq "port"} {
      set net [get_nets [get_full_name $driver]]
      lassign {- -} x y
      set master port
      set early [number [early_arrival [sta::get_port_pin $driver]]]
    } else {
      set net [get_nets -of_objects $driver]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      lassign [location [get_full_name $cell]] x y
      set early [number [early_arrival $driver]]
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffers 0
    set reached 0
    set xs {}
    set ys {}
    set direct {}
    foreach load $loads {
      set load_cell [get_cells -of_objects $load]
      lassign [location [get_full_name $load_cell]] lx ly
      lappend xs $lx
      lappend ys $ly
      set load_master [get_property $load_cell ref_name]
      set outputs [get_pins -of_objects $load_cell -filter "direction == output"]
      if {[get_property $load lib_pin_name] eq "SE"} {
        # a scan flop's SE pin or a clock gate's test enable
        incr reached
        lappend endpoints $load
        lappend direct [get_full_name $load]
        set endpoint_driver([get_full_name $load]) $name
      } else {
        if {[llength $outputs] != 1 || ![regexp {^(BUF|INV|HB)} $load_master]} {
          error "scan_en_paths: scan_en reaches [get_full_name $load] ($load_master), neither an endpoint nor a buffer"
        }
        incr buffers
        lappend next [list [get_full_name $load_cell] cell [lindex $outputs 0]]
        lappend children($name) [get_full_name $load_cell]
        set parent([get_full_name $load_cell]) $name
      }
    }
    lappend tree_rows [list $level $name $master $x $y [llength $loads] $buffers $reached $early \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
      $direct]
    incr level_count
  }
  lappend levels [list $level $level_count]
  set frontier $next
  incr level
}

# endpoints
set out [open $::env(ENDPOINTS_FILE) w]
puts $out [join {endpoint cell x_um y_um clock_gate driver hold_ps setup_ps scan_en_early_ps clock_late_ps} \t]
set rows {}
set untimed 0
foreach pin $endpoints {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set figures [pin_figures $pin]
  if {$figures eq ""} {
    incr untimed
    puts "scan_en_paths: untimed endpoint [get_full_name $pin] ($master)"
    continue
  }
  lassign $figures hold setup arrival
  set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pins] != 1} {
    error "scan_en_paths: [get_full_name $cell] has [llength $clock_pins] clock pins"
  }
  set clock_pin [lindex $clock_pins 0]
  set late [get_property $clock_pin arrival_max_rise]
  set gate [expr {[string match ICG* $master] ? "itself" : [clock_gate $clock_pin]}]
  lassign [location [get_full_name $cell]] x y
  set row [list [get_full_name $pin] $master $x $y $gate $endpoint_driver([get_full_name $pin]) [number $hold] \
    [number $setup] [number $arrival] [number $late]]
  puts $out [join $row \t]
  lappend rows $row
}
close $out
if {$untimed != 0} {
  error "scan_en_paths: $untimed endpoints of scan_en untimed"
}

# summary: the worst endpoints, then the endpoints below the limit grouped by clock gate
set summary [open $::env(SUMMARY_FILE) w]
puts $summary "scan_en endpoints: [llength $rows]"
set sorted [lsort -real -index 6 $rows]
puts $summary "worst hold: [lindex $sorted 0 6] ps at [lindex $sorted 0 0]"
puts $summary "worst setup: [lindex [lsort -real -index 7 $rows] 0 7] ps"
set below {}
foreach row $sorted {
  if {[lindex $row 6] < $limit} {
    lappend below $row
  }
}
set missed 0
foreach row $rows {
  if {[lindex $row 6] < 0} {
    incr missed
  }
}
puts $summary "endpoints with negative hold slack: $missed"
puts $summary "endpoints with hold slack below $limit ps: [llength $below]"
array set groups {}
foreach row $below {
  lappend groups([lindex $row 4]) $row
}
foreach gate [lsort [array names groups]] {
  set members $groups($gate)
  puts $summary ""
  puts $summary "behind $gate: [llength $members] endpoints"
  puts $summary [join {"  endpoint" hold_ps scan_en_early_ps clock_late_ps x_um y_um} \t]
  foreach row $members {
    puts $summary [join [list "  [lindex $row 0]" [lindex $row 6] [lindex $row 8] [lindex $row 9] [lindex $row 2] \
      [lindex $row 3]] \t]
  }
}

# endpoint counts and worst hold by clock gate, over every endpoint
array set count {}
array set worst {}
foreach row $rows {
  set gate [lindex $row 4]
  incr count($gate)
  if {![info exists worst($gate)] || [lindex $row 6] < $worst($gate)} {
    set worst($gate) [lindex $row 6]
  }
}
puts $summary ""
puts $summary "every endpoint by clock gate, worst hold first"
set order {}
foreach gate [array names count] {
  lappend order [list $gate $count($gate) $worst($gate)]
}
foreach entry [lsort -real -index 2 $order] {
  puts $summary "  [lindex $entry 0]\t[lindex $entry 1] endpoints\tworst hold [lindex $entry 2] ps"
}

# endpoints below each driver, and the worst hold among them, counted from the leaves up
array set total {}
array set total_hold {}
array set endpoint_hold {}
foreach row $rows {
  set endpoint_hold([lindex $row 0]) [lindex $row 6]
}
foreach row [lreverse $tree_rows] {
  set name [lindex $row 1]
  set total($name) [lindex $row 7]
  set total_hold($name) ""
  foreach endpoint [lindex $row 13] {
    set hold $endpoint_hold($endpoint)
    if {$total_hold($name) eq "" || $hold < $total_hold($name)} {
      set total_hold($name) $hold
    }
  }
  if {[info exists children($name)]} {
    foreach child $children($name) {
      incr total($name) $total($child)
      if {$total_hold($child) ne "" && ($total_hold($name) eq "" || $total_hold($child) < $total_hold($name))} {
        set total_hold($name) $total_hold($child)
      }
    }
  }
}
set out [open $::env(TREE_FILE) w]
puts $out [join {level driver parent cell x_um y_um fanout buffers endpoints_below early_ps load_x_min load_x_max load_y_min load_y_max worst_hold_below_ps} \t]
foreach row $tree_rows {
  set name [lindex $row 1]
  lset row 7 $total($name)
  lset row 13 $total_hold($name)
  puts $out [join [linsert $row 2 $parent($name)] \t]
}
close $out

puts $summary ""
puts $summary "scan_en buffer tree: [llength $tree_rows] drivers"
foreach entry $levels {
  puts $summary "  level [lindex $entry 0]: [lindex $entry 1] drivers"
}
close $summary
puts "scan_en_paths: [llength $rows] endpoints, [llength $below] below $limit ps, [llength $tree_rows] drivers"
