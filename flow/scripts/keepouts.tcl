# soft blockages at the south mouths of the pin channels and the table channel
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
  puts [format "soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

set mouth_depth $::env(CHANNEL_MOUTH_DEPTH)
foreach column_x [list $west_column_x $east_column_x] {
  set channel_x [expr {$column_x + $bank_width}]
  set buffer1_x [site_x [expr {$channel_x + $channel}]]
  soft_blockage $channel_x [expr {$south_y - $mouth_depth}] $buffer1_x $south_y
}
set table_south_y [expr {$core_uy - 2 * $table_height - $::env(FP_BANK_GAP)}]
set east_column_ux [expr {[site_x [expr {$east_column_x + $bank_width + $channel}]] + $bank_width}]
soft_blockage $east_column_ux [expr {$table_south_y - $mouth_depth}] $table_x $table_south_y

# The crossbar crosses the banks on M6 alone and gathers at the height of the
# gap between each column's upper and lower banks, where the bank-select logic
# sits. The rows in that gap are taken out over the banks and their halos, so
# that M2 and M4 cross there too, free of cells, rails and supply via stacks.
proc cut_rows {x1 y1 x2 y2} {
  set cut 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_ux [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set east_x [expr {$row_x + int(ceil(($x2 - $row_x) / double($site_width))) * $site_width}]
    set right_sites [expr {($row_ux - $east_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $::block ${name}_east $site $east_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
  }
  return $cut
}

set corridor_y1 [expr {$south_y + $bank_height}]
set corridor_y2 $north_y
foreach column_x [list $west_column_x $east_column_x] {
  set buffer1_x [site_x [expr {$column_x + $bank_width + $channel}]]
  foreach bank_x [list $column_x $buffer1_x] {
    set x1 [expr {$bank_x - $::env(MACRO_HALO_X)}]
    set x2 [expr {$bank_x + $bank_width + $::env(MACRO_HALO_X)}]
    set cut [cut_rows [dbu $x1] [dbu $corridor_y1] [dbu $x2] [dbu $corridor_y2]]
    puts [format "routing corridor %.2f %.2f %.2f %.2f, %d rows cut" $x1 $corridor_y1 $x2 $corridor_y2 $cut]
  }
}

# soft blockages where the corridors open into the channels, kept clear for the
# wires that turn into them
foreach column_x [list $west_column_x $east_column_x] {
  set channel_x [expr {$column_x + $bank_width}]
  set buffer1_x [site_x [expr {$channel_x + $channel}]]
  soft_blockage $channel_x [expr {$corridor_y1 - $::env(CORRIDOR_MOUTH_DEPTH)}] \
    $buffer1_x [expr {$corridor_y2 + $::env(CORRIDOR_MOUTH_DEPTH)}]
}
