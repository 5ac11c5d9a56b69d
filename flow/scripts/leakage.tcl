set timing_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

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

# timing must stay met, or where it was missed before, within the tolerance of
# what it was (the flavours' pin loads differ a little)
set setup_floor [expr {min(0.0, [sta::worst_slack -max] - $::env(LEAKAGE_TOLERANCE))}]
set hold_floor [expr {min(0.0, [sta::worst_slack -min] - $::env(LEAKAGE_TOLERANCE))}]
lassign [leakage_mw] leakage_before cells_before
puts [format "before recovery: TT leakage %.4f mW (cells %.4f mW), setup %.1f ps, hold %.1f ps" $leakage_before \
  $cells_before [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares

# Cells move to the next slower flavour where their slack allows, in rounds
# from the most slack down; a round that breaks setup or hold gives back the
# cells on the failing paths, then the whole round if that is not enough.
proc swap_round {min_slack} {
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
    if {$slack < $min_slack || $slack >= 1e9} {
      continue
    }
    set target [regsub {_ASAP7_75t_(SL|L)$} $master _ASAP7_75t_[expr {$flavor eq "SL" && $slack < $::env(LEAKAGE_RVT_SLACK) ? "L" : "R"}]]
    if {[get_lib_cells -quiet */$target] eq ""} {
      continue
    }
    lappend swapped [list [$inst getName] $master]
    replace_cell [$inst getName] $target
  }
  for {set attempt 0} {$attempt < 3 && [llength $swapped] > 0} {incr attempt} {
    if {[sta::worst_slack -max] >= $::setup_floor && [sta::worst_slack -min] >= $::hold_floor} {
      return [llength $swapped]
    }
    set kept {}
    foreach entry $swapped {
      lassign $entry name master
      set inst [$::block findInst $name]
      if {[cell_slack $inst] < 0} {
        replace_cell $name $master
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  if {[sta::worst_slack -max] < $::setup_floor || [sta::worst_slack -min] < $::hold_floor} {
    foreach entry $swapped {
      replace_cell {*}$entry
    }
    return 0
  }
  return [llength $swapped]
}

foreach min_slack $::env(LEAKAGE_SLACK_STEPS) {
  set count [swap_round $min_slack]
  puts [format "slack from %s ps: %d cells to a slower flavour, setup %.1f ps, hold %.1f ps" $min_slack $count \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

lassign [leakage_mw] leakage_after cells_after
puts [format "after recovery: TT leakage %.4f mW (cells %.4f mW, %.1f%% less), setup %.1f ps, hold %.1f ps" $leakage_after \
  $cells_after [expr {100.0 * ($cells_before - $cells_after) / $cells_before}] [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares
report_timing_summary

save_stage
