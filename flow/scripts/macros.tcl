proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# macros sit on the site grid in x and on the M4 track grid in y
proc site_x {x} {
  return [expr {$::core_lx + round(($x - $::core_lx) / 0.054) * 0.054}]
}

proc place_sram {inst x y orient} {
  set y [expr {round($y / 0.048) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-4s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# banks by tile buffer and bank number
set banks [macros_of $::env(BANK_MASTER)]
set tables [macros_of $::env(TABLE_MASTER)]
if {[llength $banks] != 8 || [llength $tables] != 2} {
  error "floorplan: expected 8 $::env(BANK_MASTER) and 2 $::env(TABLE_MASTER), found [llength $banks] and [llength $tables]"
}
array unset bank_at
foreach inst $banks {
  if {![regexp $::env(BANK_NAME_REGEX) [$inst getName] -> buffer bank] || $buffer > 1 || $bank > 3} {
    error "floorplan: cannot tell tile buffer and bank from [$inst getName]"
  }
  set bank_at($buffer,$bank) $inst
}
array unset table_at
foreach inst $tables {
  if {![regexp $::env(TABLE_NAME_REGEX) [$inst getName] -> table] || $table > 1} {
    error "floorplan: cannot tell result table from [$inst getName]"
  }
  set table_at($table) $inst
}
if {[array size bank_at] != 8 || [array size table_at] != 2} {
  error "floorplan: bank or table numbers repeat"
}

set bank_width [ord::dbu_to_microns [[$bank_at(0,0) getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank_at(0,0) getMaster] getHeight]]
set table_width [ord::dbu_to_microns [[$table_at(0) getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table_at(0) getMaster] getHeight]]

# region widths from west to east
set channel $::env(FP_PIN_CHANNEL)
set column_width [expr {2 * $bank_width + $channel}]
set logic_width [expr {$core_ux - $core_lx - 2 * $column_width - $::env(FP_TABLE_CHANNEL) - $table_width}]
set shares [expr {$::env(FP_WEST_SHARE) + $::env(FP_ENGINE_SHARE) + $::env(FP_EAST_SHARE)}]
set west_width [expr {$logic_width * $::env(FP_WEST_SHARE) / double($shares)}]
set engine_width [expr {$logic_width * $::env(FP_ENGINE_SHARE) / double($shares)}]
set east_width [expr {$logic_width * $::env(FP_EAST_SHARE) / double($shares)}]
set stack_height [expr {2 * $bank_height + $::env(FP_BANK_GAP)}]
set south_band [expr {$core_uy - $core_ly - $stack_height}]
if {$logic_width <= 0 || $south_band < $::env(FP_SOUTH_BAND_MIN)} {
  error [format "floorplan: core %.1f x %.1f um leaves %.1f um of logic width and a %.1f um south band" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $logic_width $south_band]
}
puts [format "regions: west %.1f, bank columns %.1f, engine %.1f, east %.1f + table %.2f + channel %.1f um, south band %.1f um" \
  $west_width $column_width $engine_width $east_width $table_width $::env(FP_TABLE_CHANNEL) $south_band]

# bank columns: buffer 0 west of each pin channel with pins east (MY), buffer 1 east of it with pins west (R0)
set north_y [expr {$core_uy - $bank_height}]
set south_y [expr {$core_uy - $stack_height}]
set west_column_x [site_x [expr {$core_lx + $west_width}]]
set east_column_x [site_x [expr {$west_column_x + $column_width + $engine_width}]]
foreach {column_x north_bank south_bank} [list $west_column_x 0 2 $east_column_x 1 3] {
  set buffer1_x [site_x [expr {$column_x + $bank_width + $channel}]]
  place_sram $bank_at(0,$north_bank) $column_x $north_y MY
  place_sram $bank_at(0,$south_bank) $column_x $south_y MY
  place_sram $bank_at(1,$north_bank) $buffer1_x $north_y R0
  place_sram $bank_at(1,$south_bank) $buffer1_x $south_y R0
}

# result tables facing west into their own channel, slice east of them
set table_x [site_x [expr {$east_column_x + $column_width + $::env(FP_TABLE_CHANNEL)}]]
place_sram $table_at(0) $table_x [expr {$core_uy - $table_height}] R0
place_sram $table_at(1) $table_x [expr {$core_uy - 2 * $table_height - $::env(FP_BANK_GAP)}] R0
