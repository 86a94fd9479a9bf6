include = "signoff/shannon_gbx.limits.toml"
design = "design.json"
patience = 4

# The flow's folder; a copy of a run's results can be judged with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

# PORTS
# The specification gives the scan ports a budget in shift only. In func they
# take the PHY ports' budget on clk_phy.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# GOALS
# The replay loop and the read path latency, as the bench measures them
[[goal]]
figure = "bench_replay_loop_cycles"
max = 12.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 18.0

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is 0"

[[allow]]
what = "constant_output"
names = ["axi_rdata[16]", "axi_rdata[18]", "axi_rdata[19]", "axi_rdata[20]", "axi_rdata[21]", "axi_rdata[23]",
         "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]", "axi_rdata[31]"]
reason = "no register has a field in these bits, and they read as 0 at every address"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1 and 0 are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
         "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
         "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable field lies above bit 13"

[[allow]]
what = "unread_input"
names = ["dfi0_wrdata_en[1]", "dfi0_wrdata_en[3]", "dfi0_rddata_en[1]", "dfi0_rddata_en[3]",
         "dfi1_wrdata_en[1]", "dfi1_wrdata_en[3]", "dfi1_rddata_en[1]", "dfi1_rddata_en[3]"]
reason = "a slot spans two DFI phases, and its enable is sampled on the even phase; the odd phase's enable must equal it"

# REGISTER NAMES
[[retimed]]
registers = ["u_pc0.u_replay_ctrl.u_queue.index_q", "u_pc1.u_replay_ctrl.u_queue.index_q",
             "u_pc0.u_replay_ctrl.u_queue.current_q", "u_pc1.u_replay_ctrl.u_queue.current_q",
             "u_pc0.u_replay_ctrl.read_index", "u_pc1.u_replay_ctrl.read_index",
             "u_pc0.dfi_rpl_index", "u_pc1.dfi_rpl_index"]
reason = "synthesis stores the replay queue's unpacked index array as 32-bit words, so its bits are named differently from the RTL's, and the registers loaded from the head (read_index, dfi_rpl_index, current_q) are not paired by name"

# CROSSINGS
# The clock domains meet only in the register block: four-phase handshakes
# between aclk and clk_phy or clk_d2, status flags into aclk, and the reset
# controller's synchronised outputs.
[[crossing]]
scheme = "reset"
from = ["rst_phy_n"]
modes = ["func"]
reason = "rst_phy_n is asserted asynchronously and released through a two-stage synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_sender0.acknowledge_q_reg", "u_regs.u_config_sender0.request_q_reg",
        "u_regs.u_config_sender1.acknowledge_q_reg", "u_regs.u_config_sender1.request_q_reg",
        "u_regs.u_event_counters.acknowledge_q_reg", "u_regs.u_event_counters.request_q_reg",
        "u_regs.u_event_counters.g_channel[*].g_event[*].flag_q_reg",
        "u_reset_ctrl.d2_ready_reg", "u_reset_ctrl.init_complete_reg",
        "u_regs.datapath_ready_reg"]
reason = "handshake request and acknowledge, sticky event flags read over AXI, the reset controller's ready and init_complete levels, and the aclk copy of the PHY reset that the counter handshake waits for"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_sender0.word_q[*]_reg", "u_regs.u_config_sender1.word_q[*]_reg"]
to = ["u_regs.cfg0[*]_reg", "u_regs.cfg1[*]_reg"]
reason = "the configuration word is held from before the request rises until the acknowledge returns, and clk_phy loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_event_counters.mask_q[*]_reg", "u_regs.u_event_counters.index_q[*]_reg",
        "u_regs.u_event_counters.channel_q_reg", "u_regs.u_event_counters.sticky_q_reg",
        "u_regs.u_event_counters.write_q_reg"]
to = ["u_regs.u_event_counters.g_channel[*].g_event[*].flag_q_reg",
      "u_regs.u_event_counters.g_channel[*].g_event[*].count_q[*]_reg",
      "u_regs.u_event_counters.result_q[*]_reg"]
reason = "the counter command is held under the raised request, and clk_d2 acts on it once, on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_event_counters.result_q[*]_reg"]
to = ["u_regs.counter_data[*]_reg"]
reason = "the result is held from the clk_d2 acknowledge until the next request, and aclk takes it on the synchronised acknowledge"

[[crossing]]
scheme = "other"
from = ["u_regs.access_wdata[*]_reg", "u_regs.u_axi_slave.write_address_q[*]_reg"]
to = ["scan_out"]
modes = ["func"]
reason = "chains 7 and 8 end on aclk registers (a write address and a write data flop), since each chain takes its slice's aclk flops last, and their last flops drive scan_out[7] and scan_out[8], which are read only in shift, where every flop runs on scan_clk"
