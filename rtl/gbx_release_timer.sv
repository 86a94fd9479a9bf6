// Read latency timer and in-order matching of arriving bursts to reads.
module gbx_release_timer #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic                                 clk_phy,
  input  logic                                 clk_d2,
  input  logic                                 clk_d4,
  input  logic                                 phy_txn_rst,
  input  logic                                 d2_txn_rst,
  input  logic                                 d4_txn_rst,
  input  logic [1:0]                           phy_phase,
  input  logic                                 d2_phase,
  input  logic                                 d4_accept,
  input  logic                                 enable,
  input  logic [gbx_pkg::RD_LATENCY_BITS-1:0]  rd_latency,
  input  logic [1:0]                           read_request,   // bit s: slot s requested
  input  logic                                 arrival,
  output logic [ALIGN_DEPTH-1:0]               write_enable,
  output logic [ALIGN_DEPTH-1:0]               release_select,
  output logic                                 release_bypass,   // release the burst being written
  output logic                                 release_load,
  output logic                                 release_valid,    // changes at odd edges only
  output logic                                 release_forced,
  output logic [1:0]                           late_count,
  output logic [1:0]                           overflow_count,
  output logic [1:0]                           unsolicited_count
);

  localparam int LATENCY_BITS = gbx_pkg::RD_LATENCY_BITS;
  localparam int STAGES = (1 << (LATENCY_BITS - 1)) - 1;
  localparam int READ_BITS = LATENCY_BITS;              // reads in flight, 66 at most at RD_LATENCY 127
  localparam int FILL_BITS = $clog2(ALIGN_DEPTH + 1);
  localparam int OWED_BITS = 12;
  localparam logic [OWED_BITS-1:0] OWED_MAX = '1;

  logic [1:0]              request_q;
  logic [STAGES:1]         stage_q;
  logic [STAGES:1]         tap_stage;
  logic                    tap;
  logic                    expire_q;
  logic [LATENCY_BITS-1:0] latency_q;
  logic [1:0]              request_count_q; // reads of one dfi_clk edge, 2 at most
  logic                    idle;

  logic [FILL_BITS-1:0]    fill_q;          // bursts in the FIFO, at most ALIGN_DEPTH
  logic [READ_BITS-1:0]    dropped_q;       // pending dropped reads, at most the reads in flight
  logic [READ_BITS-1:0]    unmatched_q;     // unexpired reads with no burst yet, at most the reads in flight
  logic [OWED_BITS-1:0]    owed_q;          // bursts owed to late reads, at most OWED_MAX
  logic                    owed_any_q;      // owed_q nonzero or lost_q
  logic                    lost_q;          // a late read found OWED_MAX owed
  logic [ALIGN_DEPTH-1:0]  write_pointer_q;
  logic [ALIGN_DEPTH-1:0]  read_pointer_q;

  logic                    arriving;
  logic                    expiring;
  logic                    solicited;
  logic                    owed_one;
  logic                    owed_many;
  logic                    lost;
  logic                    dropped_any;
  logic                    fifo_full;
  logic                    fifo_any;
  logic                    settle_owed;
  logic                    unsolicited;
  logic                    overflow;
  logic                    accept;
  logic                    pop;
  logic                    settle_dropped;
  logic                    late;

  logic [ALIGN_DEPTH-1:0]  select_q;
  logic                    release_q;
  logic                    forced_q;
  logic                    odd_edge;
  logic                    late_q;
  logic                    overflow_q;
  logic                    unsolicited_q;

  // READ REQUESTS
  always_ff @(posedge clk_d4) begin
    if (d4_txn_rst) begin
      request_q <= '0;
    end else begin
      request_q <= read_request & {2{d4_accept & enable}};
    end
  end

  // LATENCY STAGES
  // Read references are always even edges, so the strobes move on clk_d2.
  // Stage h holds the read with reference R from edge R + 2h to R + 2h + 2,
  // and both latencies 2h and 2h + 1 are tapped there, at the clk_phy edge of
  // matching parity. A strobe leaves the chain at its tap, so none is left
  // over when a new latency is taken.
  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      tap_stage[stage] = latency_q[LATENCY_BITS-1:1] == (LATENCY_BITS - 1)'(stage);
    end
  end

  always_ff @(posedge clk_d2) begin
    stage_q[1] <= d2_phase ? request_q[1] : request_q[0];
    if (d2_txn_rst) begin
      stage_q[STAGES:2] <= '0;
    end else begin
      stage_q[STAGES:2] <= stage_q[STAGES-1:1] & ~tap_stage[STAGES-1:1];
    end
  end

  assign tap = |(stage_q & tap_stage);

  // Expiry at edge N is registered at N + 1 and settled at N + 2, after any
  // burst whose second beat was captured by N + 1.
  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      expire_q <= 1'b0;
    end else begin
      expire_q <= tap & (phy_phase[0] == latency_q[0]);
    end
  end

  // LATENCY IN FORCE
  // A new read latency is taken only with no read in flight, so each read
  // keeps the latency in force when it was requested.
  assign idle = (request_q == '0) && (unmatched_q == '0) && (fill_q == '0) && (dropped_q == '0);

  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst || idle) begin
      latency_q <= rd_latency;
    end
  end

  // New reads count from the second clk_phy edge after their dfi_clk edge.
  always_ff @(posedge clk_phy) begin
    if (phy_phase == 2'd0) begin
      request_count_q <= {request_q[0] & request_q[1], request_q[0] ^ request_q[1]};
    end else begin
      request_count_q <= '0;
    end
  end

  // MATCHING
  // The arrival of this step is settled before the expiry of this step. A step
  // taken in reset decides nothing, so every result below is low in reset and
  // the registers fed only from them need no reset of their own.
  assign arriving = arrival & ~phy_txn_rst;
  assign expiring = expire_q & ~phy_txn_rst;
  assign solicited = (unmatched_q != '0) || (request_count_q != '0);
  assign dropped_any = dropped_q != '0;
  assign fifo_full = fill_q == FILL_BITS'(ALIGN_DEPTH);
  assign fifo_any = fill_q != '0;

  assign settle_owed = arriving & owed_any_q;
  assign unsolicited = arriving & (lost_q | ~owed_any_q & ~solicited);
  assign overflow = arriving & ~owed_any_q & solicited & (fifo_full | dropped_any);
  assign accept = arriving & ~owed_any_q & solicited & ~fifo_full & ~dropped_any;

  assign pop = expiring & (fifo_any | accept);
  assign settle_dropped = expiring & ~fifo_any & ~accept & (dropped_any | overflow);
  assign late = expiring & ~fifo_any & ~accept & ~dropped_any & ~overflow;

  assign write_enable = write_pointer_q & {ALIGN_DEPTH{accept}};

  // OWED BURSTS
  // owed_any_q holds the next owed_q != 0 in a register of its own, because
  // a reduction of owed_q would lengthen the timer's worst path, through
  // accept and late to unmatched_q. A late read beyond OWED_MAX cannot be
  // tracked, so from then on every read is late and every arriving burst is
  // discarded, until the transaction reset.
  assign owed_one = owed_q == OWED_BITS'(1);
  assign owed_many = owed_q[OWED_BITS-1:1] != '0;
  assign lost = lost_q | (late & ~settle_owed & (owed_q == OWED_MAX));

  always_ff @(posedge clk_phy) begin
    if (phy_txn_rst) begin
      fill_q <= '0;
      dropped_q <= '0;
      unmatched_q <= '0;
      owed_q <= '0;
      owed_any_q <= 1'b0;
      lost_q <= 1'b0;
      write_pointer_q <= ALIGN_DEPTH'(1);
      read_pointer_q <= ALIGN_DEPTH'(1);
    end else begin
      if (accept && !pop) begin
        fill_q <= fill_q + 1'b1;
      end else if (pop && !accept) begin
        fill_q <= fill_q - 1'b1;
      end

      if (overflow && !settle_dropped) begin
        dropped_q <= dropped_q + 1'b1;
      end else if (settle_dropped && !overflow) begin
        dropped_q <= dropped_q - 1'b1;
      end

      unmatched_q <= unmatched_q + READ_BITS'(request_count_q) - READ_BITS'(accept | overflow) - READ_BITS'(late);

      if (settle_owed && !late) begin
        owed_q <= owed_q - 1'b1;
      end else if (late && !settle_owed && owed_q != OWED_MAX) begin
        owed_q <= owed_q + 1'b1;
      end
      owed_any_q <= lost | late | owed_many | (owed_one & ~arriving);
      lost_q <= lost;

      if (accept) begin
        write_pointer_q <= {write_pointer_q[ALIGN_DEPTH-2:0], write_pointer_q[ALIGN_DEPTH-1]};
      end

      if (pop) begin
        read_pointer_q <= {read_pointer_q[ALIGN_DEPTH-2:0], read_pointer_q[ALIGN_DEPTH-1]};
      end
    end
  end

  // RELEASE COMMANDS
  // The released burst is copied into the FIFO's release register at odd
  // edges only: at the step itself for a step at an odd edge, straight from
  // the pointer or from the arriving burst when the FIFO is empty, and one
  // edge later through select_q for a step at an even edge. The entry is then
  // read no later than the edge at which a new burst can be written into it.
  // Every register read on clk_d2 changes at odd edges only, which keeps
  // zero-delay simulation, where a divided clock sees the clk_phy registers
  // of its own edge already updated, equal to the hardware.
  assign odd_edge = ~phy_phase[0];

  always_ff @(posedge clk_phy) begin
    select_q <= read_pointer_q & {ALIGN_DEPTH{pop}};
    release_q <= expiring;
    forced_q <= settle_dropped | late;
  end

  assign release_select = expiring ? (read_pointer_q & {ALIGN_DEPTH{fifo_any}}) : select_q;
  assign release_bypass = expiring & ~fifo_any;
  assign release_load = odd_edge & (pop | (release_q & ~forced_q));

  always_ff @(posedge clk_phy) begin
    if (odd_edge) begin
      release_valid <= expiring | release_q;
      release_forced <= settle_dropped | late | forced_q;
    end
  end

  // EVENTS
  // Events of the two steps before each clk_d2 edge, counted at odd edges.
  always_ff @(posedge clk_phy) begin
    late_q <= late;
    overflow_q <= overflow;
    unsolicited_q <= unsolicited;
    if (odd_edge) begin
      late_count <= {late & late_q, late ^ late_q};
      overflow_count <= {overflow & overflow_q, overflow ^ overflow_q};
      unsolicited_count <= {unsolicited & unsolicited_q, unsolicited ^ unsolicited_q};
    end
  end

endmodule
