# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_propagated_clock [get_clocks scan_clk]

# The tester's registers are clocked at the block's shift reference
# register, with its early and late arrival from the flat shift session, and
# the capturing clock has its latencies swapped, as in the functional
# wrapper.
create_clock -name scan_launch -period 10000
set_clock_latency -min $::env(CHECK_SCAN_CLK_EARLY) [get_clocks scan_launch]
set_clock_latency -max $::env(CHECK_SCAN_CLK_LATE) [get_clocks scan_launch]
create_clock -name scan_capture -period 10000
set_clock_latency -min $::env(CHECK_SCAN_CLK_LATE) [get_clocks scan_capture]
set_clock_latency -max $::env(CHECK_SCAN_CLK_EARLY) [get_clocks scan_capture]
set_clock_uncertainty -setup 300 [get_clocks {scan_launch scan_capture}]
set_clock_uncertainty -hold 10 [get_clocks {scan_launch scan_capture}]

# MODE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports -filter "direction == output" {phy0_* phy1_*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_gbx]
set_timing_derate -late -cell_delay 1.0 [get_cells u_gbx]

# SCAN PORTS
set_input_delay -clock scan_launch -max 3000 [get_ports scan_in*]
set_input_delay -clock scan_launch -min 0 [get_ports scan_in*]
set_output_delay -clock scan_capture -max 3000 [get_ports scan_out*]
set_output_delay -clock scan_capture -min 0 [get_ports scan_out*]
