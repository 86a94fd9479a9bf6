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
  localparam int      SHIFT_EVERY    = 16;
  localparam int      SHIFT_WINDOW   = 12;    // clk_phy edges watched after test_mode falls
  localparam int      KINDS          = 4;     // stop, then release after a reset, a power-up state, shift
  localparam int      ROWS           = 11;    // the bins, then power-up and shift episodes
  localparam int      WAVE_BEFORE    = 3;
  localparam int      WAVE_AFTER     = 14;
  localparam int      WAVE_RELEASE   = 3;

  int      resets = 500;
  int      seed = 1;
  bit      unknown_power_up = 1'b0;     // first power-up with every flop unknown
  realtime settle = 0.25;               // from a clk_phy edge to the pattern sample
  realtime edge_window = 0.0;           // latest divided edge after its clk_phy edge
  realtime width_tolerance = EPSILON;
  string   corner = "none";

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
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;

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
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           ()
  );

  // OBSERVED CLOCKS
  // dfi_clk is observed at its port. clk_d2, clk_d4 and the phase flop have
  // no port, so they are read by hierarchical name, at the roots after the
  // clock muxes. The netlist keeps the RTL names of the root nets and of
  // the flops, and its phase flop is the phy_phase output of the reset
  // controller.
`ifdef NETLIST
  wire       clk_d2     = dut.clk_d2_root;
  wire       clk_d4     = dut.clk_d4_root;
  wire [1:0] phase_flop = {dut.\phy_phase[1] , dut.\phy_phase[0] };
`else
  wire       clk_d2     = dut.u_clock_gen.clk_d2_root;
  wire       clk_d4     = dut.u_clock_gen.clk_d4_root;
  wire [1:0] phase_flop = dut.u_reset_ctrl.phase_q;
`endif

  // EPISODE STATE
  longint  edge_count = 0;
  realtime edge_time = -1.0;
  realtime fall_time = -1.0;
  bit      monitor_off = 1'b0;
  bit      in_reset = 1'b1;
  bit      awaiting_first = 1'b0;
  bit      restarted = 1'b0;
  longint  release_edge;
  realtime release_time;
  longint  stop_reference = 0;
  longint  reference_edge;
  longint  first_rise [3];
  longint  last_d4_rise = 0;
  int      kind = 2;                      // of the current episode, as in the pulse table
  int      row = BINS - 1;                // of the current episode, as in the restart table

  // RESULTS
  int      errors = 0;
  string   first_error = "";
  int      assertions = 0;
  int      power_ups = 0;
  int      unknown_starts = 0;
  int      shifts = 0;
  int      shift_in_step = 0;
  int      shift_running = 0;
  int      restarts = 0;
  int      interrupted = 0;
  int      aligned_starts = 0;
  int      exact_minimum = 0;
  realtime shortest_reset = 1.0e9;
  realtime longest_reset = 0.0;
  int      offset_count [OFFSETS];
  int      row_offsets [ROWS][2][OFFSETS];  // row, clk_d2 or clk_d4, first rise edge
  int      row_restarts [ROWS];
  int      bin_count [BINS];
  int      longest_stop = 0;
  longint  pattern_checks = 0;
  longint  aligned_edges = 0;
  longint  divided_edges = 0;
  realtime last_edge [3];
  logic    last_level [3];
  realtime shortest_high [3][KINDS];
  realtime shortest_low [3][KINDS];
  int      pulse_count [3][KINDS];
  int      power_up_state;
  bit      state_deposited = 1'b0;
  int      short_states [CLOCK_STATES];
  string   clock_name [3];
  string   kind_name [KINDS];
  realtime normal_half [3];

  // Delays from the clk_phy port: roots, the dfi_clk port and, in the
  // netlist, one flop clock pin in each domain
`ifdef NETLIST
  localparam int SIGNALS = 6;
  wire phy_leaf = dut.\u_reset_ctrl.phy_phase[0]_reg .CLK;
  wire d2_leaf  = dut.\u_reset_ctrl.d2_phase_reg .CLK;
  wire d4_leaf  = dut.\u_reset_ctrl.d4_accept_reg .CLK;
