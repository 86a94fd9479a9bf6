// Hsiao (72,64) SEC-DED decoder and corrector for one codeword.
module gbx_secded_decoder (
  input  logic [63:0] data,             // bit 8*u + b is UI u of the lane's DQ b
  input  logic [7:0]  check,            // bit u is the ECC pin in UI u
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable,
  output logic [7:0]  corrected_ui      // the corrected bit lies in UI u
);

  // CODE
  // Columns 0 to 55 are the weight-3 bytes in increasing order, columns 56 to
  // 63 are 0x1F rotated left by 0 to 7. Column i is COLUMNS[8*i +: 8] and row
  // j is ROWS[64*j +: 64].
  function automatic logic [511:0] hsiao_columns();
    logic [511:0] columns;
    int           shift;
    int           next;
    int           weight;
    columns = '0;
    next = 0;
    for (int value = 0; value < 256; value++) begin
      weight = 0;
      for (int position = 0; position < 8; position++) begin
        weight = weight + ((value >> position) & 1);
      end
      if (weight == 3) begin
        columns[8*next +: 8] = 8'(value);
        next = next + 1;
      end
    end
    for (int index = 56; index < 64; index++) begin
      shift = index - 56;
      columns[8*index +: 8] = (8'h1f << shift) | (8'h1f >> (8 - shift));
    end
    return columns;
  endfunction

  function automatic logic [511:0] hsiao_rows(logic [511:0] columns);
    logic [511:0] rows;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < 64; index++) begin
        rows[64*row + index] = columns[8*index + row];
      end
    end
    return rows;
  endfunction

  localparam logic [511:0] COLUMNS = hsiao_columns();
  localparam logic [511:0] ROWS = hsiao_rows(COLUMNS);

  logic [7:0]  syndrome;
  logic [63:0] data_hit;
  logic [7:0]  check_hit;

  // SYNDROME
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = check[row] ^ (^(data & ROWS[64*row +: 64]));
    end
  end

  // CORRECTION
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      data_hit[index] = syndrome == COLUMNS[8*index +: 8];
    end
    for (int row = 0; row < 8; row++) begin
      check_hit[row] = syndrome == 8'(1 << row);
    end
  end

  always_comb begin
    for (int ui = 0; ui < 8; ui++) begin
      corrected_ui[ui] = (|data_hit[8*ui +: 8]) | check_hit[ui];
    end
  end

  assign corrected_data = data ^ data_hit;
  assign corrected = |corrected_ui;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
