kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5   # each active replay buffer macro

[timing]
max_delay_ns = 2.0              # aclk crossings and asynchronous inputs

# CLOCKS

[[timing.clock]]
name = "clk_phy"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "dfi_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS

[[timing.port]]
name = ["phy0_*", "phy1_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4                     # the PHY abuts the block

[[timing.port]]
name = ["phy0_*", "phy1_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["dfi0_*", "dfi1_*", "dfi_rst_n", "dfi_init_complete"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_throughput_gbps"   # lowest of the four streams, from the workload
min = 128.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 400.14 x 66.69 um, 6:1, 52% start
min = 26600.0
max = 26700.0
