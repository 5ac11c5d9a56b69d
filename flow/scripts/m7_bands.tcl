# reserved M7 bands: the last third of every band pitch, die high, made
# before the grid so that no stripe or via stack is put on them
set pitch $::env(M7_BAND_PITCH)
set band_width [expr {$pitch * $::env(M7_BAND_SHARE)}]
set band_offset [expr {$pitch - $band_width}]
set m7 [$tech findLayer M7]
set band_count 0
for {set x [expr {$core_lx + $band_offset}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
  set x2 [expr {min($x + $band_width, $core_ux)}]
  odb::dbObstruction_create $block $m7 [dbu $x] [$die yMin] [dbu $x2] [$die yMax]
  incr band_count
}
puts [format "reserved M7: %d bands of %.3f um at a pitch of %.3f um" $band_count $band_width $pitch]
