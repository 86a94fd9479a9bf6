// Replay buffer of one pseudo-channel: the last 256 bursts and their poison bits.
module gbx_replay_buffer (
  input  logic         clk_phy,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  input  logic         write_poison,
  output logic [255:0] read_data,
  output logic         read_poison_q
);

  logic         enable;
  logic [63:0]  lane_write [4];
  logic [63:0]  lane_read [4];
  logic [255:0] poison_q;

  assign enable = read | write;

  // LANE MACROS
  // Macro k holds byte lane k, ordered as its ECC codeword, so that each
  // macro sits in its own lane's column.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int u = 0; u < 8; u++) begin
        lane_write[k][8*u +: 8] = write_data[32*u + 8*k +: 8];
        read_data[32*u + 8*k +: 8] = lane_read[k][8*u +: 8];
      end
    end
  end

  gbx_sram u_lane0 (
    .clk        (clk_phy),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (lane_write[0]),
    .read_data  (lane_read[0])
  );

  gbx_sram u_lane1 (
    .clk        (clk_phy),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (lane_write[1]),
    .read_data  (lane_read[1])
  );

  gbx_sram u_lane2 (
    .clk        (clk_phy),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (lane_write[2]),
    .read_data  (lane_read[2])
  );

  gbx_sram u_lane3 (
    .clk        (clk_phy),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (lane_write[3]),
    .read_data  (lane_read[3])
  );

  // POISON BITS
  // Read like the macros, into a register at the read edge. They are never
  // cleared, because an address is only read after its burst was written.
  always_ff @(posedge clk_phy) begin
    if (write) begin
      poison_q[address] <= write_poison;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (read) begin
      read_poison_q <= poison_q[address];
    end
  end

endmodule
