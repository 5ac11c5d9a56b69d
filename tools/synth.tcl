lassign $argv out_dir sdc candidates vt_list
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# standard cells at SS, the first threshold flavour first
foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}VT_SS_nldm_211120.lib.gz]
}

# macros last, since the first library sets the units
read_liberty [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib]

# Every flop must have a scan twin for the swap after the floorplan, and all flops come from the first flavour.
# DFFASRHQNx1 has none but stays for the two reset synchronizers, which are in no chain.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*}
foreach vt [lrange $vt_list 1 end] {
    set tag [string map {VT ""} $vt]
    lappend barred DFF*_ASAP7_75t_$tag
}
set_dont_use $barred
set_thread_count 8

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top kyllini_sde -parameter CANDIDATES=$candidates $sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, which the constraints give only once the tree
# is built. Ideal clocks keep the tree's depth out of port paths here.
set_clock_latency 0 [all_clocks]

# clock gates stay, always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/kyllini_sde.v
