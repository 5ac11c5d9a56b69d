set timing_corners {slow fast typical}
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/report.tcl
source $::env(FLOW_SCRIPTS)/vt_recovery.tcl

# guide start and tag inputs at their sign-off budget, as in the eco
set_input_delay {*}[at_mean_arrival clk] -max $::env(ECO_GUIDE_INPUT_DELAY) [get_ports {lum_tuser* lum_tvalid}]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The eco's repair overshoots its setup margin, and the paths it sped up leave
# fast cells with slack that the recovery before it could not see. What the eco
# reached is kept: the floors are its setup and hold less the tolerance, and a
# cell's slack counts from the setup floor. Flavours share their footprint and
# pins, so fill and wires stand.
set setup_floor [expr {[sta::worst_slack -max] - $::env(LEAKAGE_TOLERANCE)}]
set hold_floor [expr {[sta::worst_slack -min] - $::env(LEAKAGE_TOLERANCE)}]
if {[info exists ::env(LEAKAGE_TNS_GUARD)] && $::env(LEAKAGE_TNS_GUARD)} {
  set tns_floor [expr {[sta::total_negative_slack -max] - $::env(LEAKAGE_TOLERANCE)}]
}
lassign [leakage_mw] leakage_before cells_before
puts [format "before recovery: TT leakage %.4f mW (cells %.4f mW), setup %.1f ps, hold %.1f ps" $leakage_before \
  $cells_before [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares

swap_rounds $::env(FINAL_LEAKAGE_SLACK_STEPS)

lassign [leakage_mw] leakage_after cells_after
puts [format "after recovery: TT leakage %.4f mW (cells %.4f mW, %.1f%% less), setup %.1f ps, hold %.1f ps" $leakage_after \
  $cells_after [expr {100.0 * ($cells_before - $cells_after) / $cells_before}] [sta::worst_slack -max] [sta::worst_slack -min]]
report_vt_shares
report_timing_summary
report_sram_hold

save_stage
