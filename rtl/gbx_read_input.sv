// PHY read input registers and pairing of read beats into bursts.
module gbx_read_input (
  input  logic                            clk_phy,
  input  logic                            phy_txn_rst,
  input  logic [gbx_pkg::BEAT_BITS-1:0]   phy_rd_dq,
  input  logic [15:0]                     phy_rd_ecc,
  input  logic [7:0]                      phy_rd_par,
  input  logic [7:0]                      phy_rd_sev,
  input  logic                            phy_rd_valid,
  output logic [gbx_pkg::BURST_BITS-1:0]  burst_data,
  output logic [gbx_pkg::ECC_BURST-1:0]   burst_ecc,
  output logic [gbx_pkg::PAR_BURST-1:0]   burst_parity,
  output logic [gbx_pkg::SEV_BURST-1:0]   burst_severity,
  output logic                            arrival
);

  logic [gbx_pkg::BEAT_BITS-1:0] dq_q;
  logic [15:0]                   ecc_q;
  logic [7:0]                    parity_q;
  logic [7:0]                    severity_q;
  logic                          valid_q;
  logic                          second_beat_q;   // next valid beat is beat 1
  logic [gbx_pkg::BEAT_BITS-1:0] first_dq_q;
  logic [15:0]                   first_ecc_q;
  logic [7:0]                    first_parity_q;
  logic [7:0]                    first_severity_q;

  // PHY INPUT REGISTERS
  always_ff @(posedge clk_phy) begin
    dq_q <= phy_rd_dq;
    ecc_q <= phy_rd_ecc;
    parity_q <= phy_rd_par;
    severity_q <= phy_rd_sev;
  end

  // Beats captured during a transaction reset are dropped here, so that data of
  // reads issued before the reset never reaches the alignment FIFO.
  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= phy_rd_valid;
    end
  end

  // BEAT PAIRING
  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      second_beat_q <= 1'b0;
    end else if (valid_q) begin
      second_beat_q <= ~second_beat_q;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (valid_q && !second_beat_q) begin
      first_dq_q <= dq_q;
      first_ecc_q <= ecc_q;
      first_parity_q <= parity_q;
      first_severity_q <= severity_q;
    end
  end

  // BURST ENTRY
  assign arrival = valid_q & second_beat_q;
  assign burst_data = {dq_q, first_dq_q};
  assign burst_ecc = {ecc_q, first_ecc_q};
  assign burst_parity = {parity_q, first_parity_q};
  assign burst_severity = {severity_q, first_severity_q};

endmodule
