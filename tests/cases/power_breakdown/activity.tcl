set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(in_a)" {1e+08 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(alpha.gate.icg.CLK)" {2e+09 0.5}
set "::so::activity(alpha.gate.icg.ENA)" {1e+08 0.5}
set "::so::activity(alpha.gate.icg.SE)" {0 0}
set "::so::activity(alpha.gate.icg.GCLK)" {1e+09 0.25}
set "::so::activity(clkbuf_1_gclk.A)" {1e+09 0.25}
set "::so::activity(clkbuf_1_gclk.Y)" {1e+09 0.25}
set "::so::activity(alpha.count\[0\]\$_DFF_P_.CLK)" {1e+09 0.25}
set "::so::activity(alpha.count\[0\]\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(alpha.count\[0\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(alpha.count\[0\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(alpha.count\[0\]\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(alpha.count\[1\]\$_DFF_P_.CLK)" {1e+09 0.25}
set "::so::activity(alpha.count\[1\]\$_DFF_P_.D)" {0 1}
set "::so::activity(alpha.count\[1\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(alpha.count\[1\]\$_DFF_P_.SI)" {0 1}
set "::so::activity(alpha.count\[1\]\$_DFF_P_.QN)" {0 0}
set "::so::activity(alpha.count\[2\]\$_DFF_P_.CLK)" {1e+09 0.25}
set "::so::activity(alpha.count\[2\]\$_DFF_P_.D)" {0 0}
set "::so::activity(alpha.count\[2\]\$_DFF_P_.SE)" {0 0}
set "::so::activity(alpha.count\[2\]\$_DFF_P_.SI)" {0 0}
set "::so::activity(alpha.count\[2\]\$_DFF_P_.QN)" {0 1}
set "::so::activity(beta.state\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(beta.state\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(beta.state\$_DFF_P_.SE)" {0 0}
set "::so::activity(beta.state\$_DFF_P_.SI)" {0 0}
set "::so::activity(beta.state\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(beta.mem.macro.clk)" {2e+09 0.5}
set "::so::activity(beta.mem.macro.addr_in\[0\])" {1e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        if {[info exists ::so::activity($object)]} { $setter $object {*}$::so::activity($object) }
    }
}
