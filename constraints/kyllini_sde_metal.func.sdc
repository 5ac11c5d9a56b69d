source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is 0 in functional operation, so every scan flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# pixels, clk
set core [at_mean_arrival clk]
set pixel_in [get_ports {pix_tdata* pix_tuser pix_tlast pix_tvalid}]
set_input_delay {*}$core -max 340 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 340 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

# guide luma, clk
set guide_in [get_ports {lum_tdata* lum_tuser* lum_tlast lum_tvalid}]
set_input_delay {*}$core -max 460 $guide_in
set_input_delay {*}$core -min 0 $guide_in
set_output_delay {*}$core -max 460 [get_ports lum_tready]
set_output_delay {*}$core -min 0 [get_ports lum_tready]

# depth, clk
set depth_out [get_ports {dep_tdata* dep_tuser* dep_tlast dep_tvalid}]
set_output_delay {*}$core -max 380 $depth_out
set_output_delay {*}$core -min 0 $depth_out
set_input_delay {*}$core -max 380 [get_ports dep_tready]
set_input_delay {*}$core -min 0 [get_ports dep_tready]

# apb, pclk
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan ports, chains 0 to 14 on clk and chain 15 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# The shift mode times the scan ports against their 1 ns at 5 ns. Here the core chain ends get 100 ps outside,
# which leaves them most of the clk period, and chain 15 gets the 4 ns that shift leaves it.
set_input_delay {*}$core -max 100 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 6000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 6000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# settings crossing, pclk to clk
set settings_request [get_pins {settings_crossing.request_synchronizer.first_stage*/D}]
set settings_acknowledge [get_pins {settings_crossing.acknowledge_synchronizer.first_stage*/D}]
set settings_data [get_cells {settings_crossing.hold_data*}]

# The request enters a two-flop synchronizer in clk. The bound keeps its wire short.
set_max_delay 840 -ignore_clock_latency -from [get_clocks pclk] -to $settings_request
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to $settings_request

# The acknowledge returns through a two-flop synchronizer in pclk.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to $settings_acknowledge
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $settings_acknowledge

# The held settings are stable from before the request rises until the acknowledge returns, and the core loads
# them two synchronizer stages after the request. The bound keeps them well ahead of it.
set_max_delay 840 -ignore_clock_latency -from $settings_data -to [get_clocks clk]
# held data, no hold between asynchronous clocks
set_false_path -hold -from $settings_data -to [get_clocks clk]

# status crossing, clk to pclk
set status_request [get_pins {status_crossing.request_synchronizer.first_stage*/D}]
set status_acknowledge [get_pins {status_crossing.acknowledge_synchronizer.first_stage*/D}]
# in revision B1 the spare flip-flop spare_g36_dff_0 holds the crossing's bit 19
set status_data [get_cells {status_crossing.hold_data* spare_g36_dff_0}]

# The request enters a two-flop synchronizer in pclk.
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to $status_request
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $status_request

# The acknowledge returns through a two-flop synchronizer in clk.
set_max_delay 840 -ignore_clock_latency -from [get_clocks pclk] -to $status_acknowledge
# no hold between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to $status_acknowledge

# The held status is stable while the request is high, and pclk loads it after the request's synchronizer.
set_max_delay 840 -ignore_clock_latency -from $status_data -to [get_clocks pclk]
# held data, no hold between asynchronous clocks
set_false_path -hold -from $status_data -to [get_clocks pclk]

# resets
# rst_n is asynchronous at the pin and reaches only the presets of its reset synchronizer, which releases the
# core reset on clk. The pin gets a bound in place of recovery against clk.
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
# no removal check against an asynchronous pin
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous in the same way and reaches only its reset synchronizer in pclk.
set_max_delay 840 -ignore_clock_latency -from [get_ports presetn]
# no removal check against an asynchronous pin
set_false_path -hold -from [get_ports presetn]
