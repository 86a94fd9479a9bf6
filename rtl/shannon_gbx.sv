// Shannon-GBX: HBM3 PHY-side write and read gearbox with SEC-DED, parity and write replay.
module shannon_gbx #(
  parameter int ALIGN_DEPTH = 10
) (
  // PHY clock and reset
  input  logic         clk_phy,
  input  logic         rst_phy_n,

  // PHY, pseudo-channel 0
  output logic [127:0] phy0_wr_dq,
  output logic [15:0]  phy0_wr_ecc,
  output logic [7:0]   phy0_wr_par,
  output logic         phy0_wr_valid,
  input  logic [127:0] phy0_rd_dq,
  input  logic [15:0]  phy0_rd_ecc,
  input  logic [7:0]   phy0_rd_par,
  input  logic [7:0]   phy0_rd_sev,
  input  logic         phy0_rd_valid,
  input  logic         phy0_derr,

  // PHY, pseudo-channel 1
  output logic [127:0] phy1_wr_dq,
  output logic [15:0]  phy1_wr_ecc,
  output logic [7:0]   phy1_wr_par,
  output logic         phy1_wr_valid,
  input  logic [127:0] phy1_rd_dq,
  input  logic [15:0]  phy1_rd_ecc,
  input  logic [7:0]   phy1_rd_par,
  input  logic [7:0]   phy1_rd_sev,
  input  logic         phy1_rd_valid,
  input  logic         phy1_derr,

  // DFI clock, reset and status
  output logic         dfi_clk,
  input  logic         dfi_rst_n,
  output logic         dfi_init_complete,

  // DFI, pseudo-channel 0
  input  logic [511:0] dfi0_wrdata,
  input  logic [3:0]   dfi0_wrdata_en,
  input  logic [1:0]   dfi0_wrdata_replay,
  input  logic [3:0]   dfi0_rddata_en,
  output logic [511:0] dfi0_rddata,
  output logic [3:0]   dfi0_rddata_valid,
  output logic [1:0]   dfi0_rddata_poison,
  output logic [1:0]   dfi0_rpl_valid,
  output logic [15:0]  dfi0_rpl_index,
  input  logic         dfi0_rpl_ready,

  // DFI, pseudo-channel 1
  input  logic [511:0] dfi1_wrdata,
  input  logic [3:0]   dfi1_wrdata_en,
  input  logic [1:0]   dfi1_wrdata_replay,
  input  logic [3:0]   dfi1_rddata_en,
  output logic [511:0] dfi1_rddata,
  output logic [3:0]   dfi1_rddata_valid,
  output logic [1:0]   dfi1_rddata_poison,
  output logic [1:0]   dfi1_rpl_valid,
  output logic [15:0]  dfi1_rpl_index,
  input  logic         dfi1_rpl_ready,

  // AXI4-Lite
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq,

  // Test
  input  logic         scan_clk,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,           // reaches the scan flops and clock gates in layout
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic clk_phy_root;
  logic clk_d2_root;
  logic clk_d4_root;
  logic aclk_root;
  logic clock_run;
  logic divider_step;
  logic phy_rst;
  logic d2_rst;
  logic phy_txn_rst;
  logic d2_txn_rst;
  logic d4_txn_rst;
  logic [1:0] phy_phase;
  logic d2_phase;
  logic d4_accept;
  logic d4_out_enable;
  logic phy_out_enable;
  logic init_complete;
  logic config_loaded;

  gbx_pkg::channel_config_t cfg0;
  gbx_pkg::channel_config_t cfg1;
  logic [2*gbx_pkg::EVENTS-1:0] event_count0;
  logic [2*gbx_pkg::EVENTS-1:0] event_count1;

  // CLOCKS AND RESETS
  gbx_clock_gen u_clock_gen (
    .clk_phy      (clk_phy),
    .aclk         (aclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .clock_run    (clock_run),
    .divider_step (divider_step),
    .clk_phy_root (clk_phy_root),
    .clk_d2_root  (clk_d2_root),
    .clk_d4_root  (clk_d4_root),
    .aclk_root    (aclk_root),
    .dfi_clk      (dfi_clk)
  );

  gbx_reset_ctrl u_reset_ctrl (
    .clk_phy           (clk_phy_root),
    .clk_d2            (clk_d2_root),
    .clk_d4            (clk_d4_root),
    .rst_phy_n         (rst_phy_n),
    .dfi_rst_n         (dfi_rst_n),
    .config_loaded     (config_loaded),
    .clock_run         (clock_run),
    .divider_step      (divider_step),
    .phy_rst           (phy_rst),
    .d2_rst            (d2_rst),
    .phy_txn_rst       (phy_txn_rst),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .phy_phase         (phy_phase),
    .d2_phase          (d2_phase),
    .d4_accept         (d4_accept),
    .d4_out_enable     (d4_out_enable),
    .phy_out_enable    (phy_out_enable),
    .init_complete     (init_complete),
    .dfi_init_complete (dfi_init_complete)
  );

  // PSEUDO-CHANNEL 0
  gbx_pseudo_channel #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_pc0 (
    .clk_phy           (clk_phy_root),
    .clk_d2            (clk_d2_root),
    .clk_d4            (clk_d4_root),
    .phy_rst           (phy_rst),
    .phy_txn_rst       (phy_txn_rst),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .phy_phase         (phy_phase),
    .d2_phase          (d2_phase),
    .d4_accept         (d4_accept),
    .d4_out_enable     (d4_out_enable),
    .phy_out_enable    (phy_out_enable),
    .cfg               (cfg0),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata_replay (dfi0_wrdata_replay),
    .dfi_rddata_en     (dfi0_rddata_en),
    .dfi_rddata        (dfi0_rddata),
    .dfi_rddata_valid  (dfi0_rddata_valid),
    .dfi_rddata_poison (dfi0_rddata_poison),
    .dfi_rpl_valid     (dfi0_rpl_valid),
    .dfi_rpl_index     (dfi0_rpl_index),
    .dfi_rpl_ready     (dfi0_rpl_ready),
    .phy_wr_dq         (phy0_wr_dq),
    .phy_wr_ecc        (phy0_wr_ecc),
    .phy_wr_par        (phy0_wr_par),
    .phy_wr_valid      (phy0_wr_valid),
    .phy_rd_dq         (phy0_rd_dq),
    .phy_rd_ecc        (phy0_rd_ecc),
    .phy_rd_par        (phy0_rd_par),
    .phy_rd_sev        (phy0_rd_sev),
    .phy_rd_valid      (phy0_rd_valid),
    .phy_derr          (phy0_derr),
    .event_count       (event_count0)
  );

  // PSEUDO-CHANNEL 1
  gbx_pseudo_channel #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_pc1 (
    .clk_phy           (clk_phy_root),
    .clk_d2            (clk_d2_root),
    .clk_d4            (clk_d4_root),
    .phy_rst           (phy_rst),
    .phy_txn_rst       (phy_txn_rst),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .phy_phase         (phy_phase),
    .d2_phase          (d2_phase),
    .d4_accept         (d4_accept),
    .d4_out_enable     (d4_out_enable),
    .phy_out_enable    (phy_out_enable),
    .cfg               (cfg1),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata_replay (dfi1_wrdata_replay),
    .dfi_rddata_en     (dfi1_rddata_en),
    .dfi_rddata        (dfi1_rddata),
    .dfi_rddata_valid  (dfi1_rddata_valid),
    .dfi_rddata_poison (dfi1_rddata_poison),
    .dfi_rpl_valid     (dfi1_rpl_valid),
    .dfi_rpl_index     (dfi1_rpl_index),
    .dfi_rpl_ready     (dfi1_rpl_ready),
    .phy_wr_dq         (phy1_wr_dq),
    .phy_wr_ecc        (phy1_wr_ecc),
    .phy_wr_par        (phy1_wr_par),
    .phy_wr_valid      (phy1_wr_valid),
    .phy_rd_dq         (phy1_rd_dq),
    .phy_rd_ecc        (phy1_rd_ecc),
    .phy_rd_par        (phy1_rd_par),
    .phy_rd_sev        (phy1_rd_sev),
    .phy_rd_valid      (phy1_rd_valid),
    .phy_derr          (phy1_derr),
    .event_count       (event_count1)
  );

  // REGISTERS
  gbx_register_block #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_regs (
    .aclk          (aclk_root),
    .axi_rst_n     (axi_rst_n),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_irq       (axi_irq),
    .clk_phy       (clk_phy_root),
    .clk_d2        (clk_d2_root),
    .rst_phy_n     (rst_phy_n),
    .phy_rst       (phy_rst),
    .phy_odd_edge  (~phy_phase[0]),
    .d2_rst        (d2_rst),
    .init_complete (init_complete),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .config_loaded (config_loaded),
    .event_count0  (event_count0),
    .event_count1  (event_count1)
  );

  // The chains are stitched during layout.
  assign scan_out = 16'd0;

endmodule
