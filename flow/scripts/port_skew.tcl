# Useful skew for the registers that capture the inputs in PORT_SKEW_INPUTS, sourced by cts.tcl once the tree is
# built and before timing repair. An input's budget counts from the mean clock arrival, and the capturing register
# sees its own clock early and the reference register's late under OCV. Each register that misses
# PORT_SKEW_TARGET ps gets a later clock: buffers ahead of its clock pin, shared by the registers of one leaf net that
# need about the same delay. The delay asked for splits the register's slack evenly between the input path and its
# own outgoing paths, up to PORT_SKEW_MAX ps, and leaves the register no more than PORT_SKEW_WINDOW ps after the
# mean arrival at any corner, since sign-off holds port registers within 5% of the period of it.

set skew_target $::env(PORT_SKEW_TARGET)
set skew_max $::env(PORT_SKEW_MAX)
set skew_buffer $::env(PORT_SKEW_BUFFER)
set skew_step $::env(PORT_SKEW_STEP)
set skew_window $::env(PORT_SKEW_WINDOW)

# room under the window, the least over the corners
set room {}
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  dict for {pin time} $pins {
    set name [get_full_name $pin]
    set left [expr {$mean + $skew_window - $time}]
    if {![dict exists $room $name] || $left < [dict get $room $name]} {
      dict set room $name $left
    }
  }
}

proc port_skew_input_slack {register} {
  set worst 1e9
  foreach path [find_timing_paths -from $::port_skew_inputs -to [get_pins $register/D] -path_delay max \
      -group_path_count 1 -corner slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc port_skew_setup_slack {pins} {
  set worst 1e9
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1 -corner slow] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# capturing registers, their slack in and out, and the delay asked for
set wanted {}
set port_skew_inputs [get_ports $::env(PORT_SKEW_INPUTS)]
foreach path [find_timing_paths -from $port_skew_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $skew_target -corner slow] {
  set data_pin [get_full_name [$path endpoint]]
  set register [file dirname $data_pin]
  set inst [$block findInst $register]
  if {$inst eq "NULL" || [file tail $data_pin] ne "D" || [$inst findITerm CLK] eq "NULL" || [is_clock_gate $inst]} {
    continue
  }
  set slack_in [sta::time_sta_ui [$path slack]]
  set slack_out [port_skew_setup_slack [get_pins $register/CLK]]
  if {![dict exists $room $register/CLK]} {
    continue
  }
  set window_left [dict get $room $register/CLK]
  set delay [expr {min($skew_target - $slack_in, ($slack_out - $slack_in) / 2.0, $skew_max, $window_left)}]
  set steps [expr {int($delay / $skew_step)}]
  if {$steps < 1} {
    puts [format "port skew: %s in %.1f out %.1f window %.1f, left" $register $slack_in $slack_out $window_left]
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend wanted [list [$net getName] $steps] $register
  puts [format "port skew: %s in %.1f out %.1f window %.1f, %.1f ps asked" $register $slack_in $slack_out \
    $window_left $delay]
}

# Each group gets a chain of buffers. The first buffer's delay is measured as the gain in input slack of the
# group's first register, and the chain is lengthened to the delay asked for by that measure.
set groups {}
dict for {key registers} $wanted {
  lassign $key net_name steps
  set pins [get_pins [lmap register $registers {string cat $register /CLK}]]
  set before [port_skew_input_slack [lindex $registers 0]]
  insert_buffer -buffer_cell $skew_buffer -load_pins $pins -buffer_name port_skew_buffer -net_name port_skew_clock
  lappend groups [list $registers $steps $before]
}
estimate_parasitics -placement
set added 0
foreach group $groups {
  lassign $group registers steps before
  set first [lindex $registers 0]
  set per_buffer [expr {[port_skew_input_slack $first] - $before}]
  set count [expr {max(1, int($steps * $skew_step / max($per_buffer, 1.0)))}]
  for {set index 1} {$index < $count} {incr index} {
    set head [[driver_of [[[$block findInst $first] findITerm CLK] getNet]] getInst]
    insert_buffer -buffer_cell $skew_buffer -load_pins [get_pins [$head getName]/A] -buffer_name port_skew_buffer \
      -net_name port_skew_clock
  }
  incr added $count
}
estimate_parasitics -placement
foreach group $groups {
  lassign $group registers steps before
  set first [lindex $registers 0]
  puts [format "port skew: %d registers from %s, %.1f ps later (%d ps asked)" [llength $registers] $first \
    [expr {[port_skew_input_slack $first] - $before}] [expr {$steps * $skew_step}]]
}
puts "port skew: $added buffers in [llength $groups] groups"
detailed_placement
