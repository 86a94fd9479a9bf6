// Kit clock buffer that marks a generated or forwarded clock.
module gbx_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .Y (clk_out),
    .A (clk_in)
  );

endmodule
