// Behavioral 256x64 SRAM macro whose array and output start unknown.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        control_unknown;

  assign control_unknown = $isunknown(ce_in) || (ce_in && $isunknown(we_in));

  // An unknown enable spoils the output and the addressed word
  always @(posedge clk) begin
    if (control_unknown) begin
      rd_out <= 'x;
      if (!$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
