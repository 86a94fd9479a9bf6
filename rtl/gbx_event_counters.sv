// Event counters and sticky flags of both pseudo-channels, with their aclk access handshake.
module gbx_event_counters (
  input  logic                         aclk,
  input  logic                         datapath_ready,   // aclk copy of rst_phy_n, high out of reset
  input  logic                         start,
  input  logic                         channel,
  input  logic                         sticky,           // 1 the sticky flags, 0 a counter
  input  logic                         write,
  input  logic [3:0]                   index,
  input  logic [gbx_pkg::EVENTS-1:0]   mask,
  output logic                         ready,
  output logic                         done,
  output logic [15:0]                  data,
  output logic [gbx_pkg::EVENTS-1:0]   sticky0_aclk,
  output logic [gbx_pkg::EVENTS-1:0]   sticky1_aclk,
  input  logic                         clk_d2,
  input  logic                         d2_rst,
  input  logic [2*gbx_pkg::EVENTS-1:0] event_count0,
  input  logic [2*gbx_pkg::EVENTS-1:0] event_count1
);

  localparam int EVENTS = gbx_pkg::EVENTS;
  localparam int COUNTER_BITS = gbx_pkg::COUNTER_BITS;

  logic                                      request_q;
  logic                                      channel_q;
  logic                                      sticky_q;
  logic                                      write_q;
  logic [3:0]                                index_q;
  logic [EVENTS-1:0]                         mask_q;
  logic                                      request_sync;
  logic                                      acknowledge_q;
  logic                                      acknowledge_sync;
  logic                                      fire;
  logic [3:0]                                settle_q;       // datapath_ready over the last four aclk edges
  logic                                      ready_d2;       // datapath_ready on clk_d2
  logic                                      reset_seen_q;   // aclk copy seen asserted since d2_rst rose
  logic                                      armed_q;
  logic [15:0]                               result_q;
  logic [4*EVENTS-1:0]                       event_count;
  logic [2*EVENTS*COUNTER_BITS-1:0]          count;          // counter EVENTS*p + i
  logic [2*EVENTS-1:0]                       flag;           // flag EVENTS*p + i
  logic [2*EVENTS-1:0]                       flag_aclk;

  // ACLK SIDE
  // The operation is held from start until the acknowledge has fallen again.
  // The request is dropped while the datapath is in reset, and the result of a
  // handshake that an axi_rst_n cut short is simply not used. An acknowledge
  // raised after rst_phy_n falls passes one flop more than the aclk copy of
  // the reset on its way to done, so its access ends with SLVERR. No
  // operation starts in the first four aclk cycles after the copy is
  // released, so that clk_d2 sees the release before the next request.
  assign ready = ~request_q & ~acknowledge_sync & settle_q[3];

  always_ff @(posedge aclk) begin
    settle_q <= datapath_ready ? {settle_q[2:0], 1'b1} : 4'b0000;
  end

  always_ff @(posedge aclk) begin
    if (!datapath_ready) begin
      request_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= request_q & acknowledge_sync;
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (start) begin
      channel_q <= channel;
      sticky_q <= sticky;
      write_q <= write;
      index_q <= index;
      mask_q <= mask;
    end
    if (request_q && acknowledge_sync) begin
      data <= result_q;
    end
  end

  // CROSSINGS
  gbx_sync u_request_sync (
    .clk     (clk_d2),
    .clear_n (1'b1),
    .d       (request_q),
    .q       (request_sync)
  );

  gbx_sync u_ready_sync (
    .clk     (clk_d2),
    .clear_n (1'b1),
    .d       (datapath_ready),
    .q       (ready_d2)
  );

  gbx_sync u_acknowledge_sync (
    .clk     (aclk),
    .clear_n (1'b1),
    .d       (acknowledge_q),
    .q       (acknowledge_sync)
  );

  // Each flag is a level that only the interrupt reads, so it crosses alone.
  for (genvar flag_index = 0; flag_index < 2 * EVENTS; flag_index++) begin : g_flag
    gbx_sync u_flag_sync (
      .clk     (aclk),
      .clear_n (1'b1),
      .d       (flag[flag_index]),
      .q       (flag_aclk[flag_index])
    );
  end

  assign sticky0_aclk = flag_aclk[0 +: EVENTS];
  assign sticky1_aclk = flag_aclk[EVENTS +: EVENTS];

  // CLK_D2 SIDE
  // Nothing fires in reset. The aclk copy of the reset falls a few aclk
  // cycles after d2_rst rises, and until then a result acknowledged before
  // the reset may still be taken, so it must not change.
  //
  // With aclk stopped through the reset, the aclk side learns of it only at
  // the second aclk edge after aclk starts. A request raised before then was
  // made before the reset, and the aclk side answers it from the old result
  // or with SLVERR, so it must not fire. clk_d2 therefore serves requests
  // again only after it has seen the aclk copy asserted and then released,
  // and the request low with the copy released. Until the copy falls the aclk
  // side drops every request, and after the release it waits four aclk
  // cycles before a new one, so that low request is always seen.
  assign fire = request_sync & armed_q & ~acknowledge_q & ~d2_rst;

  always_ff @(posedge clk_d2) begin
    if (d2_rst) begin
      reset_seen_q <= ~ready_d2;
    end else if (!ready_d2) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (d2_rst || !ready_d2) begin
      armed_q <= 1'b0;
    end else if (reset_seen_q && !request_sync) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (d2_rst) begin
      acknowledge_q <= 1'b0;
    end else if (fire) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (fire) begin
      if (sticky_q) begin
        result_q <= 16'(flag[EVENTS*int'(channel_q) +: EVENTS]);
      end else begin
        result_q <= count[COUNTER_BITS*(EVENTS*int'(channel_q) + int'(index_q)) +: COUNTER_BITS];
      end
    end
  end

  // COUNTERS AND STICKY FLAGS
  // The events are registered first, because they come from both pseudo-
  // channels along the strip on 1 ns crossings. The increment then has a
  // whole clk_d2 cycle.
  always_ff @(posedge clk_d2) begin
    if (d2_rst) begin
      event_count <= '0;
    end else begin
      event_count <= {event_count1, event_count0};
    end
  end

  // A clear and an increment at one edge leave 0, a set and a clear leave the flag set.

  for (genvar pc = 0; pc < 2; pc++) begin : g_channel
    for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_event
      logic [COUNTER_BITS-1:0] count_q;
      logic                    flag_q;
      logic [1:0]              increment;
      logic [COUNTER_BITS:0]   sum;
      logic                    clear;
      logic                    flag_clear;

      assign increment = event_count[2*(EVENTS*pc + event_index) +: 2];
      assign sum = {1'b0, count_q} + (COUNTER_BITS + 1)'(increment);
      assign clear = fire && !sticky_q && write_q && (channel_q == pc) && (index_q == event_index);
      assign flag_clear = fire && sticky_q && write_q && (channel_q == pc) && mask_q[event_index];

      always_ff @(posedge clk_d2) begin
        if (d2_rst || clear) begin
          count_q <= '0;
        end else if (increment != 2'd0) begin
          count_q <= sum[COUNTER_BITS] ? '1 : sum[COUNTER_BITS-1:0];
        end
      end

      always_ff @(posedge clk_d2) begin
        if (d2_rst) begin
          flag_q <= 1'b0;
        end else if (increment != 2'd0) begin
          flag_q <= 1'b1;
        end else if (flag_clear) begin
          flag_q <= 1'b0;
        end
      end

      assign count[COUNTER_BITS*(EVENTS*pc + event_index) +: COUNTER_BITS] = count_q;
      assign flag[EVENTS*pc + event_index] = flag_q;
    end
  end

endmodule
