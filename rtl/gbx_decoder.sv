// Parity check, SEC-DED correction, severity capture and poison of a read burst.
module gbx_decoder (
  input  logic [gbx_pkg::BURST_BITS-1:0] data,       // bit 32*u + d is UI u of DQ d
  input  logic [gbx_pkg::ECC_BURST-1:0]  ecc,        // bit 4*u + k is ECC pin k in UI u
  input  logic [gbx_pkg::PAR_BURST-1:0]  parity,     // bit 2*u + j is parity pin j in UI u
  input  logic [gbx_pkg::SEV_BURST-1:0]  severity,   // bit 2*u + s is line s in UI u
  input  logic                           valid,
  input  logic                           forced,     // late or dropped read, data not loaded
  output logic [gbx_pkg::BURST_BITS-1:0] corrected_data,
  output logic                           poison,
  output logic                           corrected_event,
  output logic                           uncorrectable_event,
  output logic                           parity_event,
  output logic                           severity_single_event,
  output logic                           severity_multi_event,
  output logic                           severity_uncorrected_event
);

  localparam int LANES = gbx_pkg::LANES;
  localparam int UI = gbx_pkg::BURST_UI;

  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0]       lane_uncorrectable;
  logic [8*LANES-1:0]     lane_corrected_ui;    // bit 8*k + u
  logic [2*UI-1:0]        raw_mismatch;         // bit 2*u + j
  logic [2*UI-1:0]        unexplained;
  logic [2*LANES-1:0]     severity_code;
  logic [LANES-1:0]       severity_single;
  logic [LANES-1:0]       severity_multi;
  logic [LANES-1:0]       severity_uncorrected;
  logic                   released;

  // CODEWORDS
  // A late or dropped read returns zero data.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] codeword;
    logic [7:0]  check;
    logic [63:0] corrected;

    for (genvar ui = 0; ui < UI; ui++) begin : g_ui
      assign codeword[8*ui +: 8] = data[32*ui + 8*lane +: 8];
      assign check[ui] = ecc[4*ui + lane];
      assign corrected_data[32*ui + 8*lane +: 8] = corrected[8*ui +: 8] & {8{~forced}};
    end

    gbx_secded_decoder u_secded (
      .data           (codeword),
      .check          (check),
      .corrected_data (corrected),
      .corrected      (lane_hit[lane]),
      .uncorrectable  (lane_uncorrectable[lane]),
      .corrected_ui   (lane_corrected_ui[8*lane +: 8])
    );
  end

  // PARITY
  // A corrected bit flips the parity of its own UI and group, so only a
  // mismatch that the corrected bits do not account for poisons the burst.
  always_comb begin
    for (int ui = 0; ui < UI; ui++) begin
      for (int group = 0; group < 2; group++) begin
        raw_mismatch[2*ui + group] = (^data[32*ui + 16*group +: 16]) ^ ecc[4*ui + 2*group] ^ ecc[4*ui + 2*group + 1] ^ parity[2*ui + group];
        unexplained[2*ui + group] = raw_mismatch[2*ui + group] ^ lane_corrected_ui[16*group + ui] ^ lane_corrected_ui[16*group + 8 + ui];
      end
    end
  end

  // SEVERITY
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      severity_code[2*lane +: 2] = severity[4*lane +: 2] | severity[4*lane + 2 +: 2];
      severity_single[lane] = severity_code[2*lane +: 2] == 2'b01;
      severity_multi[lane] = severity_code[2*lane +: 2] == 2'b10;
      severity_uncorrected[lane] = severity_code[2*lane +: 2] == 2'b11;
    end
  end

  // POISON AND EVENTS
  assign released = valid & ~forced;
  assign poison = forced | (|lane_uncorrectable) | (|unexplained) | (|severity_uncorrected);
  assign corrected_event = released & (|lane_hit);
  assign uncorrectable_event = released & (|lane_uncorrectable);
  assign parity_event = released & (|raw_mismatch);
  assign severity_single_event = released & (|severity_single);
  assign severity_multi_event = released & (|severity_multi);
  assign severity_uncorrected_event = released & (|severity_uncorrected);

endmodule
