// Four-phase handshake that carries one pseudo-channel's configuration word to clk_phy.
module gbx_config_sender (
  input  logic                     aclk,
  input  logic                     axi_rst_n,
  input  logic                     datapath_ready,   // aclk copy of rst_phy_n, high out of reset
  input  gbx_pkg::channel_config_t word,
  input  logic                     send,
  output logic                     taken,            // the latest word is in the datapath
  input  logic                     clk_phy,
  input  logic                     phy_rst,
  input  logic                     load_edge,        // the next clk_phy edge is odd
  output gbx_pkg::channel_config_t cfg,
  output logic                     loaded            // a word arrived since phy_rst ended
);

  gbx_pkg::channel_config_t word_q;
  logic                     request_q;
  logic                     pending_q;
  logic                     start;
  logic                     request_sync;
  logic                     acknowledge_q;
  logic                     acknowledge_sync;

  // ACLK SIDE
  // The request side is not cleared by axi_rst_n, so a word in flight always
  // completes its four phases and the clk_phy side never sees the word change
  // under a raised request. The register file's reset values are sent after it.
  assign start = ~request_q & pending_q & ~acknowledge_sync & axi_rst_n;

  always_ff @(posedge aclk) begin
    if (!datapath_ready) begin
      request_q <= 1'b0;
      pending_q <= 1'b1;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (request_q && acknowledge_sync) begin
        request_q <= 1'b0;
      end

      if (send || !axi_rst_n) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (start && datapath_ready) begin
      word_q <= word;
    end
  end

  assign taken = ~pending_q & ~request_q;

  // CROSSINGS
  gbx_sync u_request_sync (
    .clk     (clk_phy),
    .clear_n (1'b1),
    .d       (request_q),
    .q       (request_sync)
  );

  gbx_sync u_acknowledge_sync (
    .clk     (aclk),
    .clear_n (1'b1),
    .d       (acknowledge_q),
    .q       (acknowledge_sync)
  );

  // CLK_PHY SIDE
  // The word is loaded at odd edges only, where no divided clock rises, so
  // that every clk_d2 and clk_d4 register takes the new value at the same
  // edge in a simulation without delays too.
  always_ff @(posedge clk_phy) begin
    if (phy_rst) begin
      acknowledge_q <= 1'b0;
      loaded <= 1'b0;
      cfg <= gbx_pkg::CONFIG_RESET;
    end else if (request_sync && !acknowledge_q && load_edge) begin
      acknowledge_q <= 1'b1;
      loaded <= 1'b1;
      cfg <= word_q;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

endmodule
