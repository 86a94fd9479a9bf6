`timescale 1ns/1ps
// Restart phase of the clock dividers of shannon_gbx over many rst_phy_n pulses from random states.
module divider_phase_tb;

  localparam int      MIN_RESET      = 16;    // clk_phy cycles, the specification's minimum
  localparam int      STOP_LIMIT     = 8;     // clk_phy cycles from assertion to a stopped divider
  localparam int      MIN_RESTARTS   = 200;
  localparam int      POWER_UP_EVERY = 16;
  localparam int      CLOCK_STATES   = 16;    // the two dividers and the run synchronizer
  localparam int      SHORT_EVERY    = 10;
  localparam int      OFFSETS        = 32;
  localparam int      BINS           = 9;     // four phases times two clk_phy halves, then not running
  localparam realtime EPSILON        = 0.0005;
  localparam int      REPORTS        = 5;

  int resets = 500;
  int seed = 1;

  // CLOCKS
  // clk_phy stops only while low, and only in the power-up episodes.
  logic clk_running = 1'b0;
  logic clk_phy = 1'b0;
  logic aclk = 1'b0;

  always #0.5 begin
    if (clk_running) begin
      clk_phy = ~clk_phy;
    end
  end

  initial begin
    #0.3;
    forever #1.0 aclk = ~aclk;
  end

  // DUT
  logic rst_phy_n;
  logic dfi_rst_n;
  logic axi_rst_n;
  logic dfi_clk;
  logic dfi_init_complete;

  shannon_gbx dut (
    .clk_phy            (clk_phy),
    .rst_phy_n          (rst_phy_n),
    .phy0_wr_dq         (),
    .phy0_wr_ecc        (),
    .phy0_wr_par        (),
    .phy0_wr_valid      (),
    .phy0_rd_dq         (128'd0),
    .phy0_rd_ecc        (16'd0),
    .phy0_rd_par        (8'd0),
    .phy0_rd_sev        (8'd0),
    .phy0_rd_valid      (1'b0),
    .phy0_derr          (1'b0),
    .phy1_wr_dq         (),
    .phy1_wr_ecc        (),
    .phy1_wr_par        (),
    .phy1_wr_valid      (),
    .phy1_rd_dq         (128'd0),
    .phy1_rd_ecc        (16'd0),
    .phy1_rd_par        (8'd0),
    .phy1_rd_sev        (8'd0),
    .phy1_rd_valid      (1'b0),
    .phy1_derr          (1'b0),
    .dfi_clk            (dfi_clk),
    .dfi_rst_n          (dfi_rst_n),
    .dfi_init_complete  (dfi_init_complete),
    .dfi0_wrdata        (512'd0),
    .dfi0_wrdata_en     (4'd0),
    .dfi0_wrdata_replay (2'd0),
    .dfi0_rddata_en     (4'd0),
    .dfi0_rddata        (),
    .dfi0_rddata_valid  (),
    .dfi0_rddata_poison (),
    .dfi0_rpl_valid     (),
    .dfi0_rpl_index     (),
    .dfi0_rpl_ready     (1'b0),
    .dfi1_wrdata        (512'd0),
    .dfi1_wrdata_en     (4'd0),
    .dfi1_wrdata_replay (2'd0),
    .dfi1_rddata_en     (4'd0),
    .dfi1_rddata        (),
    .dfi1_rddata_valid  (),
    .dfi1_rddata_poison (),
    .dfi1_rpl_valid     (),
    .dfi1_rpl_index     (),
    .dfi1_rpl_ready     (1'b0),
    .aclk               (aclk),
    .axi_rst_n          (axi_rst_n),
    .axi_awaddr         (12'd0),
    .axi_awvalid        (1'b0),
    .axi_awready        (),
    .axi_wdata          (32'd0),
    .axi_wstrb          (4'd0),
    .axi_wvalid         (1'b0),
    .axi_wready         (),
    .axi_bresp          (),
    .axi_bvalid         (),
    .axi_bready         (1'b0),
    .axi_araddr         (12'd0),
    .axi_arvalid        (1'b0),
    .axi_arready        (),
    .axi_rdata          (),
    .axi_rresp          (),
    .axi_rvalid         (),
    .axi_rready         (1'b0),
    .axi_irq            (),
    .scan_clk           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           ()
  );

  // OBSERVED CLOCKS
  // clk_d4 is observed at the dfi_clk port. clk_d2 and the phase flop have
  // no port, so they are read by hierarchical name.
  wire       clk_d2     = dut.u_clock_gen.clk_d2_root;
  wire [1:0] phase_flop = dut.u_reset_ctrl.phase_q;

  // EPISODE STATE
  longint  edge_count = 0;
  realtime edge_time = -1.0;
  bit      depositing = 1'b0;
  bit      in_reset = 1'b1;
  bit      awaiting_first = 1'b0;
  bit      restarted = 1'b0;
  longint  release_edge;
  realtime release_time;
  longint  stop_reference = 0;
  longint  reference_edge;
  longint  first_rise [2];
  longint  last_d4_rise = 0;

  // RESULTS
  int      errors = 0;
  string   first_error = "";
  int      assertions = 0;
  int      power_ups = 0;
  int      restarts = 0;
  int      interrupted = 0;
  int      aligned_starts = 0;
  int      exact_minimum = 0;
  realtime shortest_reset = 1.0e9;
  realtime longest_reset = 0.0;
  int      offset_count [OFFSETS];
  int      bin_count [BINS];
  int      longest_stop = 0;
  longint  pattern_checks = 0;
  longint  aligned_edges = 0;
  longint  divided_edges = 0;
  realtime last_edge [2];
  logic    last_level [2];
  realtime shortest_high [2][2];          // clock, then after a power-up state
  realtime shortest_low [2][2];
  int      pulse_count [2][2];
  bit      after_power_up = 1'b0;
  int      power_up_state;
  int      short_states [CLOCK_STATES];
  string   clock_name [2];
  realtime normal_half [2];

  initial begin
    clock_name[0] = "dfi_clk";
    clock_name[1] = "clk_d2";
    normal_half[0] = 2.0;
    normal_half[1] = 1.0;
    for (int which = 0; which < 2; which++) begin
      last_edge[which] = -1.0;
      last_level[which] = 1'bx;
      for (int category = 0; category < 2; category++) begin
        shortest_high[which][category] = 1.0e9;
        shortest_low[which][category] = 1.0e9;
        pulse_count[which][category] = 0;
      end
      first_rise[which] = -1;
    end
    for (int i = 0; i < CLOCK_STATES; i++) begin
      short_states[i] = 0;
    end
    for (int i = 0; i < OFFSETS; i++) begin
      offset_count[i] = 0;
    end
    for (int i = 0; i < BINS; i++) begin
      bin_count[i] = 0;
    end
  end

  task automatic error(string message);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (errors <= REPORTS) begin
      $display("DIVIDER_PHASE ERROR %s", message);
    end
  endtask

  function automatic int random_range(int low, int high);
    return low + ({$random(seed)} % (high - low + 1));
  endfunction

  function automatic realtime random_fraction();
    return random_range(20, 980) / 1000.0;
  endfunction

  // CLK_PHY EDGES
  always @(posedge clk_phy) begin
    edge_count++;
    edge_time = $realtime;
  end

  // Restart pattern, after the edge has settled: with k edges since the
  // common first rise, clk_d2 is high for even k, clk_d4 for k mod 4 below
  // 2, and the phase flop reads k mod 4.
  always @(posedge clk_phy) begin
    longint k;
    #0.25;
    if (restarted && !in_reset) begin
      k = edge_count - reference_edge;
      pattern_checks++;
      if (clk_d2 !== (k % 2 == 0) || dfi_clk !== (k % 4 < 2) || phase_flop !== k % 4) begin
        error($sformatf("at %0.3f ns, %0d clk_phy edges after the restart, clk_d2 %b, dfi_clk %b, phase flop %0d; expected %b, %b, %0d",
                        $realtime, k, clk_d2, dfi_clk, phase_flop, k % 2 == 0, k % 4 < 2, k % 4));
      end
    end
  end

  // DIVIDED CLOCK EDGES
  task automatic clock_change(int which, logic level);
    if (depositing) begin
      last_edge[which] = -1.0;
      last_level[which] = level;
    end else if ($isunknown(level)) begin
      error($sformatf("%s unknown at %0.3f ns", clock_name[which], $realtime));
      last_edge[which] = -1.0;
      last_level[which] = level;
    end else if (level !== last_level[which]) begin
      clock_edge(which, level);
    end
  endtask

  task automatic clock_edge(int which, logic level);
    realtime width;
    int      stop_edges;
    int      category;
    string   kind;
    divided_edges++;
    if ($realtime != edge_time) begin
      error($sformatf("%s edge at %0.3f ns is not on a clk_phy rising edge", clock_name[which], $realtime));
    end else begin
      aligned_edges++;
    end

    // Pulse that this edge ends
    if (last_edge[which] >= 0.0) begin
      width = $realtime - last_edge[which];
      category = after_power_up;
      kind = "high";
      pulse_count[which][category]++;
      if (level && width < shortest_low[which][category]) begin
        shortest_low[which][category] = width;
      end
      if (!level && width < shortest_high[which][category]) begin
        shortest_high[which][category] = width;
      end
      if (level) begin
        kind = "low";
      end
      if (width < normal_half[which] - EPSILON && after_power_up) begin
        short_states[power_up_state]++;
        error($sformatf("%s %s pulse of %0.3f ns ending at %0.3f ns, after power-up state %b", clock_name[which],
                        kind, width, $realtime, power_up_state[3:0]));
      end else if (width < normal_half[which] - EPSILON) begin
        error($sformatf("%s %s pulse of %0.3f ns ending at %0.3f ns", clock_name[which], kind, width, $realtime));
      end
    end
    last_edge[which] = $realtime;
    last_level[which] = level;

    // Stop after an assertion
    if (in_reset) begin
      stop_edges = edge_count - stop_reference;
      if (stop_edges > longest_stop) begin
        longest_stop = stop_edges;
      end
      if (stop_edges > STOP_LIMIT) begin
        error($sformatf("%s edge at %0.3f ns, %0d clk_phy edges into rst_phy_n", clock_name[which], $realtime, stop_edges));
      end
    end

    if (level && which == 0) begin
      last_d4_rise = edge_count;
    end

    // First rising edges after a release
    if (level && awaiting_first && first_rise[which] < 0) begin
      first_rise[which] = edge_count;
      if (first_rise[0] >= 0 && first_rise[1] >= 0) begin
        awaiting_first = 1'b0;
        restarts++;
        if (first_rise[0] != first_rise[1]) begin
          error($sformatf("after release %0d the first rising edges of clk_d2 and clk_d4 are on clk_phy edges %0d and %0d after the release",
                          assertions, first_rise[1] - release_edge, first_rise[0] - release_edge));
        end else begin
          aligned_starts++;
          restarted = 1'b1;
          reference_edge = first_rise[0];
          offset_count[first_rise[0] - release_edge < OFFSETS ? first_rise[0] - release_edge : OFFSETS - 1]++;
        end
      end
    end
  endtask

  always @(dfi_clk) begin
    clock_change(0, dfi_clk);
  end

  always @(clk_d2) begin
    clock_change(1, clk_d2);
  end

  // RESET EVENTS
  realtime assert_time;

  task automatic assert_reset();
    int phase;
    if (awaiting_first) begin
      if (first_rise[0] >= 0 || first_rise[1] >= 0) begin
        error($sformatf("only %s rose before the assertion at %0.3f ns", first_rise[0] >= 0 ? "clk_d4" : "clk_d2",
                        $realtime));
      end else begin
        interrupted++;
      end
    end
    if (restarted) begin
      phase = (edge_count - last_d4_rise) % 4;
      bin_count[2 * phase + (clk_phy ? 0 : 1)]++;
    end else begin
      bin_count[BINS - 1]++;
    end
    rst_phy_n = 1'b0;
    assert_time = $realtime;
    assertions++;
    in_reset = 1'b1;
    awaiting_first = 1'b0;
    restarted = 1'b0;
    stop_reference = edge_count;
  endtask

  task automatic release_reset(realtime running_since);
    realtime length;
    length = $realtime - running_since;
    if (length < shortest_reset) begin
      shortest_reset = length;
    end
    if (length > longest_reset) begin
      longest_reset = length;
    end
    if (clk_d2 !== 1'b0 || dfi_clk !== 1'b0) begin
      error($sformatf("divided clocks not stopped low at the release at %0.3f ns: clk_d2 %b, dfi_clk %b",
                      $realtime, clk_d2, dfi_clk));
    end
    rst_phy_n = 1'b1;
    in_reset = 1'b0;
    after_power_up = 1'b0;
    release_edge = edge_count;
    release_time = $realtime;
    first_rise[0] = -1;
    first_rise[1] = -1;
    awaiting_first = 1'b1;
  endtask

  // Power-up values into every flop of the dividers, the phase flop and the
  // release sequence that rst_phy_n does not clear asynchronously. The
  // dividers and the run synchronizer take their 16 states in turn, the
  // others at random. The levels this makes are not edges, so no pulse is
  // measured across them.
  task automatic deposit_power_up_state();
    depositing = 1'b1;
    after_power_up = 1'b1;
    power_up_state = power_ups % CLOCK_STATES;
    {dut.u_clock_gen.div4_q, dut.u_clock_gen.div2_q} = power_up_state[3:2];
    {dut.u_reset_ctrl.u_run_sync.meta_q, dut.u_reset_ctrl.u_run_sync.q} = power_up_state[1:0];
    dut.u_reset_ctrl.phase_q = $random(seed);
    dut.u_reset_ctrl.half_q = $random(seed);
    dut.u_reset_ctrl.d2_phase_q = $random(seed);
    dut.u_reset_ctrl.d4_edges_q = $random(seed);
    dut.u_reset_ctrl.release_d4_q = $random(seed);
    dut.u_reset_ctrl.release_d2_q = $random(seed);
    dut.u_reset_ctrl.release_phy_q = $random(seed);
    #0.001;
    depositing = 1'b0;
    power_ups++;
  endtask

  // Holds the reset for the given number of clk_phy cycles, counted from an
  // edge, and releases it the given fraction after the last edge
  task automatic hold_and_release(int length, realtime fraction, realtime running_since);
    repeat (length) @(posedge clk_phy);
    #(fraction);
    release_reset(running_since);
  endtask

  task automatic wait_restart(int limit);
    int waited;
    waited = 0;
    while (!restarted && waited < limit) begin
      @(posedge clk_phy);
      waited++;
    end
  endtask

  // SEQUENCE
  initial begin
    int      length;
    int      phase;
    int      half;
    int      gap;
    realtime fraction;
    realtime release_fraction;
    realtime running_since;

    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 500;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Power-up: resets fall from unknown, state deposited with clk_phy stopped
    #0.1;
    dfi_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    assert_reset();
    #0.1;
    deposit_power_up_state();
    #(random_range(1, 9) + 0.1);
    clk_running = 1'b1;
    @(posedge clk_phy);
    running_since = $realtime;
    stop_reference = edge_count - 1;
    fraction = random_fraction();
    #(fraction);
    axi_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    hold_and_release(MIN_RESET + random_range(1, 40), random_fraction(), running_since);

    for (int reset = 1; reset < resets; reset++) begin
      if (reset % SHORT_EVERY == SHORT_EVERY / 2) begin
        // Assertion during the restart, before or just after the first edges
        gap = random_range(0, 14);
        repeat (gap) @(posedge clk_phy);
        #(random_fraction());
      end else begin
        wait_restart(200);
        repeat (random_range(20, 150)) @(posedge clk_phy);

        // Phase and clk_phy half in turn, the moment within the half at random
        phase = (reset / 2) % 4;
        half = reset % 2;
        if (restarted) begin
          @(posedge dfi_clk);
        end else begin
          error($sformatf("dividers not restarted 200 clk_phy edges after the release at %0.3f ns", release_time));
        end
        repeat (phase) @(posedge clk_phy);
        #(0.5 * half + 0.02 + random_range(0, 460) / 1000.0);
      end
      assert_reset();

      if (reset % POWER_UP_EVERY == 0) begin
        // Power-up state, deposited with clk_phy stopped low
        repeat (random_range(2, 12)) @(posedge clk_phy);
        @(negedge clk_phy);
        clk_running = 1'b0;
        #(random_range(1, 9) + 0.1);
        deposit_power_up_state();
        #(random_range(1, 9) + 0.1);
        clk_running = 1'b1;
        @(posedge clk_phy);
        running_since = $realtime;
        stop_reference = edge_count - 1;
        hold_and_release(MIN_RESET + random_range(1, 40), random_fraction(), running_since);
      end else begin
        // Whole clk_phy cycles from the assertion, exactly the minimum in a quarter of the resets
        fraction = $realtime - edge_time;
        if (random_range(0, 3) == 0) begin
          length = MIN_RESET;
          release_fraction = fraction;
          exact_minimum++;
        end else begin
          length = MIN_RESET + random_range(1, 64);
          release_fraction = random_fraction();
        end
        hold_and_release(length, release_fraction, assert_time);
      end
    end

    wait_restart(200);
    repeat (40) @(posedge clk_phy);
    report();
  end

  // REPORT
  task automatic report();
    string offsets;
    string phases;
    string short_list;
    int    distinct_offsets;
    int    empty_bins;

    offsets = "";
    distinct_offsets = 0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (offset_count[i] > 0 && i < OFFSETS - 1) begin
        offsets = {offsets, $sformatf(" %0d (%0d)", i, offset_count[i])};
        distinct_offsets++;
      end
      if (offset_count[i] > 0 && i == OFFSETS - 1) begin
        offsets = {offsets, $sformatf(" %0d or more (%0d)", i, offset_count[i])};
        distinct_offsets++;
      end
    end
    short_list = "";
    for (int i = 0; i < CLOCK_STATES; i++) begin
      if (short_states[i] > 0) begin
        short_list = {short_list, $sformatf(" %b (%0d)", i[3:0], short_states[i])};
      end
    end
    if (short_list == "") begin
      short_list = " none";
    end
    phases = "";
    empty_bins = 0;
    for (int i = 0; i < BINS - 1; i++) begin
      phases = {phases, $sformatf(" %0d%s %0d", i / 2, i % 2 ? "L" : "H", bin_count[i])};
      if (bin_count[i] == 0) begin
        empty_bins++;
      end
    end
    if (restarts < MIN_RESTARTS) begin
      error($sformatf("only %0d restarts observed, %0d required", restarts, MIN_RESTARTS));
    end
    if (empty_bins > 0) begin
      error($sformatf("%0d of 8 assertion phases never hit", empty_bins));
    end
    if (distinct_offsets != 1) begin
      error($sformatf("first edges at %0d different offsets after the release:%s", distinct_offsets, offsets));
    end

    $display("DIVIDER_PHASE %-58s %0d", "rst_phy_n assertions", assertions);
    $display("DIVIDER_PHASE %-58s %0d", "  from a power-up state with clk_phy stopped", power_ups);
    $display("DIVIDER_PHASE %-58s %0d", "  reasserted before the dividers restarted", interrupted);
    $display("DIVIDER_PHASE %-58s %0.3f to %0.3f", "reset length with clk_phy running (ns)", shortest_reset, longest_reset);
    $display("DIVIDER_PHASE %-58s %0d", "  exactly 16 clk_phy cycles", exact_minimum);
    $display("DIVIDER_PHASE %-58s%s, not running %0d", "assertions by dfi_clk phase and clk_phy half", phases,
             bin_count[BINS - 1]);
    $display("DIVIDER_PHASE %-58s %0d", "restarts", restarts);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "  clk_d2 and clk_d4 first rise on one clk_phy edge", aligned_starts, restarts);
    $display("DIVIDER_PHASE %-58s%s", "  first rise, clk_phy edges after the release (count)", offsets);
    $display("DIVIDER_PHASE %-58s %0d", "clk_phy edges checked against the restart pattern", pattern_checks);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "divided clock edges on a clk_phy rising edge", aligned_edges,
             divided_edges);
    $display("DIVIDER_PHASE %-58s %0d (limit %0d)", "most clk_phy edges from assertion to the last divided edge",
             longest_stop, STOP_LIMIT);
    for (int which = 0; which < 2; which++) begin
      $display("DIVIDER_PHASE %-58s %0.3f / %0.3f over %0d pulses",
               $sformatf("%s shortest high / low pulse (ns)", clock_name[which]),
               shortest_high[which][0], shortest_low[which][0], pulse_count[which][0]);
      $display("DIVIDER_PHASE %-58s %0.3f / %0.3f over %0d pulses",
               $sformatf("  in a reset that began from a power-up state"),
               shortest_high[which][1], shortest_low[which][1], pulse_count[which][1]);
    end
    $display("DIVIDER_PHASE %-58s%s", "power-up states (div4 div2 run_meta run_q) with a short pulse", short_list);
    $display("FIGURE divider_phase_resets %0d", assertions);
    $display("FIGURE divider_phase_restarts %0d", restarts);
    $display("FIGURE divider_phase_aligned_first_edges %0d", aligned_starts);
    $display("FIGURE divider_phase_first_edge_offsets%s", offsets);
    $display("FIGURE divider_phase_dfi_clk_shortest_high_ns %0.3f", shortest_high[0][0]);
    $display("FIGURE divider_phase_dfi_clk_shortest_low_ns %0.3f", shortest_low[0][0]);
    $display("FIGURE divider_phase_power_up_dfi_clk_shortest_high_ns %0.3f", shortest_high[0][1]);
    $display("FIGURE divider_phase_power_up_dfi_clk_shortest_low_ns %0.3f", shortest_low[0][1]);
    $display("FIGURE divider_phase_stop_edges %0d", longest_stop);

    if (errors == 0) begin
      $display("DIVIDER_PHASE PASS %0d resets, %0d restarts with clk_d2 and clk_d4 rising together on clk_phy edge%s after the release, dfi_clk pulses at least %0.3f ns high and %0.3f ns low",
               assertions, restarts, offsets, shortest_high[0][0] < shortest_high[0][1] ? shortest_high[0][0] : shortest_high[0][1],
               shortest_low[0][0] < shortest_low[0][1] ? shortest_low[0][0] : shortest_low[0][1]);
      $finish;
    end
    $display("DIVIDER_PHASE FAIL %0d errors, first: %s", errors, first_error);
    $fatal(1, "divider phase check failed");
  endtask

endmodule
