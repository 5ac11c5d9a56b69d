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
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "views_timing: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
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
