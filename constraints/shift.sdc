set constraints [file dirname [file normalize [info script]]]
set scan_period 10000

# CLOCK
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# MODE
# Every clock_mux passes scan_clk while scan_mode is high, so every flop and macro runs on it.
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take their scan input and clock gates stay open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

source $constraints/common.tcl

# PORTS
# The tester drives and samples every pin on scan_clk, resets and the idle functional clock pins included.
set_port_delays [concat [all_inputs -no_clocks] [all_outputs]] [at_mean_arrival scan_clk] [expr {0.4 * $scan_period}]
