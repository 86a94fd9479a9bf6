// AXI4-Lite register block with configuration delivery, event counters and interrupt.
module gbx_register_block #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic                         aclk,
  input  logic                         axi_rst_n,
  input  logic [11:0]                  axi_awaddr,
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  output logic [1:0]                   axi_bresp,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  input  logic [11:0]                  axi_araddr,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic                         axi_irq,
  input  logic                         clk_phy,
  input  logic                         clk_d2,
  input  logic                         rst_phy_n,
  input  logic                         phy_rst,
  input  logic                         phy_odd_edge,  // the next clk_phy edge is odd
  input  logic                         d2_rst,
  input  logic                         init_complete,
  output gbx_pkg::channel_config_t     cfg0,
  output gbx_pkg::channel_config_t     cfg1,
  output logic                         config_loaded,
  input  logic [2*gbx_pkg::EVENTS-1:0] event_count0,
  input  logic [2*gbx_pkg::EVENTS-1:0] event_count1
);

  import gbx_pkg::*;

  logic              phy_reset_record_n;
  logic              datapath_ready;
  logic              init_complete_aclk;
  logic              access_start;
  logic              access_write;
  logic [9:0]        access_address;
  logic [31:0]       access_wdata;
  logic [3:0]        access_wstrb;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_rdata;
  channel_config_t   config0;
  channel_config_t   config1;
  logic [1:0]        config_send;
  logic [1:0]        config_taken;
  logic [1:0]        loaded;
  logic              counter_start;
  logic              counter_channel;
  logic              counter_sticky;
  logic              counter_write;
  logic [3:0]        counter_index;
  logic [EVENTS-1:0] counter_mask;
  logic              counter_ready;
  logic              counter_done;
  logic [15:0]       counter_data;
  logic [EVENTS-1:0] sticky0;
  logic [EVENTS-1:0] sticky1;

  // DATAPATH RESET ON ACLK
  // rst_phy_n clears the record at once, so a PHY reset that begins and ends
  // while aclk is stopped still reaches the aclk side once aclk runs. The
  // record passes a plain synchronizer, because the bus logic takes the copy
  // as data and every flop there must see the reset begin at one aclk edge.
  // The copy falls two or three aclk edges after rst_phy_n, and rises four
  // or five aclk edges after the clk_d2 reset ends, so the clk_d2 and
  // clk_phy handshake flops are known and idle before the first request.
  gbx_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_phy_reset_record (
    .clk     (aclk),
    .clear_n (rst_phy_n),
    .d       (~d2_rst),
    .q       (phy_reset_record_n)
  );

  gbx_sync u_datapath_ready_sync (
    .clk     (aclk),
    .clear_n (1'b1),
    .d       (phy_reset_record_n),
    .q       (datapath_ready)
  );

  gbx_sync u_init_complete_sync (
    .clk     (aclk),
    .clear_n (1'b1),
    .d       (init_complete),
    .q       (init_complete_aclk)
  );

  // BUS
  gbx_axi_slave u_axi_slave (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // REGISTER FILE
  gbx_register_file #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_register_file (
    .aclk            (aclk),
    .axi_rst_n       (axi_rst_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_wstrb    (access_wstrb),
    .access_done     (access_done),
    .access_error    (access_error),
    .access_rdata    (access_rdata),
    .datapath_ready  (datapath_ready),
    .init_complete   (init_complete_aclk),
    .config0         (config0),
    .config1         (config1),
    .config_send     (config_send),
    .config_taken    (config_taken),
    .counter_start   (counter_start),
    .counter_channel (counter_channel),
    .counter_sticky  (counter_sticky),
    .counter_write   (counter_write),
    .counter_index   (counter_index),
    .counter_mask    (counter_mask),
    .counter_ready   (counter_ready),
    .counter_done    (counter_done),
    .counter_data    (counter_data),
    .sticky0         (sticky0),
    .sticky1         (sticky1),
    .axi_irq         (axi_irq)
  );

  // CONFIGURATION DELIVERY
  gbx_config_sender u_config_sender0 (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .datapath_ready (datapath_ready),
    .word           (config0),
    .send           (config_send[0]),
    .taken          (config_taken[0]),
    .clk_phy        (clk_phy),
    .phy_rst        (phy_rst),
    .load_edge      (phy_odd_edge),
    .cfg            (cfg0),
    .loaded         (loaded[0])
  );

  gbx_config_sender u_config_sender1 (
    .aclk           (aclk),
    .axi_rst_n      (axi_rst_n),
    .datapath_ready (datapath_ready),
    .word           (config1),
    .send           (config_send[1]),
    .taken          (config_taken[1]),
    .clk_phy        (clk_phy),
    .phy_rst        (phy_rst),
    .load_edge      (phy_odd_edge),
    .cfg            (cfg1),
    .loaded         (loaded[1])
  );

  assign config_loaded = &loaded;

  // EVENT COUNTERS
  gbx_event_counters u_event_counters (
    .aclk           (aclk),
    .datapath_ready (datapath_ready),
    .start          (counter_start),
    .channel        (counter_channel),
    .sticky         (counter_sticky),
    .write          (counter_write),
    .index          (counter_index),
    .mask           (counter_mask),
    .ready          (counter_ready),
    .done           (counter_done),
    .data           (counter_data),
    .sticky0_aclk   (sticky0),
    .sticky1_aclk   (sticky1),
    .clk_d2         (clk_d2),
    .d2_rst         (d2_rst),
    .event_count0   (event_count0),
    .event_count1   (event_count1)
  );

endmodule
