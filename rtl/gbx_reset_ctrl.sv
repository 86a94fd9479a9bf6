// Reset synchronizers and release sequence, DFI reset crossings and clock phase registers.
module gbx_reset_ctrl (
  input  logic       clk_phy,
  input  logic       clk_d2,
  input  logic       clk_d4,
  input  logic       rst_phy_n,
  input  logic       dfi_rst_n,
  input  logic       config_loaded,      // clk_phy domain, from the register file
  output logic       clock_run,
  input  logic       divider_step,
  output logic       phy_rst,
  output logic       d2_rst,
  output logic       phy_txn_rst,
  output logic       d2_txn_rst,
  output logic       d4_txn_rst,
  output logic [1:0] phy_phase,
  output logic       d2_phase,
  output logic       d4_accept,
  output logic       d4_out_enable,
  output logic       phy_out_enable,
  output logic       init_complete,      // clk_phy copy of dfi_init_complete
  output logic       dfi_init_complete
);

  logic       sequence_alive;
  logic       sequence_enable;
  logic [1:0] d4_edges_q;
  logic       release_d4_q;
  logic       release_d2_q;
  logic       release_phy_q;
  logic       phy_ready;
  logic       d2_ready;
  logic       d4_ready;
  logic       d4_rst;
  logic [1:0] phase_q;
  logic       half_q;
  logic       d2_phase_q;
  logic       dfi_reset_q;
  logic       init_d4_q;
  logic       init_phy_q;

  // DIVIDER RUN
  // rst_phy_n clears the sequence synchronizer at once. Its output reaches
  // the dividers through a second synchronizer without asynchronous clear,
  // so that they never see a metastable or partial stop request and never
  // emit a short clock pulse.
  gbx_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_alive_sync (
    .clk     (clk_phy),
    .clear_n (rst_phy_n),
    .d       (1'b1),
    .q       (sequence_alive)
  );

  gbx_sync u_run_sync (
    .clk     (clk_phy),
    .clear_n (1'b1),
    .d       (sequence_alive),
    .q       (clock_run)
  );

  // PHASE
  // Same next-state function as the dividers, so it stays in step with them
  // and reads n mod 4 after edge n.
  always_ff @(posedge clk_phy) begin
    if (divider_step) begin
      phase_q <= phase_q + 2'd1;
    end else begin
      phase_q[0] <= 1'b1;
      phase_q[1] <= phase_q[1] | phase_q[0];
    end
  end

  assign phy_phase = phase_q;

  // The clk_d2 copy is taken from a register that changes at odd edges
  // only, because in zero-delay simulation a divided clock sees the clk_phy
  // registers of its own edge already updated.
  always_ff @(posedge clk_phy) begin
    if (!phase_q[0]) begin
      half_q <= phase_q[1];
    end
  end

  always_ff @(posedge clk_d2) begin
    d2_phase_q <= ~half_q;
  end

  assign d2_phase = d2_phase_q;

  // RELEASE SEQUENCE
  // Counting clk_d4 edges from the divider restart S, the requests rise at
  // S + 5, S + 9 and S + 10, so that the two-flop synchronizers of all three
  // domains release together at S + 12, a clk_d4 edge, after three clk_d4
  // cycles with the clocks running. sequence_alive falls without a clock, so
  // a release flop can miss it at one edge. The stale value lasts one clk_phy
  // cycle and reaches only the domain synchronizers, which rst_phy_n holds
  // cleared.
  assign sequence_enable = clock_run & sequence_alive;

  always_ff @(posedge clk_phy) begin
    if (!sequence_enable) begin
      d4_edges_q    <= 2'd0;
      release_d4_q  <= 1'b0;
      release_d2_q  <= 1'b0;
      release_phy_q <= 1'b0;
    end else begin
      if (phase_q == 2'd3 && d4_edges_q != 2'd3) begin
        d4_edges_q <= d4_edges_q + 2'd1;
      end
      release_d4_q  <= d4_edges_q >= 2'd2;
      release_d2_q  <= d4_edges_q == 2'd3;
      release_phy_q <= release_phy_q | (release_d2_q & phase_q == 2'd1);
    end
  end

  // DOMAIN RESET SYNCHRONIZERS
  // The outputs assert without a clock and serve as synchronous resets and
  // output gates. A flop that misses the assertion at one edge is cleared at
  // a later edge before the release. The aclk logic takes d2_rst through a
  // synchronizer of its own.
  gbx_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_phy_sync (
    .clk     (clk_phy),
    .clear_n (rst_phy_n),
    .d       (release_phy_q),
    .q       (phy_ready)
  );

  gbx_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_d2_sync (
    .clk     (clk_d2),
    .clear_n (rst_phy_n),
    .d       (release_d2_q),
    .q       (d2_ready)
  );

  gbx_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_d4_sync (
    .clk     (clk_d4),
    .clear_n (rst_phy_n),
    .d       (release_d4_q),
    .q       (d4_ready)
  );

  assign phy_rst        = ~phy_ready;
  assign d2_rst         = ~d2_ready;
  assign d4_rst         = ~d4_ready;
  assign phy_out_enable = phy_ready;
  assign d4_out_enable  = d4_ready;

  // TRANSACTION RESET
  // dfi_rst_n is timed as a DFI input and used directly on clk_d4. The other
  // domains take the clk_d4 copy: clk_phy edges E + 1 to E + 4 and clk_d2
  // edges E + 2 and E + 4 follow a low sample at E, so the slot of the first
  // cycle after the reset is never cleared downstream.
  always_ff @(posedge clk_d4) begin
    dfi_reset_q <= ~dfi_rst_n;
  end

  assign d4_txn_rst  = d4_rst | ~dfi_rst_n;
  assign d2_txn_rst  = d2_rst | dfi_reset_q;
  assign phy_txn_rst = phy_rst | dfi_reset_q;

  // INIT COMPLETE
  always_ff @(posedge clk_d4) begin
    if (d4_rst) begin
      init_d4_q <= 1'b0;
    end else begin
      init_d4_q <= config_loaded;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (phy_rst) begin
      init_phy_q <= 1'b0;
    end else begin
      init_phy_q <= init_d4_q;
    end
  end

  assign d4_accept         = init_d4_q;
  assign dfi_init_complete = init_d4_q & d4_out_enable;
  assign init_complete     = init_phy_q;

endmodule
