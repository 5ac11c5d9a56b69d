source $::env(FLOW_SCRIPTS)/load.tcl

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc net_driver {net} {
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
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# the clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  set start $net
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [pin_net $inst CLK]
      continue
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      error "scan: clock of [$start getName] passes [$inst getName], which is no gate, buffer or inverter"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the nearest clock gate above a net, or the clock port where there is none
proc clock_group {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [[net_driver $net] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[single_input $inst] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain and clock gate
array unset domain_of
array unset port_of_net
array unset group_of
array unset group_of_net
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_net [pin_net $inst CLK]
  if {![info exists port_of_net($clock_net)]} {
    set port_of_net($clock_net) [clock_port $clock_net]
    set group_of_net($clock_net) [clock_group $clock_net]
  }
  set domain_of($inst) $port_of_net($clock_net)
  set group_of($inst) $group_of_net($clock_net)
  lappend flops $inst
}

# the flop whose output reaches a D pin through buffers and inverters alone
proc data_source {inst} {
  set net [pin_net $inst D]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set source [$driver getInst]
    if {[info exists ::domain_of($source)]} {
      return $source
    }
    set input [single_input $source]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return "NULL"
}

# a synchronizer's first stage takes its D from a flop of the other domain,
# or has a name of one; no chain may end there
array unset no_end
foreach inst $flops {
  set source [data_source $inst]
  if {$source ne "NULL" && $domain_of($source) ne $domain_of($inst)} {
    set no_end($inst) 1
  }
  foreach pattern $::env(SCAN_NO_CHAIN_END) {
    if {[string match $pattern [$inst getName]]} {
      set no_end($inst) 1
    }
  }
}

# a loop north along the western half of the entries and back south along the eastern half
proc walk {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  return [concat $north $south]
}

# Chains of one domain are strips of equal count from west to east. A strip
# takes the flops of one clock gate at a time, the gates in order of their mean
# x, because a link between two gates' subtrees carries the skew between them
# as hold need.
proc order_chains {members count} {
  set by_x {}
  foreach inst $members {
    lappend by_x [list $inst {*}[location $inst]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    array unset pieces
    foreach entry $strip {
      lappend pieces($::group_of([lindex $entry 0])) $entry
    }
    set by_mean_x {}
    foreach group [array names pieces] {
      set sum 0
      foreach entry $pieces($group) {
        incr sum [lindex $entry 1]
      }
      lappend by_mean_x [list $group [expr {double($sum) / [llength $pieces($group)]}]]
    }
    set order {}
    foreach piece [lsort -real -index 1 $by_mean_x] {
      foreach entry [walk $pieces([lindex $piece 0])] {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains $order
  }
  return $chains
}

set clock_ports [split $::env(SCAN_CLOCKS)]
set chain_counts [list $::env(SCAN_CHAINS_CLK) $::env(SCAN_CHAINS_PCLK)]
set chains {}
foreach clock $clock_ports count $chain_counts {
  set members {}
  foreach inst $flops {
    if {$domain_of($inst) eq $clock} {
      lappend members $inst
    }
  }
  if {[llength $members] < $count} {
    error "scan: $clock has [llength $members] scan flops for $count chains"
  }
  lappend chains {*}[order_chains $members $count]
}
set unchained [llength $flops]
foreach order $chains {
  incr unchained -[llength $order]
}
if {$unchained != 0} {
  error "scan: $unchained scan flops are on no scan clock"
}

# stitch: scan_in, SI, QN to the next SI, the last QN to scan_out
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set chain 0
set crossings 0
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  while {[info exists no_end([lindex $order $last])]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $chain holds only synchronizer stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [port_net "scan_in\[$chain\]"]
  set group ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    if {$group ne "" && $group ne $group_of($inst)} {
      incr crossings
    }
    set group $group_of($inst)
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts [format "scan chain %2d: %s, %d flops" $chain $domain_of([lindex $order 0]) [llength $order]]
  incr chain
}
puts "scan: [llength $flops] flops on $chain chains, [array size no_end] kept off chain ends, $crossings links between clock gates"

save_stage
