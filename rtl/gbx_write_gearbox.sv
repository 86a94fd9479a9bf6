// Burst register that takes one DFI slot per clk_d2 cycle, or its replayed burst.
module gbx_write_gearbox (
  input  logic         clk_phy,
  input  logic         phy_txn_rst,
  input  logic [1:0]   phy_phase,
  input  logic [511:0] slot_data,
  input  logic [1:0]   slot_valid,
  input  logic [1:0]   slot_replay,
  input  logic         read_hit,           // the buffer was read for this slot
  input  logic [255:0] buffer_data,
  input  logic         buffer_poison,
  output logic         assign_valid,       // a burst takes an index at this edge
  output logic [7:0]   assign_index,
  output logic [255:0] burst_data_q,
  output logic         burst_valid_q,
  output logic [7:0]   burst_index_q,
  output logic         burst_poison_q,
  output logic [2*gbx_pkg::EVENTS-1:0] event_count
);

  logic       load_edge;
  logic       slot;
  logic       marked;
  logic [7:0] next_index_q;
  logic       replay_q;
  logic       miss_q;

  // The register runs on clk_phy and loads at even edges, slot 0 two edges
  // after the clk_d4 edge and slot 1 four edges after. It is not a clk_d2
  // register because it takes the macro output in the cycle after the
  // read, and a divided clock would see that output change at the same edge
  // in zero-delay simulation.
  assign load_edge    = phy_phase[0];
  assign slot         = phy_phase[1];
  assign assign_valid = load_edge & slot_valid[slot];
  assign assign_index = next_index_q;
  assign marked       = slot_replay[slot];

  // BURST REGISTER
  always_ff @(posedge clk_phy) begin
    if (load_edge) begin
      if (phy_txn_rst) begin
        burst_valid_q <= 1'b0;
        next_index_q  <= 8'd0;
      end else begin
        burst_valid_q <= assign_valid;
        next_index_q  <= next_index_q + {7'd0, assign_valid};
      end
    end
  end

  // A marked slot that missed keeps its own data and is poisoned.
  always_ff @(posedge clk_phy) begin
    if (assign_valid) begin
      burst_index_q <= next_index_q;
      if (read_hit) begin
        burst_data_q   <= buffer_data;
        burst_poison_q <= buffer_poison;
      end else begin
        burst_data_q   <= slot_data[256*slot +: 256];
        burst_poison_q <= marked;
      end
    end
  end

  // EVENTS
  // Changed at even edges only, so each clk_d2 edge of the counters sees
  // every event once.
  always_ff @(posedge clk_phy) begin
    if (load_edge) begin
      if (phy_txn_rst) begin
        replay_q <= 1'b0;
        miss_q   <= 1'b0;
      end else begin
        replay_q <= assign_valid & read_hit;
        miss_q   <= assign_valid & marked & ~read_hit;
      end
    end
  end

  always_comb begin
    event_count = '0;
    event_count[2*gbx_pkg::EV_REPLAY]      = replay_q;
    event_count[2*gbx_pkg::EV_REPLAY_MISS] = miss_q;
  end

endmodule
