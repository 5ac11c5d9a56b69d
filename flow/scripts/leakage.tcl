set timing_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/vt_recovery.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# timing must stay met, or where it was missed before, within the tolerance of
# what it was (the flavours' pin loads differ a little)
set setup_floor [expr {min(0.0, [sta::worst_slack -max] - $::env(LEAKAGE_TOLERANCE))}]
set hold_floor [expr {min(0.0, [sta::worst_slack -min] - $::env(LEAKAGE_TOLERANCE))}]
if {[info exists ::env(LEAKAGE_TNS_GUARD)] && $::env(LEAKAGE_TNS_GUARD)} {
  set tns_floor [expr {[sta::total_negative_slack -max] - $::env(LEAKAGE_TOLERANCE)}]
}
lassign [leakage_mw] leakage_before cells_before
puts [format "before recovery: TT leakage %.4f mW (cells %.4f mW), setup %.1f ps, hold %.1f ps" $leakage_before \
  $cells_before [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares

swap_rounds $::env(LEAKAGE_SLACK_STEPS)

lassign [leakage_mw] leakage_after cells_after
puts [format "after recovery: TT leakage %.4f mW (cells %.4f mW, %.1f%% less), setup %.1f ps, hold %.1f ps" $leakage_after \
  $cells_after [expr {100.0 * ($cells_before - $cells_after) / $cells_before}] [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares
report_timing_summary

save_stage
