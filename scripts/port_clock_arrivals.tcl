foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set_thread_count $::env(THREADS)
if {$::env(SPEF_FILE) ne "none"} {
  read_spef $::env(SPEF_FILE)
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# registers first or last on a path of each port group
set report [open $::env(REPORT_FILE) w]
foreach group {pix lum dep apb} {
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock"] {
    set vertex [lindex [$pin vertices] 0]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set early [[sta::vertex_worst_arrival_path $vertex min] arrival]
    set late [[sta::vertex_worst_arrival_path $vertex max] arrival]
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $group [get_name [lindex $clocks 0]] [get_full_name $pin] \
      [expr {$early * 1e12}] [expr {$late * 1e12}]]
  }
}
close $report
