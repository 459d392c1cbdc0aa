set constraints [file dirname [file normalize [info script]]]
set scan_period 10000

# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]   ;# 1.2 GHz speed grade
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_pix -period 3333 [get_ports clk_pix]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# MODE
# Every clock_mux passes its functional clock while scan_mode is low, so scan_clk times only the scan ports.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data and clock gates follow their own enables while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

source $constraints/common.tcl

# BLENDER
# The blender's budget counts from the clk_core pin, not from the mean arrival at the registers.
set_port_delays [get_ports bl_*] {-clock clk_core} 543

# AXI
set_port_delays [get_ports axi_*] [at_mean_arrival clk_fab] 625

# PANEL
set_port_delays [get_ports pn_*] [at_mean_arrival clk_pix] 1330

# REGISTER PORT
set_port_delays [get_ports cfg_*] [at_mean_arrival clk_cfg] 2250

# SCAN
set_port_delays [get_ports {scan_mode scan_en scan_in* scan_out*}] [at_mean_arrival scan_clk] [expr {0.4 * $scan_period}]

# CROSSINGS
# clk_core sends the Gray write pointers of the three FIFOs, its side of the clear handshake and event requests through synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_fab clk_pix clk_cfg}]
# Synchronizer first stages take any arrival and held event bits stay still while they are taken, so there is no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_fab clk_pix clk_cfg}]

# clk_fab sends the Gray read pointers of the drain and descriptor FIFOs, its side of the clear handshake and event requests through synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_pix clk_cfg}]
# Synchronizer first stages take any arrival and held event bits stay still while they are taken, so there is no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_pix clk_cfg}]

# clk_pix sends the Gray read pointer of the panel FIFO through a synchronizer.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_fab clk_cfg}]
# A synchronizer's first stage takes any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_fab clk_cfg}]

# clk_cfg sends the update toggle and event acknowledges through synchronizers, and the settings stay still until the toggle lands.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_fab clk_pix}]
# Synchronizer first stages take any arrival and the settings stay still while they are taken, so there is no hold check.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_fab clk_pix}]

# RESETS
# The resets are asserted asynchronously and released through a reset_sync in each domain, so they get one clk_core period as a bound.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_pix_n rst_cfg_n}]
# Removal at the reset_sync flops is left to their two stages, so the asynchronous release has no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_pix_n rst_cfg_n}]
