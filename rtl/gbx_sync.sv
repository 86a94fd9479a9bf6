// Two-flop synchronizer, with an optional asynchronous clear for reset synchronizers.
module gbx_sync #(
  parameter bit ASYNC_CLEAR = 1'b0
) (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic clear_n,    // active low, used only when ASYNC_CLEAR is set
  // verilator lint_on UNUSEDSIGNAL
  input  logic d,
  output logic q
);

  logic meta_q;

  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        meta_q <= 1'b0;
        q      <= 1'b0;
      end else begin
        meta_q <= d;
        q      <= meta_q;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta_q <= d;
      q      <= meta_q;
    end
  end

endmodule
