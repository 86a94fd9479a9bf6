// DFI write input registers of one pseudo-channel.
module gbx_write_input (
  input  logic         clk_d4,
  input  logic         d4_txn_rst,
  input  logic         d4_accept,
  input  logic         enable,
  input  logic [511:0] dfi_wrdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   dfi_wrdata_en,      // the second phase bit of each slot is not read
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   dfi_wrdata_replay,
  output logic [511:0] slot_data_q,
  output logic [1:0]   slot_valid_q,
  output logic [1:0]   slot_replay_q
);

  logic [1:0] take;

  assign take[0] = dfi_wrdata_en[0] & d4_accept & enable & ~d4_txn_rst;
  assign take[1] = dfi_wrdata_en[2] & d4_accept & enable & ~d4_txn_rst;

  always_ff @(posedge clk_d4) begin
    slot_valid_q  <= take;
    slot_replay_q <= take & dfi_wrdata_replay;
  end

  always_ff @(posedge clk_d4) begin
    for (int s = 0; s < 2; s++) begin
      if (take[s]) begin
        slot_data_q[256*s +: 256] <= dfi_wrdata[256*s +: 256];
      end
    end
  end

endmodule
