if {![info exists ::gate_loaded]} {
  source $::env(FLOW_SCRIPTS)/load.tcl
}

set failures {}

# every endpoint constrained and every register clocked; check_setup gives 1 when clean
foreach kind {-unconstrained_endpoints -no_clock -loops -generated_clocks} {
  if {![check_setup -verbose $kind]} {
    lappend failures "check_setup $kind found faults (listed above)"
  }
}

# macros legal: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not on a supply net of their kind"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL placement gate: $failure"
  }
  error "placement gate: [llength $failures] failures"
}
puts "PASS placement gate: [llength $macros] macros legal, every endpoint constrained, every supply pin connected"
