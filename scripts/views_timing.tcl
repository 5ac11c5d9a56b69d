# static timing of the hand-off views in a fresh session: the flat netlist with its SPEF, or the block's own
# Liberty view under a wrapper; one mode at one corner
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
if {$::env(READ_SPEF) ne ""} {
  read_spef $::env(READ_SPEF)
}

# the source constraints count from the arrival that their helper measures after the tree
set clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

set table [open $::env(RESULT_FILE) w]
proc emit {args} {
  puts $::table [join $args \t]
}

# wires
if {$::env(READ_SPEF) ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded 0
  set unloaded 0
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # an input port's net carries the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "views_timing: unannotated driver $name not found"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  emit wires unannotated_loaded $loaded
  emit wires unannotated_unloaded $unloaded
}

# worst slack of the whole view
emit worst setup [format %.3f [worst_slack -max]]
emit worst hold [format %.3f [worst_slack -min]]

# Worst slack without the paths from ports that the hand-off leaves free, which sign-off holds constant. A false
# path from such a port takes out its paths alone, since it drives only test enables.
if {[info exists ::env(READ_FREED)] && $::env(READ_FREED) ne ""} {
  set_false_path -from [get_ports $::env(READ_FREED)]
  emit held setup [format %.3f [worst_slack -max]]
  emit held hold [format %.3f [worst_slack -min]]
  unset_path_exceptions -from [get_ports $::env(READ_FREED)]
}

# setup and hold at every register's D and SI pin; a pin held constant has no path
foreach kind {D SI} {
  set counts($kind) {0 0}
  set untimed($kind) {}
}
set registers [all_registers -edge_triggered]
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    set kind [get_property $pin lib_pin_name]
    if {$kind ni {D SI}} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      lset counts($kind) 1 [expr {[lindex $counts($kind) 1] + 1}]
      continue
    }
    set timed 1
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set timed 0
      }
    }
    if {$timed} {
      lset counts($kind) 0 [expr {[lindex $counts($kind) 0] + 1}]
    } else {
      lappend untimed($kind) [get_full_name $pin]
    }
  }
}
emit registers [llength $registers]
foreach kind {D SI} {
  emit pins $kind {*}$counts($kind) [llength $untimed($kind)] [join [lrange $untimed($kind) 0 3] " "]
}

# each port's worst path at its budget
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $port -path_delay $delay]
    if {[llength $paths] == 0} {
      emit port $name $direction $check none
      continue
    }
    set path [lindex $paths 0]
    emit port $name $direction $check [format %.3f [get_property $path slack]] \
      [format %.3f [sta::time_sta_ui [$path data_arrival_time]]] [format %.3f [sta::time_sta_ui [$path data_required_time]]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
  }
}

# clock slew at the block's clock pins, where the Liberty view's tree arcs start
foreach source_clock [all_clocks] {
  foreach source_pin [get_property $source_clock sources] {
    emit slew [get_name $source_clock] [format %.3f [get_property $source_pin slew_max_rise]]
  }
}

# clock latency, as the block's own reports give it
with_output_to_variable text {report_clock_latency}
foreach line [split $text \n] {
  emit latency_text $line
}
close $table
