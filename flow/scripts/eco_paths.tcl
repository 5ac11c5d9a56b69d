set timing_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl

# the guide inputs against their budget itself, as sign-off times them (release 1.1, whose SDC_FILE is the
# flow's); release 1.3 leaves ECO_GUIDE_INPUT_DELAY empty and reads its own shift constraints
if {$::env(ECO_GUIDE_INPUT_DELAY) ne ""} {
  set_input_delay {*}[at_mean_arrival clk] -max $::env(ECO_GUIDE_INPUT_DELAY) [get_ports {lum_tuser* lum_tvalid}]
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# worst setup and hold through the output of every cell that the ECO added
set names [open $::env(ECO_CELLS_FILE)]
set cells [split [string trim [read $names]] "\n"]
close $names
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-28s %-22s %10s %10s" cell master setup_ps hold_ps]
foreach name $cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      puts $report [format "%-28s %-22s %10.1f %10.1f" [$inst getName] [[$inst getMaster] getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
close $report
report_timing_summary
