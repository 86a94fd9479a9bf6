// Replay queue of reported burst indices, served from the head by marked write slots.
module gbx_replay_queue (
  input  logic        clk_phy,
  input  logic        phy_txn_rst,
  input  logic [1:0]  phy_phase,
  input  logic        replay_enable,
  input  logic        push_valid,         // DERR matched a burst
  input  logic [7:0]  push_index,
  input  logic [1:0]  slot_replay,        // marked slots of the DFI input register
  input  logic        assign_valid,       // a burst takes an index at this edge
  input  logic [7:0]  assign_index,
  input  logic [1:0]  accept_count,       // from the sideband, one clk_d4 cycle at a time
  output logic        read_valid,         // buffer read of the head at this edge
  output logic [7:0]  read_index,
  output logic        read_hit_q,         // the last odd edge read the buffer for its slot
  output logic        full_q,
  output logic [3:0]  offer_valid,
  output logic [31:0] offer_index,
  output logic [1:0]  withdrawn_q
);

  localparam int DEPTH = gbx_pkg::QUEUE_DEPTH;

  // Entries sit in order from position 0 (the head). Accepted entries form
  // a prefix of the used ones.
  logic [DEPTH-1:0] used_q;
  logic [DEPTH-1:0] accepted_q;
  logic [DEPTH-1:0] current_q;            // buffer address not yet reassigned
  logic [DEPTH-1:0] fresh_q;              // pushed at a clk_d4 edge, not yet offered
  logic [7:0]       index_q [DEPTH];

  logic             read_edge;
  logic             accept_edge;
  logic             offer_edge;
  logic             window_edge;
  logic             read_request;
  logic             pop;
  logic             push;
  logic             withdraw;
  logic [DEPTH-1:0] first_open;
  logic [DEPTH-1:0] second_open;
  logic [DEPTH-1:0] accepted_now;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] current_now;
  logic [DEPTH-1:0] used_shift;
  logic [DEPTH-1:0] accepted_shift;
  logic [DEPTH-1:0] current_shift;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] offer_position;

  // PHASES
  // Edge n + 1 sees phy_phase = n mod 4. Reads fall at odd edges (slot 0 one
  // edge after the clk_d4 edge, slot 1 three edges after), and an acceptance
  // made at a clk_d4 edge is applied at the edge after it.
  assign read_edge    = ~phy_phase[0];
  assign offer_edge   = phy_phase == 2'd3;
  assign accept_edge  = phy_phase == 2'd0;
  assign window_edge  = phy_phase == 2'd2;
  assign read_request = read_edge & slot_replay[phy_phase[1]];

  // HEAD
  assign pop        = read_request & used_q[0];
  assign read_valid = pop & current_q[0];
  assign read_index = index_q[0];

  // ACCEPTANCE
  assign first_open  = ~accepted_q & {accepted_q[DEPTH-2:0], 1'b1};
  assign second_open = {first_open[DEPTH-2:0], 1'b0};

  always_comb begin
    accepted_now = accepted_q;
    if (accept_edge && accept_count != 2'd0) begin
      accepted_now = accepted_now | (first_open & used_q);
    end
    if (accept_edge && accept_count[1]) begin
      accepted_now = accepted_now | (second_open & used_q);
    end
  end

  assign withdraw = pop & ~accepted_now[0];

  // OVERWRITE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stale[i] = assign_valid & (index_q[i] == assign_index);
    end
  end

  assign current_now = current_q & ~stale;

  // POP AND PUSH
  // A report that finds the queue full is dropped even when the head leaves
  // at the same edge.
  assign push = push_valid & replay_enable & ~used_q[DEPTH-1];

  assign used_shift     = pop ? {1'b0, used_q[DEPTH-1:1]}       : used_q;
  assign accepted_shift = pop ? {1'b0, accepted_now[DEPTH-1:1]} : accepted_now;
  assign current_shift  = pop ? {1'b0, current_now[DEPTH-1:1]}  : current_now;
  assign push_slot      = {DEPTH{push}} & ~used_shift & {used_shift[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      used_q     <= '0;
      accepted_q <= '0;
      current_q  <= '0;
      fresh_q    <= '0;
    end else begin
      used_q     <= used_shift | push_slot;
      accepted_q <= accepted_shift;
      current_q  <= current_shift | push_slot;
      fresh_q    <= push_slot & {DEPTH{offer_edge}};
    end
  end

  always_ff @(posedge clk_phy) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_slot[i]) begin
        index_q[i] <= push_index;
      end else if (pop && i < DEPTH - 1) begin
        index_q[i] <= index_q[(i + 1) % DEPTH];
      end
    end
  end

  // STATUS
  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      read_hit_q  <= 1'b0;
      full_q      <= 1'b0;
      withdrawn_q <= 2'd0;
    end else begin
      read_hit_q <= read_valid;
      full_q     <= push_valid & replay_enable & used_q[DEPTH-1];
      if (accept_edge) begin
        withdrawn_q <= {1'b0, withdraw};
      end else if (window_edge) begin
        withdrawn_q <= withdrawn_q + {1'b0, withdraw};
      end
    end
  end

  // OFFER CANDIDATES
  // The four entries from the first one not accepted, for the sideband to
  // pick from at its next edge. An entry pushed at a clk_d4 edge is masked
  // until the next edge: the sideband must not offer it from that edge, and
  // in zero-delay simulation a divided clock sees the push of its own edge.
  always_comb begin
    offer_index = '0;
    for (int j = 0; j < 4; j++) begin
      offer_position = first_open << j;
      offer_valid[j] = |(offer_position & used_q & ~fresh_q);
      for (int i = 0; i < DEPTH; i++) begin
        offer_index[8*j +: 8] = offer_index[8*j +: 8] | (index_q[i] & {8{offer_position[i]}});
      end
    end
  end

endmodule
