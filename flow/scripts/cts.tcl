set timing_corners {slow fast}
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc is_clock_gate {inst} {
  return [string match $::env(CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match *INV* [[$inst getMaster] getName]]
}

# the register behind a net, through buffers and inverters
proc register_behind {net} {
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst] && [[$inst getMaster] getType] ne "BLOCK"} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# the first ungated net of the same polarity at least one stage above a register's clock pin
proc tap_above {register} {
  set net [[$register findITerm CLK] getNet]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set input [$inst findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
      set gated 1
    } else {
      set input [single_input $inst]
      set gated 0
    }
    if {$input eq "NULL"} {
      return "NULL"
    }
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [$input getNet]
    if {!$inverted && ($gated || ![gated_below $net])} {
      return $net
    }
  }
  return $net
}

# whether a clock gate drives this net through buffers, so that it is gated
proc gated_below {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# nets from this one up to the clock port, through buffers of the same polarity
proc nets_above {net} {
  set found [list $net]
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [$input getNet]
    if {!$inverted} {
      lappend found $net
    }
  }
  return $found
}

# The SRAM clock pins are taken off the clock net so that the tree does not
# balance them with the registers; they join the tree again below. A macro
# behind a clock gate of its own is taken off at that gate's clock pin.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    set iterm [[$driver getInst] findITerm $::env(CLOCK_GATE_CLOCK_PIN)]
  }
  lappend sram_clocks [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# the tap-side buffer of a macro's pair, moved onto a net and beside its driver
proc hang_pair {tap_input near_tap net} {
  $tap_input disconnect
  $tap_input connect $net
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  }
  $near_tap setLocation $x $y
}

proc early_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_min_rise]
}

# Each SRAM clock pin joins the ungated tree above the registers that drive its
# inputs: the net into their clock gate, or one stage above their leaf net where
# they have none. The macro is then clocked ahead of its input registers, whose
# hold is met mostly by that skew.
set_propagated_clock [all_clocks]
foreach entry $sram_clocks {
  lassign $entry sram sram_clock root_net
  array unset votes
  set register_clocks {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set register [register_behind [$iterm getNet]]
    if {$register eq "NULL"} {
      continue
    }
    lappend register_clocks [$register getName]/CLK
    set tap [tap_above $register]
    if {$tap ne "NULL"} {
      incr votes([$tap getName])
    }
  }
  set best ""
  set best_count 0
  foreach name [array names votes] {
    if {$votes($name) > $best_count} {
      set best $name
      set best_count $votes($name)
    }
  }
  if {$best eq ""} {
    puts "sram clock: [$sram getName] has no registered inputs, left on [$root_net getName]"
    $sram_clock connect $root_net
    continue
  }

  # One buffer drives the macro's pin (25 fF) and a second stands by the driver
  # of the tap, so that the long wire between them loads neither the tree nor
  # the pin. The pair moves up the tree until the macro leads its registers by
  # the set margin at the fast corner.
  set tap [$block findNet $best]
  $sram_clock connect $tap

  # A macro's own clock gate is moved to the macro pin and sized for it, so
  # that the long wire from the tree is driven by the pair and not by the gate.
  set gate [$sram_clock getInst]
  if {$gate ne $sram && [info exists ::env(SRAM_CLOCK_GATE)]} {
    lassign [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getAvgXY] found x y
    $gate setLocation $x $y
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
  }
  lassign [$sram_clock getAvgXY] found x y
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [[$sram_clock getInst] getName]/[[$sram_clock getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  set near_pin [[driver_of [$sram_clock getNet]] getInst]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins [$near_pin getName]/A] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  set near_tap [[driver_of [[single_input $near_pin] getNet]] getInst]
  set tap_input [single_input $near_tap]
  set register_arrival [expr {[tcl::mathop::+ {*}[lmap pin $register_clocks {early_arrival $pin}]] / [llength $register_clocks]}]
  set best_lead -1e9
  foreach net [nets_above $tap] {
    hang_pair $tap_input $near_tap $net
    estimate_parasitics -placement
    set lead [expr {$register_arrival - [early_arrival [$sram getName]/$::env(SRAM_CLOCK_PIN)]}]
    if {$lead > $best_lead} {
      set best_lead $lead
      set best_net $net
    }
    if {$lead >= $::env(SRAM_CLOCK_LEAD)} {
      break
    }
  }
  # a long way from a higher tap can cost more than it gains: keep the best
  if {$best_net ne $net} {
    hang_pair $tap_input $near_tap $best_net
    estimate_parasitics -placement
  }
  set net $best_net
  set lead $best_lead
  puts [format "sram clock: %s on %s, %.1f ps ahead of its %d input registers" \
    [$sram getName] [$net getName] $lead [llength $register_clocks]]
}
detailed_placement

# constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
puts "after the tree:"
report_timing_summary

# useful skew at the input ports, where a setting names them
if {[info exists ::env(PORT_SKEW_INPUTS)] && $::env(PORT_SKEW_INPUTS) ne ""} {
  source $::env(FLOW_SCRIPTS)/port_skew.tcl
  estimate_parasitics -placement
  puts "after the port skew:"
  report_timing_summary
}

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set before_hold [cell_count]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "hold buffers: [expr {[cell_count] - $before_hold}]"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair:"
report_timing_summary
report_sram_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_vt_shares

save_stage
