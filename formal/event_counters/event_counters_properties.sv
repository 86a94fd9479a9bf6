// Safety and bounded response of the event counters' request handshake.
module event_counters_properties #(
  parameter int RESPONSE_EDGES = 3
) (
  input logic clk_d2,
  input logic d2_rst,
  input logic phy_reset_start,
  input logic datapath_ready,
  input logic datapath_ready_tag,
  input logic request_q,
  input logic acknowledge_q
);

  logic request_past;
  logic acknowledge_past;
  logic clk_d2_past;
  logic d2_rst_past;
  logic reset_taken;
  logic raised;
  logic served;
  logic unserved_q;        // the latest raised request has not fired
  logic stale_q;           // the latest request was raised before the copy fell for the latest reset
  logic fall_pending_q;    // the copy has not yet fallen for the latest reset
  logic [3:0] wait_edges_q;
  logic [1:0] releases_q;  // d2_rst releases since power-up

  initial begin
    request_past = 1'b1;
    acknowledge_past = 1'b1;
    clk_d2_past = 1'b1;
    d2_rst_past = 1'b1;
    unserved_q = 1'b1;
    stale_q = 1'b1;
    fall_pending_q = 1'b1;
    wait_edges_q = 4'd0;
    releases_q = 2'd0;
  end

  // A raise is taken at an aclk edge, and a fire at a clk_d2 edge is the only
  // way the acknowledge rises.
  assign raised = request_q && !request_past;
  assign served = acknowledge_q && !acknowledge_past;

  // A request becomes stale when the clk_d2 logic takes the reset, not when
  // rst_phy_n falls, because a fire at an edge before that is still served
  // from before the reset.
  assign reset_taken = clk_d2 && !clk_d2_past && d2_rst_past;

  always @($global_clock) begin
    request_past <= request_q;
    acknowledge_past <= acknowledge_q;
    clk_d2_past <= clk_d2;
    d2_rst_past <= d2_rst;

    if (raised) begin
      unserved_q <= 1'b1;
      stale_q <= fall_pending_q || phy_reset_start;
    end else begin
      if (served) begin
        unserved_q <= 1'b0;
      end
      if (reset_taken) begin
        stale_q <= 1'b1;
      end
    end

    if (phy_reset_start) begin
      fall_pending_q <= 1'b1;
    end else if (!datapath_ready && datapath_ready_tag) begin
      fall_pending_q <= 1'b0;
    end

    if (d2_rst_past && !d2_rst && releases_q != 2'd3) begin
      releases_q <= releases_q + 2'd1;
    end

    if (served || !unserved_q || stale_q || !datapath_ready || d2_rst) begin
      wait_edges_q <= 4'd0;
    end else if (clk_d2 && !clk_d2_past && wait_edges_q != 4'd15) begin
      wait_edges_q <= wait_edges_q + 4'd1;
    end
  end

`ifdef SAFETY
  // FIRE ONLY ON A FRESH REQUEST
  always @($global_clock) begin
    if (served) begin
      assert_fresh: assert (!stale_q);
      assert_once: assert (unserved_q);
    end
  end
`endif

`ifdef COVER
  // REACHABLE CASES
  // A fresh request fires after the power-up reset and after a later one,
  // and a request waits the whole bound.
  always @($global_clock) begin
    cover_first: cover (served && !stale_q && releases_q == 2'd1);
    cover_later: cover (served && !stale_q && releases_q == 2'd2);
    cover_bound: cover (served && wait_edges_q == 4'(RESPONSE_EDGES));
  end
`endif

`ifdef LIVENESS
  // FIRE WITHIN THE BOUND
  always @($global_clock) begin
    assert_response: assert (wait_edges_q <= 4'(RESPONSE_EDGES));
  end
`endif

endmodule
