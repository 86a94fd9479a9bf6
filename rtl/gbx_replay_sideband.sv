// Two-lane replay index sideband towards the controller.
module gbx_replay_sideband (
  input  logic        clk_d4,
  input  logic        d4_txn_rst,
  input  logic        d4_out_enable,
  input  logic [3:0]  offer_valid,        // queue entries from the first one not accepted
  input  logic [31:0] offer_index,
  input  logic [1:0]  withdrawn,          // offered entries consumed since the last edge
  input  logic        rpl_ready,
  output logic [1:0]  rpl_valid,
  output logic [15:0] rpl_index,
  output logic [1:0]  accept_count_q
);

  logic [1:0]  lane_valid_q;
  logic [15:0] lane_index_q;
  logic [1:0]  taken;
  logic [1:0]  skip;
  logic [1:0]  skip_next;

  // ACCEPTANCE
  // An accepted lane whose entry a marked slot has already consumed counts
  // for nothing, so only the lanes beyond the withdrawn ones move the offer.
  always_comb begin
    taken = 2'd0;
    if (rpl_ready) begin
      taken = {1'b0, lane_valid_q[0]} + {1'b0, lane_valid_q[1]};
    end
    skip = 2'd0;
    if (taken > withdrawn) begin
      skip = taken - withdrawn;
    end
    skip_next = skip + 2'd1;
  end

  // OFFER
  always_ff @(posedge clk_d4) begin
    if (d4_txn_rst) begin
      lane_valid_q   <= 2'b00;
      accept_count_q <= 2'd0;
    end else begin
      lane_valid_q   <= {offer_valid[skip_next], offer_valid[skip]};
      accept_count_q <= skip;
    end
  end

  always_ff @(posedge clk_d4) begin
    lane_index_q <= {offer_index[8*skip_next +: 8], offer_index[8*skip +: 8]};
  end

  assign rpl_valid = lane_valid_q & {2{d4_out_enable}};
  assign rpl_index = lane_index_q;

endmodule
