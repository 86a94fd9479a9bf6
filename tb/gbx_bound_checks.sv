`timescale 1ns / 1ps

// CONFIGURATION LOAD EDGE
// The values before a clk_phy edge are taken at the edge and compared with
// the settled ones at the falling edge. A load under phy_rst is exempt,
// since the divided-clock logic is held in reset with it.
module gbx_config_edge_check (
  input logic                     clk_phy,
  input logic                     clk_d2,
  input logic                     clk_d4,
  input logic                     phy_rst,
  input gbx_pkg::channel_config_t cfg0,
  input gbx_pkg::channel_config_t cfg1
);

  gbx_pkg::channel_config_t cfg0_before;
  gbx_pkg::channel_config_t cfg1_before;
  logic                     d2_before = 1'b1;
  logic                     d4_before = 1'b1;
  logic                     reset_before = 1'b1;

  always @(posedge clk_phy) begin
    cfg0_before = cfg0;
    cfg1_before = cfg1;
    d2_before = clk_d2;
    d4_before = clk_d4;
    reset_before = phy_rst;
  end

  always @(negedge clk_phy) begin
    if (!reset_before && (cfg0 != cfg0_before || cfg1 != cfg1_before) && (clk_d2 && !d2_before || clk_d4 && !d4_before))
      gbx_tb.fail($sformatf("configuration word changed at a clk_phy edge where %s rose",
                            clk_d4 && !d4_before ? "clk_d4" : "clk_d2"));
  end

endmodule

// COUNTER HANDSHAKE
// Sampled at the aclk edge that acts on start
module gbx_counter_start_check (
  input logic aclk,
  input logic datapath_ready,
  input logic start,
  input logic request_q,
  input logic acknowledge_sync
);

  always @(posedge aclk) begin
    if (datapath_ready && start && (request_q || acknowledge_sync))
      gbx_tb.fail($sformatf("counter operation started with the last handshake open (request %b, acknowledge %b)",
                            request_q, acknowledge_sync));
  end

endmodule

// BINDINGS
bind shannon_gbx gbx_config_edge_check u_config_edge_check (
  .clk_phy (clk_phy_root),
  .clk_d2  (clk_d2_root),
  .clk_d4  (clk_d4_root),
  .phy_rst (phy_rst),
  .cfg0    (cfg0),
  .cfg1    (cfg1)
);

bind gbx_event_counters gbx_counter_start_check u_counter_start_check (
  .aclk             (aclk),
  .datapath_ready   (datapath_ready),
  .start            (start),
  .request_q        (request_q),
  .acknowledge_sync (acknowledge_sync)
);
