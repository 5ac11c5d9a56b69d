# TT leakage in mW: {total, standard cells}, the macros' share taken out
proc leakage_mw {} {
  with_output_to_variable text {report_power -corner typical -digits 6}
  set total ""
  set macro 0.0
  foreach line [split $text \n] {
    switch -- [lindex $line 0] {
      Total { set total [expr {[lindex $line 3] * 1e3}] }
      Macro { set macro [expr {[lindex $line 3] * 1e3}] }
    }
  }
  if {$total eq ""} {
    error "leakage: no Total line in the power report"
  }
  return [list $total [expr {$total - $macro}]]
}

proc flavor_of {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor
  return $flavor
}

# the least setup slack at any pin of a cell, so that a register's own setup
# counts too; clock cells and unconstrained logic have none and are left as
# they are
proc cell_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1e9
    }
  }
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The caller sets setup_floor and hold_floor. A cell's slack counts from the
# setup floor where that is above zero, and from zero otherwise.
proc slack_base {} {
  return [expr {max(0.0, $::setup_floor)}]
}

# Where the caller also sets tns_floor, a round may not make the total negative setup slack worse either, so that
# one class that misses does not lower the floor of every other path.
proc timing_held {} {
  set held [expr {[sta::worst_slack -max] >= $::setup_floor && [sta::worst_slack -min] >= $::hold_floor}]
  if {$held && [info exists ::tns_floor]} {
    set held [expr {[sta::total_negative_slack -max] >= $::tns_floor}]
  }
  return $held
}

# Cells move to the next slower flavour where their slack allows, in rounds
# from the most slack down; a round that breaks setup or hold gives back the
# cells on the failing paths, then the whole round if that is not enough.
proc swap_round {min_slack} {
  set base [slack_base]
  set swapped {}
  foreach inst [$::block getInsts] {
    if {![is_counted $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set flavor [flavor_of $master]
    if {$flavor eq "R" || $flavor eq "" || [string match ICG* $master]} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack >= 1e9 || $slack - $base < $min_slack} {
      continue
    }
    set target [regsub {_ASAP7_75t_(SL|L)$} $master \
      _ASAP7_75t_[expr {$flavor eq "SL" && $slack - $base < $::env(LEAKAGE_RVT_SLACK) ? "L" : "R"}]]
    if {[get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    lappend swapped [list [$inst getName] $master]
    replace_cell [$inst getName] $target
  }
  for {set attempt 0} {$attempt < 3 && [llength $swapped] > 0} {incr attempt} {
    if {[timing_held]} {
      return [llength $swapped]
    }
    set kept {}
    foreach entry $swapped {
      lassign $entry name master
      set inst [$::block findInst $name]
      if {[cell_slack $inst] < $base} {
        replace_cell $name $master
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  if {![timing_held]} {
    foreach entry $swapped {
      replace_cell {*}$entry
    }
    return 0
  }
  return [llength $swapped]
}

proc swap_rounds {steps} {
  foreach min_slack $steps {
    set count [swap_round $min_slack]
    puts [format "slack from %s ps: %d cells to a slower flavour, setup %.1f ps, hold %.1f ps" $min_slack $count \
      [sta::worst_slack -max] [sta::worst_slack -min]]
  }
}
