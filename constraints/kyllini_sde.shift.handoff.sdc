# scan enable, hand-off only
# The hand-off views leave out the source's case analysis on scan_en. In OpenSTA with the kit's Liberty, SE held
# at 1 makes the clock gate's conditional CLK to GCLK fall arc true, which disables the unconditional arc, the only
# one that passes the rising edge, so the registers behind the gates would get no clock. Left free, scan_en is
# timed against both clocks with the scan ports' budget.
set scan_core [at_mean_arrival clk]
set_input_delay {*}$scan_core -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_core -min 0 [get_ports scan_en]

set scan_apb [at_mean_arrival pclk]
set_input_delay {*}$scan_apb -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$scan_apb -min 0 -add_delay [get_ports scan_en]
