set "::so::activity(core_clk)" {2.8e+08 0.5}
set "::so::activity(push)" {5.6e+07}
set "::so::activity(data_in)" {1.4e+07 0.5}
set "::so::activity(clock_root.A)" {2.8e+08 0.5}
set "::so::activity(clock_root.X)" {2.8e+08 0.5}
set "::so::activity(clkbuf_leaf_0_clock_root_out.A)" {2.8e+08 0.5}
set "::so::activity(clkbuf_leaf_0_clock_root_out.X)" {2.8e+08 0.5}
set "::so::activity(u_request._10_.A)" {5.6e+07 0.2}
set "::so::activity(u_request._10_.B)" {2.8e+07 0.5}
set "::so::activity(u_request._10_.X)" {2.8e+07 0.1}
set "::so::activity(u_request._11_.A0)" {1.4e+06 0.5}
set "::so::activity(u_request._11_.A1)" {1.4e+07 0.5}
set "::so::activity(u_request._11_.S)" {2.8e+07 0.1}
set "::so::activity(u_request._11_.X)" {1.4e+06 0.5}
set "::so::activity(u_request.g_word\[0\].word\[0\]\$_DFFE_PN0P_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_request.g_word\[0\].word\[0\]\$_DFFE_PN0P_.D)" {1.4e+06 0.5}
set "::so::activity(u_request.g_word\[0\].word\[0\]\$_DFFE_PN0P_.Q)" {1.4e+06 0.5}
set "::so::activity(u_request.room\$_DFF_PN0_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_request.room\$_DFF_PN0_.D)" {5.6e+07 0.2}
set "::so::activity(u_request.room\$_DFF_PN0_.Q)" {2.8e+07 0.5}
set "::so::activity(u_table0.u_sram.A_CLK)" {2.8e+08 0.5}
set "::so::activity(u_request.u_word_gate.u_cell.CLK)" {2.8e+08 0.5}
set "::so::activity(u_request.u_word_gate.u_cell.GATE)" {5.6e+07 0.2}
set "::so::activity(u_request.u_word_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_request.u_word_gate.u_cell.GCLK)" {5.6e+07 0.1}
set "::so::activity(clkbuf_leaf_1_clock_root_out.A)" {5.6e+07 0.1}
set "::so::activity(clkbuf_leaf_1_clock_root_out.X)" {5.6e+07 0.1}
set "::so::activity(u_request.g_word\[1\].word\[0\]\$_DFF_PN0_.CLK)" {5.6e+07 0.1}
set "::so::activity(u_request.g_word\[1\].word\[0\]\$_DFF_PN0_.D)" {1.4e+07 0.5}
set "::so::activity(u_request.g_word\[1\].word\[0\]\$_DFF_PN0_.Q)" {2.8e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
