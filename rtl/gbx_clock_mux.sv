// Clock multiplexer that selects the scan clock in test mode, built from kit cells.
module gbx_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_R u_inv (
    .Y (func_select),
    .A (test_mode)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (clk_out),
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode)
  );

endmodule
