set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(pclk)" {2e+08 0.5}
set "::so::activity(d_in)" {3e+08 0.5}
set "::so::activity(en_in)" {1e+08 0.1}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_in)" {0 0}
set "::so::activity(q_out)" {5e+07 0.5}
set "::so::activity(addr\[0\])" {2e+08 0.5}
set "::so::activity(addr\[1\])" {1e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2e+09 0.5}
set "::so::activity(u_ctrl.u_send.g_skid\[0\].u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_ctrl.u_send.g_skid\[0\].u_gate.u_icg.ENA)" {1e+08 0.1}
set "::so::activity(u_ctrl.u_send.g_skid\[0\].u_gate.u_icg.GCLK)" {2e+08 0.05}
set "::so::activity(_000002_.A1)" {1e+08 0.1}
set "::so::activity(_000002_.Y)" {5e+07 0.5}
set "::so::activity(u_ctrl.u_send.skid_data\[0\]\$_DFFE_PP_.CLK)" {2e+09 0.5}
set "::so::activity(u_ctrl.u_send.skid_data\[0\]\$_DFFE_PP_.QN)" {5e+07 0.5}
set "::so::activity(u_ctrl.u_send.skid_valid\$_DFF_P_.CLK)" {2e+08 0.05}
set "::so::activity(u_ctrl.u_send.skid_valid\$_DFF_P_.QN)" {5e+07 0.5}
set "::so::activity(u_ctrl.u_pmap.g_pmap\[0\].u_sram.u_macro.addr_in\[0\])" {2e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