`else
  localparam int SIGNALS = 3;
`endif
  string   signal_name [6];
  realtime delay_min [6][2];              // signal, then rise or fall
  realtime delay_max [6][2];
  longint  delay_count [6];

  initial begin
    clock_name[0] = "dfi_clk";
    clock_name[1] = "clk_d2";
    clock_name[2] = "clk_d4";
    kind_name[0] = "stop";
    kind_name[1] = "reset";
    kind_name[2] = "power_up";
    kind_name[3] = "shift";
    normal_half[0] = 2.0;
    normal_half[1] = 1.0;
    normal_half[2] = 2.0;
    signal_name[0] = "dfi_clk_port";
    signal_name[1] = "clk_d2_root";
    signal_name[2] = "clk_d4_root";
    signal_name[3] = "clk_phy_flop";
    signal_name[4] = "clk_d2_flop";
    signal_name[5] = "clk_d4_flop";
    for (int which = 0; which < 3; which++) begin
      last_edge[which] = -1.0;
      last_level[which] = 1'bx;
      for (int category = 0; category < KINDS; category++) begin
        shortest_high[which][category] = 1.0e9;
        shortest_low[which][category] = 1.0e9;
        pulse_count[which][category] = 0;
      end
      first_rise[which] = -1;
    end
    for (int signal = 0; signal < 6; signal++) begin
      delay_min[signal][0] = 1.0e9;
      delay_min[signal][1] = 1.0e9;
      delay_max[signal][0] = -1.0e9;
      delay_max[signal][1] = -1.0e9;
      delay_count[signal] = 0;
    end
    for (int i = 0; i < CLOCK_STATES; i++) begin
      short_states[i] = 0;
    end
    for (int i = 0; i < OFFSETS; i++) begin
      offset_count[i] = 0;
    end
    for (int i = 0; i < ROWS; i++) begin
      row_restarts[i] = 0;
      for (int i2 = 0; i2 < OFFSETS; i2++) begin
        row_offsets[i][0][i2] = 0;
        row_offsets[i][1][i2] = 0;
      end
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

  always @(negedge clk_phy) begin
    fall_time = $realtime;
  end

  // DELAYS
  task automatic record_delay(int signal, logic level, realtime reference);
    realtime delay;
    if (monitor_off || $isunknown(level) || reference < 0.0) begin
      return;
    end
    delay = $realtime - reference;
    delay_count[signal]++;
    if (delay < delay_min[signal][level ? 0 : 1]) begin
      delay_min[signal][level ? 0 : 1] = delay;
    end
    if (delay > delay_max[signal][level ? 0 : 1]) begin
      delay_max[signal][level ? 0 : 1] = delay;
    end
  endtask

  always @(dfi_clk) record_delay(0, dfi_clk, edge_time);
  always @(clk_d2) record_delay(1, clk_d2, edge_time);
  always @(clk_d4) record_delay(2, clk_d4, edge_time);
