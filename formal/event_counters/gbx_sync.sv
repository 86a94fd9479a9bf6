// Stand-in for the design's two-flop synchronizer in the proof, with the same ports.
module gbx_sync #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  formal_sync #(
    .ASYNC_CLEAR (ASYNC_CLEAR)
  ) u_model (
    .clk     (clk),
    .clear_n (clear_n),
    .forget  (1'b0),
    .d       (d),
    .d_tag   (1'b0),
    .q       (q),
    .q_tag   ()
  );

endmodule
