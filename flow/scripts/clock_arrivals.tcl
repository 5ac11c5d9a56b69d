# clock arrival that the port budgets of one mode count from, at one corner, on the netlist and SPEF views with the
# mode's own constraints, in the timer that sign-off uses
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_FILE)
set clock_tree_built 1
read_sdc $::env(SOURCE_SDC)
set_propagated_clock [all_clocks]

# The budgets count from the register whose clock pin is nearest the mean arrival. A -max delay
# takes that pin's late arrival and a -min delay its early one, so both are written.
set table [open $::env(ARRIVALS_FILE) w]
puts $table [join {mode corner clock mean reference_pin early late} \t]
foreach measured [all_clocks] {
  set name [get_name $measured]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "clock_arrivals: $name has no built tree at its registers ($words)"
  }
  set pin [lindex $words 3]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock_arrivals: no rising arrival of $name at [get_full_name $pin]"
  }
  puts $table [join [list $::env(VIEW_MODE) $::env(VIEW_CORNER) $name [format %.3f [mean_clock_arrival $name]] \
    [get_full_name $pin] [format %.3f $early] [format %.3f $late]] \t]
}
close $table
