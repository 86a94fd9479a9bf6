// PHY write output registers, two beats per encoded burst.
module gbx_serializer (
  input  logic         clk_phy,
  input  logic         phy_rst,
  input  logic         phy_out_enable,
  input  logic         beat1_edge,         // the next edge takes beat 1
  input  logic [255:0] enc_data,
  input  logic [31:0]  enc_ecc,
  input  logic [15:0]  enc_par,
  input  logic         enc_valid,
  output logic [127:0] phy_wr_dq,
  output logic [15:0]  phy_wr_ecc,
  output logic [7:0]   phy_wr_par,
  output logic         phy_wr_valid
);

  logic         valid_q;
  logic [127:0] dq_q;
  logic [15:0]  ecc_q;
  logic [7:0]   par_q;

  // The transaction reset is left out so that a burst which has started
  // always completes.
  always_ff @(posedge clk_phy) begin
    if (phy_rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= enc_valid;
    end
  end

  always_ff @(posedge clk_phy) begin
    if (enc_valid) begin
      if (beat1_edge) begin
        dq_q  <= enc_data[255:128];
        ecc_q <= enc_ecc[31:16];
        par_q <= enc_par[15:8];
      end else begin
        dq_q  <= enc_data[127:0];
        ecc_q <= enc_ecc[15:0];
        par_q <= enc_par[7:0];
      end
    end
  end

  assign phy_wr_dq    = dq_q;
  assign phy_wr_ecc   = ecc_q;
  assign phy_wr_par   = par_q;
  assign phy_wr_valid = valid_q & phy_out_enable;

endmodule
