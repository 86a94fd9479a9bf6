// DERR input register and the launch history that maps a DERR to its burst index.
module gbx_replay_tracker (
  input  logic       clk_phy,
  input  logic       phy_txn_rst,
  input  logic       beat0_edge,         // the next edge is odd
  input  logic [4:0] derr_latency,       // configured value
  input  logic       launch_valid,       // encoded burst, beat 0 leaves at the next odd edge
  input  logic [7:0] launch_index,
  input  logic       phy_derr,
  output logic       derr_q,
  output logic       match_q,
  output logic [7:0] match_index_q,
  output logic       orphan_q
);

  // Beat 0 only ever leaves at odd edges, so one history entry per odd edge
  // covers the 32 cycles that DERR_LATENCY can reach.
  localparam int HISTORY = 16;

  logic [HISTORY-1:0] launched_q;
  logic [7:0]         launch_index_q [HISTORY];
  logic [4:0]         latency_q;          // DERR latency in force
  logic [3:0]         tap;
  logic               aligned;
  logic               match;

  // LAUNCH HISTORY
  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      launched_q <= '0;
    end else if (beat0_edge) begin
      launched_q <= {launched_q[HISTORY-2:0], launch_valid};
    end
  end

  always_ff @(posedge clk_phy) begin
    if (beat0_edge) begin
      launch_index_q[0] <= launch_index;
      for (int i = 1; i < HISTORY; i++) begin
        launch_index_q[i] <= launch_index_q[i-1];
      end
    end
  end

  // A new latency is taken only after 32 cycles without a launch, so that no
  // DERR in flight is matched with the wrong latency.
  always_ff @(posedge clk_phy) begin
    if (launched_q == '0) begin
      latency_q <= derr_latency;
    end
  end

  // MATCH
  // Evaluated at X + 1 with the history last shifted at the latest odd edge,
  // the burst launched at X - D sits at entry D / 2, and only when X - D is
  // odd. X is odd exactly when X + 1 is a beat 1 edge.
  assign tap     = latency_q[4:1];
  assign aligned = beat0_edge ~^ latency_q[0];
  assign match   = derr_q & aligned & launched_q[tap];

  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      derr_q   <= 1'b0;
      match_q  <= 1'b0;
      orphan_q <= 1'b0;
    end else begin
      derr_q   <= phy_derr;
      match_q  <= match;
      orphan_q <= derr_q & ~match;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (derr_q) begin
      match_index_q <= launch_index_q[tap];
    end
  end

endmodule
