// Read gearbox from clk_d2 bursts to the DFI read output registers.
module gbx_read_gearbox (
  input  logic                           clk_d2,
  input  logic                           clk_d4,
  input  logic                           d2_txn_rst,
  input  logic                           d4_txn_rst,
  input  logic                           d2_phase,
  input  logic                           d4_out_enable,
  input  logic [gbx_pkg::BURST_BITS-1:0] burst_data,
  input  logic                           burst_valid,
  input  logic                           burst_poison,
  output logic [gbx_pkg::DFI_BITS-1:0]   dfi_rddata,
  output logic [3:0]                     dfi_rddata_valid,
  output logic [1:0]                     dfi_rddata_poison
);

  localparam int BURST_BITS = gbx_pkg::BURST_BITS;

  logic [BURST_BITS-1:0] first_data_q;
  logic                  first_valid_q;
  logic                  first_poison_q;
  logic [1:0]            valid_q;
  logic [1:0]            poison_q;

  // SLOT 0 REGISTER
  // A burst read from the FIFO at a clk_d4 edge is decoded in the first half
  // of the clk_d4 cycle and waits here for slot 0. A burst read at the middle
  // clk_d2 edge is decoded in the second half and goes to slot 1 directly.
  always_ff @(posedge clk_d2) begin
    if (d2_txn_rst) begin
      first_valid_q <= 1'b0;
      first_poison_q <= 1'b0;
    end else if (!d2_phase) begin
      first_valid_q <= burst_valid;
      first_poison_q <= burst_poison;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!d2_phase && burst_valid) begin
      first_data_q <= burst_data;
    end
  end

  // DFI OUTPUT REGISTERS
  always_ff @(posedge clk_d4) begin
    if (first_valid_q) begin
      dfi_rddata[0 +: BURST_BITS] <= first_data_q;
    end
    if (burst_valid) begin
      dfi_rddata[BURST_BITS +: BURST_BITS] <= burst_data;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (d4_txn_rst) begin
      valid_q <= '0;
      poison_q <= '0;
    end else begin
      valid_q <= {burst_valid, first_valid_q};
      poison_q <= {burst_poison & burst_valid, first_poison_q & first_valid_q};
    end
  end

  // The output enable is cleared asynchronously by rst_phy_n, so valid and
  // poison are known and low while the clocks are stopped.
  assign dfi_rddata_valid = {{2{valid_q[1]}}, {2{valid_q[0]}}} & {4{d4_out_enable}};
  assign dfi_rddata_poison = poison_q & {2{d4_out_enable}};

endmodule