`ifdef NETLIST
  always @(phy_leaf) record_delay(3, phy_leaf, phy_leaf ? edge_time : fall_time);
  always @(d2_leaf) record_delay(4, d2_leaf, edge_time);
  always @(d4_leaf) record_delay(5, d4_leaf, edge_time);
`endif

  // WAVEFORM
  // Samples at each clk_phy edge around one release of an ordinary reset.
  // The last few are kept so that the excerpt can begin before the release.
  string   wave_ring [WAVE_BEFORE + 1];
  int      wave_state = 0;                // 0 waiting, 1 printing, 2 done
  longint  wave_edge;

  always @(posedge clk_phy) begin
    string sample;
    #(settle);
    sample = $sformatf("%0.3f rst_phy_n %b clk_d2 %b clk_d4 %b dfi_clk %b phase %0d", $realtime, rst_phy_n,
                       clk_d2, clk_d4, dfi_clk, phase_flop);
    wave_ring[edge_count % (WAVE_BEFORE + 1)] = sample;
    if (wave_state == 1 && edge_count - wave_edge <= WAVE_AFTER) begin
      $display("DIVIDER_PHASE WAVE %0d %s", edge_count - wave_edge, sample);
    end else if (wave_state == 1) begin
      wave_state = 2;
    end
  end

  task automatic start_wave();
    wave_state = 1;
    wave_edge = edge_count;
    $display("DIVIDER_PHASE WAVE release at %0.3f ns, %0.3f ns after clk_phy edge 0", $realtime,
             $realtime - edge_time);
    for (longint sampled = edge_count - WAVE_BEFORE; sampled <= edge_count; sampled++) begin
      $display("DIVIDER_PHASE WAVE %0d %s", sampled - edge_count, wave_ring[sampled % (WAVE_BEFORE + 1)]);
    end
  endtask

  // Restart pattern, after the edge has settled: with k edges since the
  // common first rise, clk_d2 is high for even k, clk_d4 for k mod 4 below
  // 2, and the phase flop reads k mod 4.
  always @(posedge clk_phy) begin
    longint k;
    #(settle);
    if (restarted && !in_reset) begin
      k = edge_count - reference_edge;
      pattern_checks++;
      if (clk_d2 !== (k % 2 == 0) || clk_d4 !== (k % 4 < 2) || dfi_clk !== (k % 4 < 2) || phase_flop !== k % 4) begin
        error($sformatf("at %0.3f ns, %0d clk_phy edges after the restart, clk_d2 %b, clk_d4 %b, dfi_clk %b, phase flop %0d; expected %b, %b, %b, %0d",
                        $realtime, k, clk_d2, clk_d4, dfi_clk, phase_flop, k % 2 == 0, k % 4 < 2, k % 4 < 2, k % 4));
      end
    end
  end

  // DIVIDED CLOCK EDGES
  task automatic clock_change(int which, logic level);
    if (monitor_off) begin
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
    string   pulse;
    divided_edges++;
    if ($realtime < edge_time - EPSILON || $realtime > edge_time + edge_window + EPSILON) begin
      error($sformatf("%s edge at %0.3f ns is not on a clk_phy rising edge (%0.3f ns after the one at %0.3f ns)",
                      clock_name[which], $realtime, $realtime - edge_time, edge_time));
    end else begin
      aligned_edges++;
    end

    // Pulse that this edge ends
    if (last_edge[which] >= 0.0) begin
      width = $realtime - last_edge[which];
      category = in_reset ? 0 : kind;
      pulse = level ? "low" : "high";
      pulse_count[which][category]++;
      if (level && width < shortest_low[which][category]) begin
        shortest_low[which][category] = width;
      end
      if (!level && width < shortest_high[which][category]) begin
        shortest_high[which][category] = width;
      end
      if (width < normal_half[which] - width_tolerance && kind == 2 && state_deposited) begin
        short_states[power_up_state]++;
        error($sformatf("%s %s pulse of %0.3f ns ending at %0.3f ns, after power-up state %b", clock_name[which],
                        pulse, width, $realtime, power_up_state[3:0]));
      end else if (width < normal_half[which] - width_tolerance) begin
        error($sformatf("%s %s pulse of %0.3f ns ending at %0.3f ns (%s)", clock_name[which], pulse, width, $realtime,
                        kind_name[category]));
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

    if (level && which == 2) begin
      last_d4_rise = edge_count;
    end

    // First rising edges after a release
    if (level && awaiting_first && first_rise[which] < 0) begin
      first_rise[which] = edge_count;
      if (first_rise[0] >= 0 && first_rise[1] >= 0 && first_rise[2] >= 0) begin
        awaiting_first = 1'b0;
        restarts++;
        row_restarts[row]++;
        row_offsets[row][0][first_rise[1] - release_edge < OFFSETS ? first_rise[1] - release_edge : OFFSETS - 1]++;
        row_offsets[row][1][first_rise[2] - release_edge < OFFSETS ? first_rise[2] - release_edge : OFFSETS - 1]++;
        if (first_rise[1] != first_rise[2]) begin
          error($sformatf("after release %0d the first rising edges of clk_d2 and clk_d4 are on clk_phy edges %0d and %0d after the release",
                          assertions, first_rise[1] - release_edge, first_rise[2] - release_edge));
        end else if (first_rise[0] != first_rise[2]) begin
          error($sformatf("after release %0d the first rising edges of clk_d4 and dfi_clk are on clk_phy edges %0d and %0d after the release",
                          assertions, first_rise[2] - release_edge, first_rise[0] - release_edge));
        end else begin
          aligned_starts++;
          restarted = 1'b1;
          reference_edge = first_rise[2];
          offset_count[first_rise[2] - release_edge < OFFSETS ? first_rise[2] - release_edge : OFFSETS - 1]++;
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

  always @(clk_d4) begin
    clock_change(2, clk_d4);
  end

  // RESET EVENTS
  realtime assert_time;

  task automatic assert_reset();
    int phase;
    if (awaiting_first) begin
      if (first_rise[1] >= 0 || first_rise[2] >= 0) begin
        error($sformatf("only %s rose before the assertion at %0.3f ns", first_rise[2] >= 0 ? "clk_d4" : "clk_d2",
                        $realtime));
      end else begin
        interrupted++;
      end
    end
    if (restarted) begin
      phase = (edge_count - last_d4_rise) % 4;
      row = 2 * phase + (clk_phy ? 0 : 1);
    end else begin
      row = BINS - 1;
    end
    bin_count[row]++;
    rst_phy_n = 1'b0;
    assert_time = $realtime;
    assertions++;
    in_reset = 1'b1;
    awaiting_first = 1'b0;
    restarted = 1'b0;
    kind = 1;
    state_deposited = 1'b0;
    stop_reference = edge_count;

    // After a shift the monitor starts again here, with no pulse measured
    // across the return to the dividers.
    if (monitor_off) begin
      for (int which = 0; which < 3; which++) begin
        last_edge[which] = -1.0;
      end
      monitor_off = 1'b0;
    end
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
    if (clk_d2 !== 1'b0 || clk_d4 !== 1'b0 || dfi_clk !== 1'b0) begin
      error($sformatf("divided clocks not stopped low at the release at %0.3f ns: clk_d2 %b, clk_d4 %b, dfi_clk %b",
                      $realtime, clk_d2, clk_d4, dfi_clk));
    end
    rst_phy_n = 1'b1;
    in_reset = 1'b0;
    release_edge = edge_count;
    release_time = $realtime;
    for (int which = 0; which < 3; which++) begin
      first_rise[which] = -1;
    end
    awaiting_first = 1'b1;
    if (wave_state == 0 && assertions >= WAVE_RELEASE && kind == 1 && !($realtime - edge_time < settle)) begin
      start_wave();
    end
  endtask

  // Power-up values into every flop of the dividers, the phase flop and the
  // release sequence that rst_phy_n does not clear asynchronously. The
  // dividers and the run synchronizer take their 16 states in turn, the
  // others at random. The levels this makes are not edges, so no pulse is
  // measured across them.
  task automatic deposit_power_up_state();
    monitor_off = 1'b1;
    kind = 2;
    row = ROWS - 2;
    power_up_state = power_ups % CLOCK_STATES;
`ifdef KIT_MODELS
    // The kit models keep their state in primitives, which take no deposit,
    // so this episode only stops and restarts clk_phy.
    #0.001;
    monitor_off = 1'b0;
    return;
`elsif NETLIST
    // Each flop of the netlist is an SDFH with only QN, so its model holds
    // the inverse of the state. The nets are read back to confirm it.
    dut.\u_clock_gen.div4_q_reg .IQN = ~power_up_state[3];
    dut.\u_clock_gen.div2_q_reg .IQN = ~power_up_state[2];
    dut.\u_reset_ctrl.u_run_sync.meta_q_reg .IQN = ~power_up_state[1];
    dut.\u_reset_ctrl.clock_run_reg .IQN = ~power_up_state[0];
    dut.\u_clock_gen.div4_before_q_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.phy_phase[0]_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.phy_phase[1]_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.half_q_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.d2_phase_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.d4_edges_q[0]_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.d4_edges_q[1]_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.release_d4_q_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.release_d2_q_reg .IQN = $random(seed);
    dut.\u_reset_ctrl.release_phy_q_reg .IQN = $random(seed);
    #0.001;
    if ({dut.\u_clock_gen.div4_q , dut.\u_clock_gen.div2_q , dut.\u_reset_ctrl.u_run_sync.meta_q , dut.clock_run}
        !== power_up_state[3:0]) begin
      error($sformatf("power-up state %b deposited, the netlist reads %b", power_up_state[3:0],
                      {dut.\u_clock_gen.div4_q , dut.\u_clock_gen.div2_q , dut.\u_reset_ctrl.u_run_sync.meta_q ,
                       dut.clock_run}));
    end
`else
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
`endif
    monitor_off = 1'b0;
    state_deposited = 1'b1;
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

  // Whole clk_phy cycles from the assertion, exactly the minimum in a quarter
  // of the resets
  task automatic ordinary_release();
    realtime fraction;
    fraction = $realtime - edge_time;
    if (random_range(0, 3) == 0) begin
      exact_minimum++;
      hold_and_release(MIN_RESET, fraction, assert_time);
    end else begin
      hold_and_release(MIN_RESET + random_range(1, 64), random_fraction(), assert_time);
    end
  endtask

  // SHIFT AND RETURN
  // The chains are shifted with random data on scan_clk, scan_en falls and
  // then test_mode, with scan_clk low. The specification states no restart
  // of the dividers when test_mode falls, so the state the chains left is
  // treated as a power-up state: only after the next rst_phy_n must the
  // dividers be in phase. Before it the monitor is off, and the phase flop
  // is only compared with the dividers for the record.
  task automatic shift_and_return();
    bit in_step;
    bit running;
    logic last_d2;
    restarted = 1'b0;
    awaiting_first = 1'b0;
    monitor_off = 1'b1;
    #(random_fraction());
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (random_range(16, 48)) begin
      #4.0 scan_in = $random(seed);
      #1.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
    #2.0 scan_en = 1'b0;
    #2.0 test_mode = 1'b0;
    shifts++;

    in_step = 1'b1;
    running = 1'b0;
    @(posedge clk_phy);
    #(settle);
    last_d2 = clk_d2;
    repeat (SHIFT_WINDOW) begin
      @(posedge clk_phy);
      #(settle);
      if (clk_d2 !== ~phase_flop[0] || clk_d4 !== ~phase_flop[1]) begin
        in_step = 1'b0;
      end
      if (clk_d2 !== last_d2) begin
        running = 1'b1;
      end
      last_d2 = clk_d2;
    end
    shift_in_step += in_step;
    shift_running += running;
    #(random_range(0, 700) / 1000.0);
    assert_reset();
    kind = 3;
    row = ROWS - 1;
  endtask

  // SDF
`ifdef KIT_MODELS
  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("DIVIDER_PHASE FAIL no +sdf file for the kit models");
      $fatal(1, "no SDF");
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  // SEQUENCE
  initial begin
    int      phase;
    int      half;
    int      gap;
    int      placed;
    realtime fraction;
    realtime running_since;

    placed = 0;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 500;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    unknown_power_up = $test$plusargs("unknown_power_up");
    void'($value$plusargs("settle_ns=%f", settle));
    void'($value$plusargs("edge_window_ns=%f", edge_window));
    void'($value$plusargs("width_tolerance_ns=%f", width_tolerance));
    void'($value$plusargs("corner=%s", corner));

    // Power-up: resets fall from unknown, state deposited with clk_phy stopped
    // or, in the netlist, every flop left unknown
    #0.1;
    dfi_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    assert_reset();
    #0.1;
    if (unknown_power_up) begin
      kind = 2;
      row = ROWS - 2;
      unknown_starts++;
    end else begin
      deposit_power_up_state();
    end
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
        phase = (placed / 2) % 4;
        half = placed % 2;
        placed++;
        if (restarted) begin
          @(posedge clk_d4);
        end else begin
          error($sformatf("dividers not restarted 200 clk_phy edges after the release at %0.3f ns", release_time));
        end
        if (reset % SHIFT_EVERY != SHIFT_EVERY / 2) begin
          repeat (phase) @(posedge clk_phy);
          #(0.5 * half + 0.02 + random_range(0, 460) / 1000.0);
        end
      end

      if (reset % SHIFT_EVERY == SHIFT_EVERY / 2) begin
        shift_and_return();
        ordinary_release();
        continue;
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
        ordinary_release();
      end
    end

    wait_restart(200);
    repeat (40) @(posedge clk_phy);
    report();
  end

  // REPORT
  // Icarus takes no unpacked array as an argument, so the list is read from
  // list_counts.
  int list_counts [OFFSETS];

  function automatic string offset_list();
    string text;
    text = "";
    for (int i = 0; i < OFFSETS; i++) begin
      if (list_counts[i] > 0 && i < OFFSETS - 1) begin
        text = {text, $sformatf(" %0d (%0d)", i, list_counts[i])};
      end else if (list_counts[i] > 0) begin
        text = {text, $sformatf(" %0d or more (%0d)", i, list_counts[i])};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  function automatic string width_text(realtime width);
    if (width > 1.0e8) begin
      return "n/a";
    end
    return $sformatf("%0.3f", width);
  endfunction

  task automatic report();
    string   offsets;
    string   phases;
    string   short_list;
    string   label;
    int      distinct_offsets;
    int      empty_bins;
    string   d4_offsets;
    realtime high_all [3];
    realtime low_all [3];

    for (int i = 0; i < OFFSETS; i++) begin
      list_counts[i] = offset_count[i];
    end
    offsets = offset_list();
    distinct_offsets = 0;
    for (int i = 0; i < OFFSETS; i++) begin
      if (offset_count[i] > 0) begin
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
    if (resets > SHIFT_EVERY && shifts == 0) begin
      error("no return from shift was simulated");
    end
    if (pattern_checks == 0) begin
      error("no clk_phy edge was checked against the restart pattern");
    end

    $display("DIVIDER_PHASE %-58s %s", "corner of the delays", corner);
    $display("DIVIDER_PHASE %-58s %0d", "rst_phy_n assertions", assertions);
    $display("DIVIDER_PHASE %-58s %0d", "  from a power-up state with clk_phy stopped", power_ups);
    $display("DIVIDER_PHASE %-58s %0d", "  from power-up with every flop unknown", unknown_starts);
    $display("DIVIDER_PHASE %-58s %0d", "  after a return from shift", shifts);
    $display("DIVIDER_PHASE %-58s %0d", "  reasserted before the dividers restarted", interrupted);
    $display("DIVIDER_PHASE %-58s %0.3f to %0.3f", "reset length with clk_phy running (ns)", shortest_reset, longest_reset);
    $display("DIVIDER_PHASE %-58s %0d", "  exactly 16 clk_phy cycles", exact_minimum);
    $display("DIVIDER_PHASE %-58s%s, not running %0d", "assertions by clk_d4 phase and clk_phy half", phases,
             bin_count[BINS - 1]);
    $display("DIVIDER_PHASE %-58s %0d", "restarts", restarts);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "  clk_d2, clk_d4 and dfi_clk first rise on one clk_phy edge", aligned_starts,
             restarts);
    $display("DIVIDER_PHASE %-58s%s", "  first rise, clk_phy edges after the release (count)", offsets);
    $display("DIVIDER_PHASE %-58s %0d", "clk_phy edges checked against the restart pattern", pattern_checks);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "divided clock edges on a clk_phy rising edge", aligned_edges,
             divided_edges);
    $display("DIVIDER_PHASE %-58s %0.3f", "  latest edge allowed after its clk_phy edge (ns)", edge_window);
    $display("DIVIDER_PHASE %-58s %0d (limit %0d)", "most clk_phy edges from assertion to the last divided edge",
             longest_stop, STOP_LIMIT);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "returns from shift, phase flop in step before the reset",
             shift_in_step, shifts);
    $display("DIVIDER_PHASE %-58s %0d of %0d", "returns from shift, dividers running before the reset",
             shift_running, shifts);
    $display("DIVIDER_PHASE %-58s%s", "power-up states (div4 div2 run_meta run_q) with a short pulse", short_list);

    // Restart table, by the phase of the assertion
    for (int i = 0; i < ROWS; i++) begin
      if (i < BINS - 1) begin
        label = $sformatf("%0d%s", i / 2, i % 2 ? "L" : "H");
      end else if (i == BINS - 1) begin
        label = "not_running";
      end else if (i == ROWS - 2) begin
        label = "power_up";
      end else begin
        label = "shift";
      end
      for (int i2 = 0; i2 < OFFSETS; i2++) begin
        list_counts[i2] = row_offsets[i][0][i2];
      end
      offsets = offset_list();
      for (int i2 = 0; i2 < OFFSETS; i2++) begin
        list_counts[i2] = row_offsets[i][1][i2];
      end
      d4_offsets = offset_list();
      $display("DIVIDER_PHASE RESTART %s restarts %0d clk_d2%s clk_d4%s", label, row_restarts[i], offsets, d4_offsets);
    end

    // Pulses by clock and episode
    for (int which = 0; which < 3; which++) begin
      high_all[which] = 1.0e9;
      low_all[which] = 1.0e9;
      for (int category = 0; category < KINDS; category++) begin
        $display("DIVIDER_PHASE PULSE %s %s high %s low %s pulses %0d", clock_name[which], kind_name[category],
                 width_text(shortest_high[which][category]), width_text(shortest_low[which][category]),
                 pulse_count[which][category]);
        if (shortest_high[which][category] < high_all[which]) begin
          high_all[which] = shortest_high[which][category];
        end
        if (shortest_low[which][category] < low_all[which]) begin
          low_all[which] = shortest_low[which][category];
        end
      end
    end

    for (int signal = 0; signal < SIGNALS; signal++) begin
      $display("DIVIDER_PHASE DELAY %s rise %0.3f to %0.3f fall %0.3f to %0.3f edges %0d", signal_name[signal],
               delay_min[signal][0], delay_max[signal][0], delay_min[signal][1], delay_max[signal][1],
               delay_count[signal]);
    end

    $display("FIGURE divider_phase_resets %0d", assertions);
    $display("FIGURE divider_phase_restarts %0d", restarts);
    $display("FIGURE divider_phase_aligned_first_edges %0d", aligned_starts);
    for (int i = 0; i < OFFSETS; i++) begin
      list_counts[i] = offset_count[i];
    end
    offsets = offset_list();
    $display("FIGURE divider_phase_first_edge_offsets%s", offsets);
    for (int which = 0; which < 3; which++) begin
      $display("FIGURE divider_phase_%s_shortest_high_ns %s", clock_name[which], width_text(high_all[which]));
      $display("FIGURE divider_phase_%s_shortest_low_ns %s", clock_name[which], width_text(low_all[which]));
    end
    $display("FIGURE divider_phase_stop_edges %0d", longest_stop);

    if (errors == 0) begin
      $display("DIVIDER_PHASE PASS %0d resets, %0d restarts with clk_d2 and clk_d4 rising together on clk_phy edge%s after the release, dfi_clk pulses at least %0.3f ns high and %0.3f ns low",
               assertions, restarts, offsets, high_all[0], low_all[0]);
      $finish;
    end
    $display("DIVIDER_PHASE FAIL %0d errors, first: %s", errors, first_error);
    $fatal(1, "divider phase check failed");
  endtask

endmodule
