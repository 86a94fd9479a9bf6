// Clock dividers, generated-clock cells, clock muxes and the forwarded DFI clock.
module gbx_clock_gen (
  input  logic clk_phy,
  input  logic aclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic clock_run,          // clk_phy domain, from the reset controller
  output logic divider_step,       // the dividers advance at this edge
  output logic clk_phy_root,
  output logic clk_d2_root,
  output logic clk_d4_root,
  output logic aclk_root,
  output logic dfi_clk
);

  logic div2_q;
  logic div4_q;
  logic div4_before_q;
  logic clk_d2_gen;
  logic clk_d4_gen;

  gbx_clock_mux u_mux_phy (
    .clk_func  (clk_phy),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_phy_root)
  );

  // DIVIDERS
  // Count 0 to 3 as (div4_q, div2_q) = 11, 10, 01, 00, so both clocks rise
  // on the step from 3 to 0. When stopped, each clock finishes its high
  // phase and the pair parks at 00, from where it restarts with a common
  // rising edge. No reset is needed: from any state, two stopped edges
  // reach 00.
  // A restart from 00 right after a stop from the high half of clk_d4 would
  // give a 1 ns low phase. This can happen at power-up, where the run
  // synchronizer has no reset, so the step from 00 waits until clk_d4 has
  // been low for two edges.
  assign divider_step = clock_run & (div4_q | div2_q | ~div4_before_q);

  always_ff @(posedge clk_phy_root) begin
    div4_before_q <= div4_q;
  end

  always_ff @(posedge clk_phy_root) begin
    if (divider_step) begin
      div2_q <= ~div2_q;
      div4_q <= div4_q ^ ~div2_q;
    end else begin
      div2_q <= 1'b0;
      div4_q <= div4_q & div2_q;
    end
  end

  gbx_clock_buf u_buf_d2 (
    .clk_in  (div2_q),
    .clk_out (clk_d2_gen)
  );

  gbx_clock_buf u_buf_d4 (
    .clk_in  (div4_q),
    .clk_out (clk_d4_gen)
  );

  // ROOTS
  gbx_clock_mux u_mux_d2 (
    .clk_func  (clk_d2_gen),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_d2_root)
  );

  gbx_clock_mux u_mux_d4 (
    .clk_func  (clk_d4_gen),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_d4_root)
  );

  gbx_clock_mux u_mux_aclk (
    .clk_func  (aclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (aclk_root)
  );

  gbx_clock_buf u_buf_dfi_clk (
    .clk_in  (clk_d4_root),
    .clk_out (dfi_clk)
  );

endmodule
