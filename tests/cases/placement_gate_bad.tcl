source $::env(FLOW_SCRIPTS)/load.tcl

# one macro moved onto another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 1] getOrigin] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrigin [expr {$x + 1000}] $y

# one cell's supply pin cut
foreach inst [$block getInsts] {
  set cut 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}

# one output without its budget
unset_output_delay -clock clk [get_ports {dep_tdata[0]}]

set ::gate_loaded 1
source $::env(FLOW_SCRIPTS)/placement_gate.tcl
