module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The output is only defined in the cycle after a read, so any other cycle
  // shows a pattern that no encoded burst is likely to match.
  localparam logic [63:0] UNDEFINED = 64'hDEAD_BEEF_F00D_CAFE;

  logic [63:0] memory [256];

  initial begin
    foreach (memory[i])
      memory[i] = UNDEFINED;
    rd_out = UNDEFINED;
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= UNDEFINED;
  end

endmodule
