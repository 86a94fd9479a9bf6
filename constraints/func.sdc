# CLOCKS
create_clock -name clk_phy -period 1000 [get_ports clk_phy]
set_clock_uncertainty -setup 30 [get_clocks clk_phy]
set_clock_uncertainty -hold 10 [get_clocks clk_phy]

# The divided clocks are defined on the buffer after each divider register,
# because the tree builder stops on a generated clock at a register output.
# Both rise on the clk_phy edge that clocks the register.
create_generated_clock -name clk_d2 -source [get_ports clk_phy] -divide_by 2 \
  [get_pins u_clock_gen.u_buf_d2.u_cell/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_d2]
set_clock_uncertainty -hold 10 [get_clocks clk_d2]

# Same for the divide by 4.
create_generated_clock -name clk_d4 -source [get_ports clk_phy] -divide_by 4 \
  [get_pins u_clock_gen.u_buf_d4.u_cell/Y]
set_clock_uncertainty -setup 120 [get_clocks clk_d4]
set_clock_uncertainty -hold 10 [get_clocks clk_d4]

create_generated_clock -name dfi_clk -source [get_pins u_clock_gen.u_buf_d4.u_cell/Y] \
  -master_clock clk_d4 -divide_by 1 [get_ports dfi_clk]
set_clock_uncertainty -setup 120 [get_clocks dfi_clk]
set_clock_uncertainty -hold 10 [get_clocks dfi_clk]

# dfi_clk carries clk_d4 out of the block, so it is no data endpoint. The
# output delay only marks the port as constrained for check_setup.
set_output_delay 0 -clock clk_d4 [get_ports dfi_clk]

create_clock -name aclk -period 2000 [get_ports aclk]
set_clock_uncertainty -setup 60 [get_clocks aclk]
set_clock_uncertainty -hold 10 [get_clocks aclk]

# MODE
# Functional mode: every clock mux passes its functional clock and the
# scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports -filter "direction == output" {phy0_* phy1_*}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The replay buffer macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PHY INTERFACE
source /opt/signoff/sdc.tcl
set phy_inputs [get_ports {phy0_rd_* phy0_derr phy1_rd_* phy1_derr}]
set phy_outputs [get_ports {phy0_wr_* phy1_wr_*}]
set outside [at_mean_arrival clk_phy]
set_input_delay {*}$outside -max 350 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 350 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# DFI INTERFACE
set dfi_inputs [get_ports -filter "direction == input" {dfi0_* dfi1_* dfi_rst_n}]
set dfi_outputs [get_ports -filter "direction == output" {dfi0_* dfi1_* dfi_init_complete}]
set_input_delay -clock dfi_clk -max 1800 $dfi_inputs
set_input_delay -clock dfi_clk -min 0 $dfi_inputs
set_output_delay -clock dfi_clk -max 1800 $dfi_outputs
set_output_delay -clock dfi_clk -min 0 $dfi_outputs

# AXI4-LITE INTERFACE
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# SCAN PORTS
# The chains stay connected in functional mode, where scan_in is not used
# and scan_out repeats the last flop of each chain. The specification gives
# them no functional budget, so they take the PHY ports' 350 ps on clk_phy,
# the tightest of the block, and the shift constraints give their shift
# budget.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival clk_phy]
set_input_delay {*}$outside -max 350 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 350 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ASYNCHRONOUS RESET
# rst_phy_n is asserted without a clock and only clears synchronizers, those of
# the reset controller and the register block's aclk record of the reset,
# whose second stage takes up any metastability at release. Its delay is
# bounded to the 2 ns that the specification allows an asynchronous input, and
# it has no hold relation to any clock.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_phy_n]
set_false_path -hold -from [get_ports rst_phy_n]

# ACLK CROSSINGS
# aclk is asynchronous to clk_phy and clk_d2. Every path between them goes
# through a two-flop synchronizer or a handshake whose data is held stable
# until acknowledged, so setup is only bounded to one aclk period to keep the
# synchronizer's settling time, and hold has no meaning.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks {clk_phy clk_d2}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks {clk_phy clk_d2}] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks {clk_phy clk_d2}]
set_false_path -hold -from [get_clocks {clk_phy clk_d2}] -to [get_clocks aclk]
