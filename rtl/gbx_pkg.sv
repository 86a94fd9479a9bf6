// Shared sizes, register fields and event numbers of the Shannon-GBX gearbox.
package gbx_pkg;

  // BURST FORMAT
  localparam int DQ_WIDTH     = 32;              // DQ pins of one pseudo-channel
  localparam int BURST_UI     = 8;               // BL8
  localparam int BURST_BITS   = DQ_WIDTH * BURST_UI;
  localparam int BEAT_BITS    = DQ_WIDTH * 4;    // one clk_phy cycle at the PHY
  localparam int LANES        = 4;               // byte lanes, one codeword each
  localparam int CHECK_BITS   = 8;
  localparam int ECC_BURST    = LANES * BURST_UI;
  localparam int PAR_BURST    = 2 * BURST_UI;
  localparam int SEV_BURST    = 2 * BURST_UI;
  localparam int DFI_BITS     = 2 * BURST_BITS;  // two bursts per dfi_clk cycle

  // REPLAY BUFFER
  localparam int INDEX_BITS   = 8;
  localparam int QUEUE_DEPTH  = 8;

  // CONFIGURATION RANGES
  localparam int RD_LATENCY_BITS   = 7;
  localparam int RD_LATENCY_MIN    = 12;
  localparam int RD_LATENCY_RESET  = 32;
  localparam int DERR_LATENCY_BITS = 5;
  localparam int DERR_LATENCY_MIN  = 4;
  localparam int DERR_LATENCY_RESET = 8;

  typedef struct packed {
    logic                         enable;
    logic                         replay_enable;
    logic [RD_LATENCY_BITS-1:0]   rd_latency;
    logic [DERR_LATENCY_BITS-1:0] derr_latency;
  } channel_config_t;

  // Positional, since Icarus does not take a named pattern here
  localparam channel_config_t CONFIG_RESET = {
    1'b1,
    1'b1,
    RD_LATENCY_BITS'(RD_LATENCY_RESET),
    DERR_LATENCY_BITS'(DERR_LATENCY_RESET)
  };

  // EVENTS
  // Counter and sticky flag numbers, the same in both pseudo-channels.
  localparam int EV_CORRECTED        = 0;
  localparam int EV_UNCORRECTABLE    = 1;
  localparam int EV_RD_PARITY        = 2;
  localparam int EV_DERR             = 3;
  localparam int EV_REPLAY           = 4;
  localparam int EV_REPLAY_MISS      = 5;
  localparam int EV_ORPHAN_DERR      = 6;
  localparam int EV_QUEUE_FULL       = 7;
  localparam int EV_FIFO_LATE        = 8;
  localparam int EV_FIFO_OVERFLOW    = 9;
  localparam int EV_FIFO_UNSOLICITED = 10;
  localparam int EV_SEV_SINGLE       = 11;
  localparam int EV_SEV_MULTI        = 12;
  localparam int EV_SEV_UNCORRECTED  = 13;
  localparam int EVENTS              = 14;
  localparam int COUNTER_BITS        = 16;

endpackage
