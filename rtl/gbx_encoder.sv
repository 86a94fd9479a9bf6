// Hsiao (72,64) check bits and per-UI parity of one burst, into the encoded register.
module gbx_encoder (
  input  logic         clk_phy,
  input  logic         phy_txn_rst,
  input  logic         load_edge,          // even edge
  input  logic [255:0] burst_data,
  input  logic         burst_valid,
  input  logic [7:0]   burst_index,
  input  logic         burst_poison,
  output logic [255:0] enc_data_q,
  output logic [31:0]  enc_ecc_q,
  output logic [15:0]  enc_par_q,
  output logic         enc_valid_q,
  output logic [7:0]   enc_index_q
);

  // Column h[i] of data bit i: the 56 bytes of weight three in increasing
  // order, then 0x1F rotated left by i - 56. Listed from h[0], so h[0] takes
  // the top byte. A flat vector keeps the table readable by Icarus.
  localparam logic [511:0] COLUMNS = {
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  logic [63:0] codeword [4];
  logic [7:0]  check [4];
  logic [31:0] ecc;
  logic [15:0] parity;

  // CHECK BITS
  // Codeword k is byte lane k: data bit 8u + b is UI u of DQ 8k + b. The
  // poison pattern inverts every check bit.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int u = 0; u < 8; u++) begin
        codeword[k][8*u +: 8] = burst_data[32*u + 8*k +: 8];
      end
      check[k] = {8{burst_poison}};
      for (int i = 0; i < 64; i++) begin
        check[k] = check[k] ^ (COLUMNS[8*(63 - i) +: 8] & {8{codeword[k][i]}});
      end
    end
  end

  // Check bit u of codeword k goes out on ECC pin k in UI u.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int k = 0; k < 4; k++) begin
        ecc[4*u + k] = check[k][u];
      end
    end
  end

  // PARITY
  // Parity pin j covers DQ 16j to 16j + 15 and ECC pins 2j and 2j + 1. The
  // poison pattern inverts both ECC bits of a group, so it needs no term here.
  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int j = 0; j < 2; j++) begin
        parity[2*u + j] = ^burst_data[32*u + 16*j +: 16] ^ ecc[4*u + 2*j] ^ ecc[4*u + 2*j + 1];
      end
    end
  end

  // ENCODED REGISTER
  // On clk_phy with an even-edge load, like the burst register. The reset
  // also acts at even edges only, so that a burst whose beat 0 has left
  // always sends its beat 1.
  always_ff @(posedge clk_phy) begin
    if (load_edge) begin
      if (phy_txn_rst) begin
        enc_valid_q <= 1'b0;
      end else begin
        enc_valid_q <= burst_valid;
      end
    end
  end

  always_ff @(posedge clk_phy) begin
    if (load_edge && burst_valid) begin
      enc_data_q  <= burst_data;
      enc_ecc_q   <= ecc;
      enc_par_q   <= parity;
      enc_index_q <= burst_index;
    end
  end

endmodule
