// Proof harness of the event counters' handshake between aclk and clk_d2, on a 0.5 ns formal tick.
module event_counters_harness #(
  parameter int RESET_TICKS = 32  // rst_phy_n minimum of 16 clk_phy cycles
);

  localparam int EVENTS = gbx_pkg::EVENTS;

  (* anyseq *) logic aclk_toggle;
  (* anyseq *) logic clk_d2_hold;
  (* anyseq *) logic rst_phy_n;
  (* anyseq *) logic d2_release_hold;
  (* anyseq *) logic axi_rst_n;
  (* anyseq *) logic access_request;
  (* anyseq *) logic access_channel;
  (* anyseq *) logic access_sticky;
  (* anyseq *) logic access_write;
  (* anyseq *) logic [3:0] access_index;
  (* anyseq *) logic [EVENTS-1:0] access_mask;
  (* anyseq *) logic [2*EVENTS-1:0] event_count0;
  (* anyseq *) logic [2*EVENTS-1:0] event_count1;

  logic aclk;
  logic aclk_age;          // aclk held for two ticks or more
  logic aclk_q;
  logic clk_d2;
  logic clk_d2_age;
  logic clk_d2_q;
  logic d2_rst;
  logic d2_rst_q;
  logic [2:0] reset_edges; // clk_d2 edges that sampled d2_rst
  logic rst_phy_n_q;
  logic [5:0] reset_ticks;
  logic [4:0] power_up_edges;  // aclk edges since power-up, up to 16
  logic phy_reset_start;
  logic record_n;
  logic record_tag;
  logic datapath_ready;
  logic datapath_ready_tag;
  logic waiting_q;
  logic issued_q;
  logic active;
  logic access_done;
  logic start;
  logic ready;
  logic done;
  logic probe_request_q;      // connected to the design's request_q by the proof script
  logic probe_acknowledge_q;  // and to its acknowledge_q

  initial begin
    d2_rst = 1'b1;
    d2_rst_q = 1'b1;
    reset_edges = 3'd0;
    clk_d2_q = 1'b1;
    aclk_q = 1'b1;
    rst_phy_n_q = 1'b1;
    reset_ticks = 6'd0;
    power_up_edges = 5'd0;
  end

  always @($global_clock) begin
    if ($initstate) begin
      assume (!rst_phy_n);
    end
  end

  // ACLK
  // Each level lasts 1 ns or more, so the period is 2.0 ns or more, and aclk
  // can stop high or low for any time.
  always @($global_clock) begin
    if (aclk_toggle && aclk_age) begin
      aclk <= !aclk;
      aclk_age <= 1'b0;
    end else begin
      aclk_age <= 1'b1;
    end
  end

  // CLK_D2
  // Exactly 1 ns high and 1 ns low while it runs. It stops low, after a whole
  // high phase, and only inside d2_rst, and it can restart at any tick.
  always @($global_clock) begin
    if (clk_d2) begin
      clk_d2 <= !clk_d2_age;
      clk_d2_age <= !clk_d2_age;
    end else if (clk_d2_age && !(clk_d2_hold && d2_rst)) begin
      clk_d2 <= 1'b1;
      clk_d2_age <= 1'b0;
    end else begin
      clk_d2_age <= 1'b1;
    end
  end

  // CLK_D2 RESET
  // Asserted one tick after rst_phy_n falls. Released at a clk_d2 edge once
  // rst_phy_n is high, and that edge is the fourth or a later one to sample
  // it.
  always @($global_clock) begin
    aclk_q <= aclk;
    clk_d2_q <= clk_d2;
    d2_rst_q <= d2_rst;
    rst_phy_n_q <= rst_phy_n;
    if (!rst_phy_n) begin
      d2_rst <= 1'b1;
    end else if (clk_d2 && !clk_d2_q && d2_rst_q && reset_edges >= 3'd3 && !d2_release_hold) begin
      d2_rst <= 1'b0;
    end
    if (!d2_rst) begin
      reset_edges <= 3'd0;
    end else if (clk_d2 && !clk_d2_q && d2_rst_q && reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  assign phy_reset_start = !rst_phy_n && rst_phy_n_q;

  // RST_PHY_N LENGTH
  always @($global_clock) begin
    if (rst_phy_n) begin
      reset_ticks <= 6'd0;
    end else if (reset_ticks != 6'(RESET_TICKS)) begin
      reset_ticks <= reset_ticks + 6'd1;
    end
  end

  always @($global_clock) begin
    if (!rst_phy_n_q && reset_ticks < 6'(RESET_TICKS)) begin
      assume (!rst_phy_n);
    end
  end

  // ACLK COPY OF THE PHY RESET
  formal_sync #(
    .ASYNC_CLEAR (1'b1)
  ) u_phy_reset_record (
    .clk     (aclk),
    .clear_n (rst_phy_n),
    .forget  (phy_reset_start),
    .d       (!d2_rst),
    .d_tag   (1'b1),
    .q       (record_n),
    .q_tag   (record_tag)
  );

  formal_sync u_datapath_ready_sync (
    .clk     (aclk),
    .clear_n (1'b1),
    .forget  (phy_reset_start),
    .d       (record_n),
    .d_tag   (record_tag),
    .q       (datapath_ready),
    .q_tag   (datapath_ready_tag)
  );

  // POWER-UP
  // All resets are asserted together at power-up, and axi_rst_n lasts 16
  // aclk cycles, so the aclk flops are flushed before the first access.
  always @($global_clock) begin
    if (aclk && !aclk_q && power_up_edges != 5'd16) begin
      power_up_edges <= power_up_edges + 5'd1;
    end
    if (power_up_edges != 5'd16) begin
      assume (!axi_rst_n);
    end
  end

  // REGISTER FILE
  // A counter access starts the handshake once, when the event counters are
  // ready and the datapath is out of reset, and ends at done or at once in
  // reset. axi_rst_n ends it without a response.
  assign active = axi_rst_n && (waiting_q || access_request);
  assign access_done = active && (!datapath_ready || (issued_q && done));
  assign start = active && datapath_ready && !issued_q && ready;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      waiting_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      waiting_q <= active && !access_done;
      issued_q <= (issued_q || start) && !access_done;
    end
  end

  // DESIGN
  gbx_event_counters u_event_counters (
    .aclk           (aclk),
    .datapath_ready (datapath_ready),
    .start          (start),
    .channel        (access_channel),
    .sticky         (access_sticky),
    .write          (access_write),
    .index          (access_index),
    .mask           (access_mask),
    .ready          (ready),
    .done           (done),
    .data           (),
    .sticky0_aclk   (),
    .sticky1_aclk   (),
    .clk_d2         (clk_d2),
    .d2_rst         (d2_rst),
    .event_count0   (event_count0),
    .event_count1   (event_count1)
  );

  // PROPERTIES
  event_counters_properties u_properties (
    .clk_d2             (clk_d2),
    .d2_rst             (d2_rst),
    .phy_reset_start    (phy_reset_start),
    .datapath_ready     (datapath_ready),
    .datapath_ready_tag (datapath_ready_tag),
    .request_q          (probe_request_q),
    .acknowledge_q      (probe_acknowledge_q)
  );

endmodule
