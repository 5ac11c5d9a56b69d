proc is_counted {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && ![$master isFiller] && ![string match TAPCELL* [$master getName]]}]
}

proc cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[is_counted $inst]} {
      incr count
    }
  }
  return $count
}

# threshold voltage shares by cell count, taps, fill and macros left out
proc report_vt_shares {} {
  array set flavors {L 0 R 0 SL 0}
  set cells 0
  foreach inst [$::block getInsts] {
    if {![is_counted $inst] || ![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
      continue
    }
    incr flavors($flavor)
    incr cells
  }
  foreach flavor {R L SL} {
    puts [format "cells %-3s %6d  %5.1f%%" $flavor $flavors($flavor) [expr {100.0 * $flavors($flavor) / $cells}]]
  }
}

proc report_timing_summary {} {
  foreach corner [sta::scenes] {
    set name [$corner name]
    puts "corner $name:"
    report_checks -path_delay max -scenes $name -group_path_count 1 -format end
    report_checks -path_delay min -scenes $name -group_path_count 1 -format end
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# hold at the macro inputs, the worst pin of each macro
proc report_sram_hold {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      report_checks -path_delay min -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] \
        -group_path_count 1 -format end
    }
  }
}

# shapes of any net on the reserved M7 bands, which must be none
proc report_reserved_m7 {} {
  set m7 [$::tech findLayer M7]
  set bands {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set on_band 0
  set checked 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL" || [$via getTopLayer] ne $m7} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $m7} {
          continue
        }
        lappend boxes [list [$shape xMin] [$shape xMax]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[$via getTopLayer] ne $m7} {
            continue
          }
        } elseif {[$sbox getTechLayer] ne $m7} {
          continue
        }
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
    }
    foreach box $boxes {
      incr checked
      lassign $box x1 x2
      foreach band $bands {
        if {$x2 > [lindex $band 0] && $x1 < [lindex $band 1]} {
          incr on_band
          break
        }
      }
    }
  }
  puts "reserved M7: [llength $bands] bands, $checked M7 shapes and vias checked, $on_band on a band"
  return $on_band
}

# hold buffers by the pins they serve: macro inputs, scan inputs or other data
proc hold_buffer_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$depth < 16 && [string match hold* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[hold_buffer_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc report_hold_buffers {} {
  array set kinds {macro 0 scan 0 data 0}
  set total 0
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    incr total
    set kind data
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [hold_buffer_loads [$output getNet] 0] {
        if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
          set kind macro
        } elseif {$kind ne "macro" && [[$load getMTerm] getName] eq "SI"} {
          set kind scan
        }
      }
    }
    incr kinds($kind)
  }
  puts "hold buffers: $total, $kinds(macro) at macro inputs, $kinds(scan) on scan paths, $kinds(data) on other data paths"
}
