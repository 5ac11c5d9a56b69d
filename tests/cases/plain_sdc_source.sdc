source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]

# pixels, clk
set core [at_mean_arrival clk]
set pixel_in [get_ports {pix_tdata* pix_tvalid}]
set_input_delay {*}$core -max 340 $pixel_in
set_input_delay {*}$core -min 0 $pixel_in
set_output_delay {*}$core -max 340 [get_ports pix_tready]
set_output_delay {*}$core -min 0 [get_ports pix_tready]

# reset
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
