# CLOCKS
# The block's insertion delays are in its Liberty, so the clocks are
# propagated from the top's ports.
create_clock -name clk_phy -period 1000 [get_ports clk_phy]
set_clock_uncertainty -setup 30 [get_clocks clk_phy]
set_clock_uncertainty -hold 10 [get_clocks clk_phy]

create_generated_clock -name dfi_clk -source [get_ports clk_phy] -divide_by 4 [get_pins u_gbx/dfi_clk]
set_clock_uncertainty -setup 120 [get_clocks dfi_clk]
set_clock_uncertainty -hold 10 [get_clocks dfi_clk]

create_clock -name aclk -period 2000 [get_ports aclk]
set_clock_uncertainty -setup 60 [get_clocks aclk]
set_clock_uncertainty -hold 10 [get_clocks aclk]
set_propagated_clock [get_clocks {clk_phy dfi_clk aclk}]

# The PHY's and the AXI4-Lite master's registers are clocked at the block's
# reference register, as its own SDC has it. These clocks stand for them,
# with that register's early and late arrival from the flat session on the
# SPEF. OpenSTA times a reference pin at its late arrival on max paths and
# its early one on min paths, at launch and at capture alike, so the
# capturing clocks have their latencies swapped.
foreach {name period clock} {phy 1000 CLK_PHY axi 2000 ACLK} {
  create_clock -name ${name}_launch -period $period
  set_clock_latency -min $::env(CHECK_${clock}_EARLY) [get_clocks ${name}_launch]
  set_clock_latency -max $::env(CHECK_${clock}_LATE) [get_clocks ${name}_launch]
  create_clock -name ${name}_capture -period $period
  set_clock_latency -min $::env(CHECK_${clock}_LATE) [get_clocks ${name}_capture]
  set_clock_latency -max $::env(CHECK_${clock}_EARLY) [get_clocks ${name}_capture]
}
set_clock_uncertainty -setup 30 [get_clocks {phy_launch phy_capture}]
set_clock_uncertainty -hold 10 [get_clocks {phy_launch phy_capture}]
set_clock_uncertainty -setup 60 [get_clocks {axi_launch axi_capture}]
set_clock_uncertainty -hold 10 [get_clocks {axi_launch axi_capture}]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports -filter "direction == output" {phy0_* phy1_*}]

# DERATES
# As the block's own. The block's views were measured with them, so its
# arcs take none again.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_gbx]
set_timing_derate -late -cell_delay 1.0 [get_cells u_gbx]

# PHY INTERFACE AND SCAN PORTS
set phy_inputs [get_ports {phy0_rd_* phy0_derr phy1_rd_* phy1_derr scan_in*}]
set phy_outputs [get_ports {phy0_wr_* phy1_wr_* scan_out*}]
set_input_delay -clock phy_launch -max 350 $phy_inputs
set_input_delay -clock phy_launch -min 0 $phy_inputs
set_output_delay -clock phy_capture -max 350 $phy_outputs
set_output_delay -clock phy_capture -min 0 $phy_outputs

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
set_input_delay -clock axi_launch -max 1000 $axi_inputs
set_input_delay -clock axi_launch -min 0 $axi_inputs
set_output_delay -clock axi_capture -max 1000 $axi_outputs
set_output_delay -clock axi_capture -min 0 $axi_outputs

# ASYNCHRONOUS RESET
# As in the block's own constraints: bounded to 2 ns, no hold relation.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_phy_n]
set_false_path -hold -from [get_ports rst_phy_n]
