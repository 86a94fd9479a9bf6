// Read path of one pseudo-channel, from the PHY read beats to DFI read data.
module gbx_read_path #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic                                clk_phy,
  input  logic                                clk_d2,
  input  logic                                clk_d4,
  input  logic                                phy_txn_rst,
  input  logic                                d2_txn_rst,
  input  logic                                d4_txn_rst,
  input  logic [1:0]                          phy_phase,
  input  logic                                d2_phase,
  input  logic                                d4_accept,
  input  logic                                d4_out_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  gbx_pkg::channel_config_t            cfg,
  input  logic [3:0]                          dfi_rddata_en,
  // verilator lint_on UNUSEDSIGNAL
  output logic [511:0]                        dfi_rddata,
  output logic [3:0]                          dfi_rddata_valid,
  output logic [1:0]                          dfi_rddata_poison,
  input  logic [127:0]                        phy_rd_dq,
  input  logic [15:0]                         phy_rd_ecc,
  input  logic [7:0]                          phy_rd_par,
  input  logic [7:0]                          phy_rd_sev,
  input  logic                                phy_rd_valid,
  output logic [2*gbx_pkg::EVENTS-1:0]        event_count
);

  import gbx_pkg::*;

  localparam int ENTRY_BITS = BURST_BITS + ECC_BURST + PAR_BURST + SEV_BURST;

  logic [BURST_BITS-1:0]  arrival_data;
  logic [ECC_BURST-1:0]   arrival_ecc;
  logic [PAR_BURST-1:0]   arrival_parity;
  logic [SEV_BURST-1:0]   arrival_severity;
  logic                   arrival;
  logic [ALIGN_DEPTH-1:0] write_enable;
  logic [ALIGN_DEPTH-1:0] release_select;
  logic                   release_bypass;
  logic                   release_load;
  logic                   release_valid;
  logic                   release_forced;
  logic [1:0]             late_count;
  logic [1:0]             overflow_count;
  logic [1:0]             unsolicited_count;
  logic [ENTRY_BITS-1:0]  read_entry;
  logic                   read_valid;
  logic                   read_forced;
  logic [BURST_BITS-1:0]  decoded_data;
  logic                   decoded_poison;
  logic                   corrected_event;
  logic                   uncorrectable_event;
  logic                   parity_event;
  logic                   severity_single_event;
  logic                   severity_multi_event;
  logic                   severity_uncorrected_event;

  logic                   corrected_q;
  logic                   uncorrectable_q;
  logic                   parity_q;
  logic                   severity_single_q;
  logic                   severity_multi_q;
  logic                   severity_uncorrected_q;
  logic [1:0]             late_q;
  logic [1:0]             overflow_q;
  logic [1:0]             unsolicited_q;

  // PHY INPUT AND ASSEMBLY
  gbx_read_input u_input (
    .clk_phy        (clk_phy),
    .phy_txn_rst    (phy_txn_rst),
    .phy_rd_dq      (phy_rd_dq),
    .phy_rd_ecc     (phy_rd_ecc),
    .phy_rd_par     (phy_rd_par),
    .phy_rd_sev     (phy_rd_sev),
    .phy_rd_valid   (phy_rd_valid),
    .burst_data     (arrival_data),
    .burst_ecc      (arrival_ecc),
    .burst_parity   (arrival_parity),
    .burst_severity (arrival_severity),
    .arrival        (arrival)
  );

  // RELEASE TIMER
  gbx_release_timer #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_timer (
    .clk_phy           (clk_phy),
    .clk_d2            (clk_d2),
    .clk_d4            (clk_d4),
    .phy_txn_rst       (phy_txn_rst),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .phy_phase         (phy_phase),
    .d2_phase          (d2_phase),
    .d4_accept         (d4_accept),
    .enable            (cfg.enable),
    .rd_latency        (cfg.rd_latency),
    .read_request      ({dfi_rddata_en[2], dfi_rddata_en[0]}),
    .arrival           (arrival),
    .write_enable      (write_enable),
    .release_select    (release_select),
    .release_bypass    (release_bypass),
    .release_load      (release_load),
    .release_valid     (release_valid),
    .release_forced    (release_forced),
    .late_count        (late_count),
    .overflow_count    (overflow_count),
    .unsolicited_count (unsolicited_count)
  );

  // ALIGNMENT FIFO
  gbx_align_fifo #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .ENTRY_BITS  (ENTRY_BITS)
  ) u_fifo (
    .clk_phy        (clk_phy),
    .clk_d2         (clk_d2),
    .write_entry    ({arrival_severity, arrival_parity, arrival_ecc, arrival_data}),
    .write_enable   (write_enable),
    .release_select (release_select),
    .release_bypass (release_bypass),
    .release_load   (release_load),
    .release_valid  (release_valid),
    .release_forced (release_forced),
    .read_entry     (read_entry),
    .read_valid     (read_valid),
    .read_forced    (read_forced)
  );

  // CHECK AND CORRECT
  gbx_decoder u_decoder (
    .data                       (read_entry[0 +: BURST_BITS]),
    .ecc                        (read_entry[BURST_BITS +: ECC_BURST]),
    .parity                     (read_entry[BURST_BITS + ECC_BURST +: PAR_BURST]),
    .severity                   (read_entry[BURST_BITS + ECC_BURST + PAR_BURST +: SEV_BURST]),
    .valid                      (read_valid),
    .forced                     (read_forced),
    .corrected_data             (decoded_data),
    .poison                     (decoded_poison),
    .corrected_event            (corrected_event),
    .uncorrectable_event        (uncorrectable_event),
    .parity_event               (parity_event),
    .severity_single_event      (severity_single_event),
    .severity_multi_event       (severity_multi_event),
    .severity_uncorrected_event (severity_uncorrected_event)
  );

  // DFI READ OUTPUT
  gbx_read_gearbox u_gearbox (
    .clk_d2            (clk_d2),
    .clk_d4            (clk_d4),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .d2_phase          (d2_phase),
    .d4_out_enable     (d4_out_enable),
    .burst_data        (decoded_data),
    .burst_valid       (read_valid),
    .burst_poison      (decoded_poison),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata_poison (dfi_rddata_poison)
  );

  // EVENT REGISTER
  always_ff @(posedge clk_d2) begin
    corrected_q <= corrected_event;
    uncorrectable_q <= uncorrectable_event;
    parity_q <= parity_event;
    severity_single_q <= severity_single_event;
    severity_multi_q <= severity_multi_event;
    severity_uncorrected_q <= severity_uncorrected_event;
    late_q <= late_count;
    overflow_q <= overflow_count;
    unsolicited_q <= unsolicited_count;
  end

  always_comb begin
    event_count = '0;
    event_count[2*EV_CORRECTED +: 2] = {1'b0, corrected_q};
    event_count[2*EV_UNCORRECTABLE +: 2] = {1'b0, uncorrectable_q};
    event_count[2*EV_RD_PARITY +: 2] = {1'b0, parity_q};
    event_count[2*EV_FIFO_LATE +: 2] = late_q;
    event_count[2*EV_FIFO_OVERFLOW +: 2] = overflow_q;
    event_count[2*EV_FIFO_UNSOLICITED +: 2] = unsolicited_q;
    event_count[2*EV_SEV_SINGLE +: 2] = {1'b0, severity_single_q};
    event_count[2*EV_SEV_MULTI +: 2] = {1'b0, severity_multi_q};
    event_count[2*EV_SEV_UNCORRECTED +: 2] = {1'b0, severity_uncorrected_q};
  end

endmodule
