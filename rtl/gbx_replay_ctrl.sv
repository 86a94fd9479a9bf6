// Write replay control of one pseudo-channel: DERR tracking, replay queue, sideband and buffer slots.
module gbx_replay_ctrl (
  input  logic        clk_phy,
  input  logic        clk_d4,
  input  logic        phy_txn_rst,
  input  logic        d4_txn_rst,
  input  logic [1:0]  phy_phase,
  input  logic        d4_out_enable,
  input  logic        replay_enable,
  input  logic [4:0]  derr_latency,

  // write path
  input  logic [1:0]  slot_replay,
  input  logic        assign_valid,
  input  logic [7:0]  assign_index,
  input  logic        burst_valid,
  input  logic [7:0]  burst_index,
  input  logic        launch_valid,
  input  logic [7:0]  launch_index,
  output logic        read_hit_q,

  // replay buffer
  output logic        buffer_read,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,

  // ports
  input  logic        phy_derr,
  input  logic        rpl_ready,
  output logic [1:0]  rpl_valid,
  output logic [15:0] rpl_index,

  output logic [2*gbx_pkg::EVENTS-1:0] event_count
);

  logic        derr_q;
  logic        match_q;
  logic [7:0]  match_index_q;
  logic        orphan_q;
  logic        full_q;
  logic [7:0]  read_index;
  logic [3:0]  offer_valid;
  logic [31:0] offer_index;
  logic [1:0]  withdrawn_q;
  logic [1:0]  accept_count_q;
  logic        read_edge;
  logic [2:0]  held_q;
  logic [1:0]  derr_count_q;
  logic [1:0]  orphan_count_q;
  logic [1:0]  full_count_q;

  gbx_replay_tracker u_tracker (
    .clk_phy       (clk_phy),
    .phy_txn_rst   (phy_txn_rst),
    .beat0_edge    (read_edge),
    .derr_latency  (derr_latency),
    .launch_valid  (launch_valid),
    .launch_index  (launch_index),
    .phy_derr      (phy_derr),
    .derr_q        (derr_q),
    .match_q       (match_q),
    .match_index_q (match_index_q),
    .orphan_q      (orphan_q)
  );

  gbx_replay_queue u_queue (
    .clk_phy       (clk_phy),
    .phy_txn_rst   (phy_txn_rst),
    .phy_phase     (phy_phase),
    .replay_enable (replay_enable),
    .push_valid    (match_q),
    .push_index    (match_index_q),
    .slot_replay   (slot_replay),
    .assign_valid  (assign_valid),
    .assign_index  (assign_index),
    .accept_count  (accept_count_q),
    .read_valid    (buffer_read),
    .read_index    (read_index),
    .read_hit_q    (read_hit_q),
    .full_q        (full_q),
    .offer_valid   (offer_valid),
    .offer_index   (offer_index),
    .withdrawn_q   (withdrawn_q)
  );

  gbx_replay_sideband u_sideband (
    .clk_d4         (clk_d4),
    .d4_txn_rst     (d4_txn_rst),
    .d4_out_enable  (d4_out_enable),
    .offer_valid    (offer_valid),
    .offer_index    (offer_index),
    .withdrawn      (withdrawn_q),
    .rpl_ready      (rpl_ready),
    .rpl_valid      (rpl_valid),
    .rpl_index      (rpl_index),
    .accept_count_q (accept_count_q)
  );

  // BUFFER SLOTS
  // Odd edges read for marked slots, even edges write the burst register,
  // which then holds the burst taken at the previous even edge.
  assign read_edge      = ~phy_phase[0];
  assign buffer_write   = ~read_edge & burst_valid;
  assign buffer_address = read_edge ? read_index : burst_index;

  // EVENTS
  // Events of the cycle ending at an odd edge are held there and added to
  // those of the next cycle at the even edge, so the counts change at even
  // edges only and each clk_d2 edge of the counters sees every event once.
  always_ff @(posedge clk_phy) begin
    if (read_edge) begin
      held_q <= {full_q, orphan_q, derr_q};
    end
  end

  always_ff @(posedge clk_phy) begin
    if (!read_edge) begin
      if (phy_txn_rst) begin
        derr_count_q   <= 2'd0;
        orphan_count_q <= 2'd0;
        full_count_q   <= 2'd0;
      end else begin
        derr_count_q   <= {1'b0, held_q[0]} + {1'b0, derr_q};
        orphan_count_q <= {1'b0, held_q[1]} + {1'b0, orphan_q};
        full_count_q   <= {1'b0, held_q[2]} + {1'b0, full_q};
      end
    end
  end

  always_comb begin
    event_count = '0;
    event_count[2*gbx_pkg::EV_DERR +: 2]        = derr_count_q;
    event_count[2*gbx_pkg::EV_ORPHAN_DERR +: 2] = orphan_count_q;
    event_count[2*gbx_pkg::EV_QUEUE_FULL +: 2]  = full_count_q;
  end

endmodule
