source $::env(FLOW_SCRIPTS)/load.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
source $::env(FLOW_SCRIPTS)/m7_bands.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a VDD and a VSS stripe on M7 stand in the middle of the free part of each
# band pitch, a fifth of it apart, so that every via stack lands off the bands
set m7_width $::env(PDN_M7_WIDTH)
set m7_spacing [expr {round($band_offset / 5 / 0.064) * 0.064}]
set m7_offset [expr {($band_offset - 2 * $m7_width - $m7_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -spacing [expr {$::env(PDN_M8_PITCH) / 2 - $::env(PDN_M8_WIDTH)}] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -spacing [expr {$::env(PDN_M9_PITCH) / 2 - $::env(PDN_M9_WIDTH)}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_V8)

# SRAM supply pins (M4) join the M7 stripes that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::env(BANK_MASTER) $::env(TABLE_MASTER)] \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $::env(PDN_CUT_PITCH_V6)

pdngen

# The crossbar crosses the banks on M6, and a stack on every SRAM supply row
# would close about two M6 tracks in six there. Only every Nth row of each
# supply keeps its stack; the macro joins the rows between inside.
proc stack_part {sbox} {
  if {![$sbox isVia]} {
    return "wire [[$sbox getTechLayer] getName]"
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return "via [[$via getBottomLayer] getName]"
}

set row_step $::env(SRAM_STACK_ROW_STEP)
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set x [$sbox xCenter]
        set y [$sbox yCenter]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        if {[lsearch {"via M4" "via M5" "via M6" "wire M5" "wire M6"} [stack_part $sbox]] < 0} {
          continue
        }
        set row [expr {int(($y - [$box yMin]) / [dbu 0.768])}]
        if {$row % $row_step != 0} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
}
puts "sram supply: $removed stack shapes removed, stacks kept on every ${row_step}th row"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
