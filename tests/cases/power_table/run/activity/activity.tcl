set "::so::activity(bl_data)" {6e+08 0.5}
set "::so::activity(clk_core)" {2.4e+09 0.5}
set "::so::activity(clk_fab)" {1.6e+09 0.5}
set "::so::activity(scan_clk)" {0 0}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(scan_mode)" {0 0}
set "::so::activity(u_alpha.bl_data_q\$_DFF_P_.CLK)" {2.4e+09 0.5}
set "::so::activity(u_alpha.bl_data_q\$_DFF_P_.QN)" {6e+08 0.5}
set "::so::activity(u_alpha.count_q\[0\]\$_DFF_P_.CLK)" {2.4e+09 0.5}
set "::so::activity(u_alpha.count_q\[0\]\$_DFF_P_.QN)" {1.2e+09 0.5}
set "::so::activity(u_alpha.count_q\[1\]\$_DFF_P_.CLK)" {2.4e+09 0.5}
set "::so::activity(u_alpha.count_q\[1\]\$_DFF_P_.QN)" {6e+08 0.5}
set "::so::activity(u_alpha.ready_q\$_DFF_P_.CLK)" {2.4e+09 0.5}
set "::so::activity(u_alpha.ready_q\$_DFF_P_.QN)" {100000 0.9}
set "::so::activity(u_alpha.store_q\[0\]\$_DFFE_PP_.CLK)" {2.4e+08 0.05}
set "::so::activity(u_alpha.store_q\[0\]\$_DFFE_PP_.QN)" {1e+06 0.5}
set "::so::activity(u_alpha.store_q\[1\]\$_DFFE_PP_.CLK)" {2.4e+08 0.05}
set "::so::activity(u_alpha.store_q\[1\]\$_DFFE_PP_.QN)" {1e+06 0.5}
set "::so::activity(u_beta.data_q\[0\]\$_DFF_P_.CLK)" {1.6e+09 0.5}
set "::so::activity(u_beta.data_q\[0\]\$_DFF_P_.QN)" {8e+08 0.5}
set "::so::activity(u_beta_sync.stage1\[0\]\$_DFF_P_.CLK)" {1.6e+09 0.5}
set "::so::activity(u_beta_sync.stage1\[0\]\$_DFF_P_.QN)" {1e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
