`timescale 1ns / 1ps

module gbx_reset_race_tb;
  import gbx_pkg::*;

  localparam real PHY_RISE = 0.5;         // first clk_phy rising edge
  localparam real PHY_HALF = 0.5;
  localparam real FALL_OFFSET = 0.03;     // rst_phy_n falls this long before or after the edge
  localparam real DRIVE_DELAY = 0.2;
  localparam int  WINDOW = 30;            // aclk edges given to a response
  localparam int  INIT_TIMEOUT = 300;     // ns
  localparam int  EVENT_PULSES = 3;
  localparam int  PRINT_LIMIT = 40;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CTRL = 12'h100;
  localparam logic [11:0] RD_LATENCY = 12'h104;
  localparam logic [11:0] DERR_LATENCY = 12'h108;
  localparam logic [11:0] IRQ_MASK = 12'h10C;
  localparam logic [11:0] STICKY = 12'h110;
  localparam logic [11:0] COUNT_0 = 12'h140;
  localparam logic [11:0] DERR_LATENCY_PC1 = 12'h208;

  // Accesses at the fall. The contrast accesses are answered from aclk
  // registers alone. The acknowledged counter read counts the edges of the
  // fall from the rise of its clk_d2 acknowledge, the others from the
  // address.
  localparam int SCENARIOS = 7;
  localparam int READ_COUNTER = 0;
  localparam int WRITE_CTRL = 1;
  localparam int WRITE_RD_LATENCY = 2;
  localparam int WRITE_DERR_LATENCY = 3;
  localparam int WRITE_IRQ_MASK = 4;
  localparam int READ_STATUS = 5;
  localparam int READ_COUNTER_ACKNOWLEDGED = 6;
  localparam string SCENARIO_NAME [SCENARIOS] = '{"read of COUNT_0", "write of CTRL", "write of RD_LATENCY",
                                                  "write of DERR_LATENCY", "write of IRQ_MASK", "read of STATUS",
                                                  "acknowledged read of COUNT_0"};
  localparam logic [11:0] SCENARIO_ADDRESS [SCENARIOS] = '{COUNT_0, CTRL, RD_LATENCY, DERR_LATENCY, IRQ_MASK, STATUS,
                                                           COUNT_0};
  localparam logic [31:0] SCENARIO_DATA [SCENARIOS] = '{32'h0, 32'h1, 32'h2D, 32'h11, 32'h3, 32'h0, 32'h0};
  localparam logic SCENARIO_WRITE [SCENARIOS] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
  localparam int SCENARIO_LAST_EDGE [SCENARIOS] = '{14, 14, 14, 14, 4, 4, 4};

  // Start of aclk against the clk_phy rising edges, so that every aclk
  // rising edge stays clear of the clk_phy edges by more than the fall
  // offset. At 2.6 ns each edge lies 50 ps from a clk_phy edge.
  localparam int PHASES = 8;
  localparam real PHASE_2000 [PHASES] = '{0.13, 0.37, 0.63, 0.87, 1.13, 1.37, 1.63, 1.87};
  localparam real PHASE_2600 [PHASES] = '{0.05, 0.35, 0.65, 0.95, 1.25, 1.55, 1.85, 2.15};

  // CLOCKS AND RESETS
  real        aclk_period = 2.0;         // ns, +aclk_period_ns
  real        aclk_half = 1.0;
  real        phase [PHASES];
  logic       clk_phy = 1'b0;
  logic       aclk = 1'b0;
  real        aclk_stretch = 0.0;
  realtime    aclk_rise = 0.0;
  logic       aclk_hold = 1'b0;
  logic       aclk_hold_high = 1'b0;     // stop after a high phase, else after a low one
  logic       aclk_stopped = 1'b0;
  logic [1:0] rst_phy_n = 2'b00;         // 0 old copy, 1 new copy
  logic       dfi_rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("aclk_period_ns=%f", aclk_period));
    aclk_half = aclk_period / 2.0;
    if (aclk_period == 2.0)
      phase = PHASE_2000;
    else if (aclk_period == 2.6)
      phase = PHASE_2600;
    else begin
      $display("ERROR no aclk phases for a period of %0.3f ns", aclk_period);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    forever begin
      #(PHY_HALF);
      clk_phy = ~clk_phy;
    end
  end

  // A held aclk stops after its running phase and moves on at once when
  // released, so a clock stopped low rises at its release
  task automatic hold_aclk();
    aclk_stopped = 1'b1;
    wait (!aclk_hold);
    aclk_stopped = 1'b0;
  endtask

  initial begin
    #(PHY_RISE);
    #(phase[0]);
    forever begin
      real stretch;
      stretch = aclk_stretch;
      aclk_stretch = 0.0;
      aclk = 1'b1;
      aclk_rise = $realtime;
      #(aclk_half + stretch);
      if (aclk_hold && aclk_hold_high)
        hold_aclk();
      aclk = 1'b0;
      #(aclk_half);
      if (aclk_hold && !aclk_hold_high)
        hold_aclk();
    end
  end

  // CLOCKS AND RESET CONTROLLERS
  // Each copy has a reset controller of its own on its own rst_phy_n, so
  // every register block input that asserts with rst_phy_n changes just
  // after the aclk edge in the old copy and just before it in the new one.
  // The clocks follow the new copy's controller. No clk_phy edge lies
  // between the two falls, so both controllers hold one state otherwise.
  logic       clk_phy_root;
  logic       clk_d2;
  logic       clk_d4;
  logic       aclk_root;
  logic       dfi_clk;
  logic       divider_step;
  logic [1:0] clock_run;
  logic [1:0] phy_rst;
  logic [1:0] d2_rst;
  logic [1:0] phy_txn_rst;
  logic [1:0] d2_txn_rst;
  logic [1:0] d4_txn_rst;
  logic [1:0] phy_phase [2];
  logic [1:0] d2_phase;
  logic [1:0] d4_accept;
  logic [1:0] d4_out_enable;
  logic [1:0] phy_out_enable;
  logic [1:0] init_complete;
  logic [1:0] dfi_init_complete;
  logic [1:0] config_loaded;

  gbx_clock_gen u_clock_gen (
    .clk_phy      (clk_phy),
    .aclk         (aclk),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .clock_run    (clock_run[1]),
    .divider_step (divider_step),
    .clk_phy_root (clk_phy_root),
    .clk_d2_root  (clk_d2),
    .clk_d4_root  (clk_d4),
    .aclk_root    (aclk_root),
    .dfi_clk      (dfi_clk)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_reset
    gbx_reset_ctrl u_reset_ctrl (
      .clk_phy           (clk_phy_root),
      .clk_d2            (clk_d2),
      .clk_d4            (clk_d4),
      .rst_phy_n         (rst_phy_n[copy]),
      .dfi_rst_n         (dfi_rst_n),
      .config_loaded     (config_loaded[copy]),
      .clock_run         (clock_run[copy]),
      .divider_step      (divider_step),
      .phy_rst           (phy_rst[copy]),
      .d2_rst            (d2_rst[copy]),
      .phy_txn_rst       (phy_txn_rst[copy]),
      .d2_txn_rst        (d2_txn_rst[copy]),
      .d4_txn_rst        (d4_txn_rst[copy]),
      .phy_phase         (phy_phase[copy]),
      .d2_phase          (d2_phase[copy]),
      .d4_accept         (d4_accept[copy]),
      .d4_out_enable     (d4_out_enable[copy]),
      .phy_out_enable    (phy_out_enable[copy]),
      .init_complete     (init_complete[copy]),
      .dfi_init_complete (dfi_init_complete[copy])
    );
  end

  // Race set, state copy and the asynchronously asserting inputs of the
  // register block, written from its netlist
  `include "gbx_reset_race_flops.svh"

  // REGISTER BLOCK COPIES
  // Both copies see one stimulus. In the old copy rst_phy_n falls just after
  // an aclk edge, in the new copy just before it. Right after that edge the
  // chosen flops of the new copy take the old copy's values, as if they had
  // missed the fall, and the new copy runs on and is checked.
  logic [11:0]             axi_awaddr = '0;
  logic                    axi_awvalid = 1'b0;
  logic [31:0]             axi_wdata = '0;
  logic [3:0]              axi_wstrb = '0;
  logic                    axi_wvalid = 1'b0;
  logic                    axi_bready = 1'b1;
  logic [11:0]             axi_araddr = '0;
  logic                    axi_arvalid = 1'b0;
  logic                    axi_rready = 1'b1;
  logic [2*EVENTS-1:0]     event_count0 = '0;
  logic [1:0]              axi_awready;
  logic [1:0]              axi_wready;
  logic [1:0][1:0]         axi_bresp;
  logic [1:0]              axi_bvalid;
  logic [1:0]              axi_arready;
  logic [1:0][31:0]        axi_rdata;
  logic [1:0][1:0]         axi_rresp;
  logic [1:0]              axi_rvalid;
  logic [1:0]              axi_irq;
  channel_config_t         cfg0 [2];
  channel_config_t         cfg1 [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    gbx_register_block u_regs (
      .aclk          (aclk_root),
      .axi_rst_n     (axi_rst_n),
      .axi_awaddr    (axi_awaddr),
      .axi_awvalid   (axi_awvalid),
      .axi_awready   (axi_awready[copy]),
      .axi_wdata     (axi_wdata),
      .axi_wstrb     (axi_wstrb),
      .axi_wvalid    (axi_wvalid),
      .axi_wready    (axi_wready[copy]),
      .axi_bresp     (axi_bresp[copy]),
      .axi_bvalid    (axi_bvalid[copy]),
      .axi_bready    (axi_bready),
      .axi_araddr    (axi_araddr),
      .axi_arvalid   (axi_arvalid),
      .axi_arready   (axi_arready[copy]),
      .axi_rdata     (axi_rdata[copy]),
      .axi_rresp     (axi_rresp[copy]),
      .axi_rvalid    (axi_rvalid[copy]),
      .axi_rready    (axi_rready),
      .axi_irq       (axi_irq[copy]),
      .clk_phy       (clk_phy_root),
      .clk_d2        (clk_d2),
`ifdef RACE_INPUT_RST_PHY_N
      .rst_phy_n     (rst_phy_n[copy]),
`endif
      .phy_rst       (phy_rst[copy]),
      .phy_odd_edge  (~phy_phase[copy][0]),
      .d2_rst        (d2_rst[copy]),
      .init_complete (init_complete[copy]),
      .cfg0          (cfg0[copy]),
      .cfg1          (cfg1[copy]),
      .config_loaded (config_loaded[copy]),
      .event_count0  (event_count0),
      .event_count1  ('0)
    );
  end

  // REPORTING
  int    seed = 1;
  int    random_subsets = 6;              // per scenario and edge
  int    trials = 0;
  int    failed_trials = 0;
  string miss = "";                       // first miss of the running trial
  int    outcome_count [string];
  int    failed_at [string];
  int    late_results = 0;                // counter reads answered OKAY from a result taken after the fall
  int    most_d2_edges = 0;               // clk_d2 rising edges from a fall to its release

  function automatic void note(string message);
    if (miss == "")
      miss = $sformatf("%0.3f ns: %s", $realtime, message);
  endfunction

  // String literals of unequal length are avoided in ?:, where they would be
  // padded to one width
  function automatic string beats_text(int reads, int writes);
    string text = $sformatf("%0d R beat", reads);
    if (reads != 1)
      text = {text, "s"};
    text = {text, $sformatf(" and %0d B beat", writes)};
    if (writes != 1)
      text = {text, "s"};
    return text;
  endfunction

  // RESPONSE MONITOR
  // Values are read half a cycle before the edge that takes them. The
  // master keeps both ready inputs high.
  typedef struct {
    logic        write;
    logic [1:0]  response;
    logic [31:0] data;
    int          edge_number;             // launching aclk edge, counted from the start of aclk
  } beat_t;

  beat_t beats [$];
  int    irq_edges = -1;                  // aclk edges since the fall, -1 out of reset
  int    d2_edges = -1;                   // clk_d2 edges since the fall, -1 out of reset
  logic  result_late = 1'b0;              // the aclk side took the counter result after the fall
  int    start_edges = -1;                // aclk rising edges since the start of aclk, -1 uncounted
  logic  ready_probe [int];               // u_regs datapath_ready after each of them

  always @(negedge aclk) begin
    if (axi_rvalid[1] && axi_rready)
      beats.push_back('{1'b0, axi_rresp[1], axi_rdata[1], start_edges});
    if (axi_bvalid[1] && axi_bready)
      beats.push_back('{1'b1, axi_bresp[1], 32'h0, start_edges});
    if (start_edges > 0)
      ready_probe[start_edges] = g_copy[1].u_regs.datapath_ready;
    if (axi_rst_n && $isunknown(axi_irq[1]))
      note("axi_irq is unknown");
    if (irq_edges > 8 && axi_irq[1])
      note($sformatf("axi_irq high %0d aclk edges after the fall of rst_phy_n", irq_edges));
  end

  always @(posedge aclk) begin
    if (irq_edges >= 0)
      irq_edges++;
    if (start_edges >= 0)
      start_edges++;
  end

  // COUNTER RESULT AFTER THE FALL
  // A read acknowledged before the fall can have its result taken while the
  // clk_d2 side is in reset. A handshake fired there would replace the
  // result from the second clk_d2 edge on, but the dividers stop before
  // that edge, which the count shows.
  always @(posedge clk_d2) begin
    if (d2_edges >= 0)
      d2_edges++;
  end

  always @(posedge g_copy[1].u_regs.u_event_counters.done) begin
    if (d2_edges >= 0)
      result_late = 1'b1;
  end

  // AXI MASTER
  task automatic drive_edge();
    @(posedge aclk);
    #(DRIVE_DELAY);
  endtask

  task automatic send_read(input logic [11:0] address);
    int waited = 0;
    drive_edge();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    @(negedge aclk);
    while (!axi_arready[1] && waited < WINDOW) begin
      @(negedge aclk);
      waited++;
    end
    drive_edge();
    axi_arvalid = 1'b0;
    if (waited == WINDOW)
      note($sformatf("read address %h not taken", address));
  endtask

  task automatic send_write(input logic [11:0] address, input logic [31:0] data);
    int   waited = 0;
    logic address_taken = 1'b0;
    logic data_taken = 1'b0;
    drive_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(address_taken && data_taken) && waited < WINDOW) begin
      @(negedge aclk);
      address_taken |= axi_awvalid && axi_awready[1];
      data_taken |= axi_wvalid && axi_wready[1];
      drive_edge();
      axi_awvalid &= !address_taken;
      axi_wvalid &= !data_taken;
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!(address_taken && data_taken))
      note($sformatf("write to %h not taken", address));
  endtask

  // Takes every beat since the last call. Exactly one beat of the access's
  // kind must be among them.
  task automatic take_response(input string access, input logic write, output logic answered,
                               output logic [1:0] response, output logic [31:0] data, output string outcome);
    int reads = 0;
    int writes = 0;
    answered = 1'b0;
    response = OKAY;
    data = '0;
    foreach (beats[index]) begin
      if (beats[index].write)
        writes++;
      else
        reads++;
      if (beats[index].write == write) begin
        answered = 1'b1;
        response = beats[index].response;
        data = beats[index].data;
      end
    end
    beats.delete();
    outcome = beats_text(reads, writes);
    if (reads + writes != 1 || !answered)
      note($sformatf("%s: %s, expected one %s beat", access, outcome, write ? "B" : "R"));
  endtask

  // Waits for the response and a few edges more, for a second one
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [1:0] expected_response, input logic check_data, input logic [31:0] expected_data);
    string       name;
    string       outcome;
    logic        answered;
    logic [1:0]  response;
    logic [31:0] read_data;
    int          waited = 0;
    if (write) begin
      name = $sformatf("write to %h", address);
      send_write(address, data);
    end else begin
      name = $sformatf("read of %h", address);
      send_read(address);
    end
    while (beats.size() == 0 && waited < WINDOW) begin
      @(posedge aclk);
      waited++;
    end
    repeat (4) @(posedge aclk);
    take_response(name, write, answered, response, read_data, outcome);
    if (answered && response !== expected_response)
      note($sformatf("%s: response %b, expected %b", name, response, expected_response));
    if (answered && response === OKAY && check_data && read_data !== expected_data)
      note($sformatf("%s: data %h, expected %h", name, read_data, expected_data));
  endtask

  // RESETS
  task automatic wait_init();
    realtime start = $realtime;
    while (!dfi_init_complete[1] && $realtime - start < INIT_TIMEOUT)
      @(posedge clk_phy);
    if (!dfi_init_complete[1])
      note($sformatf("configuration not delivered %0d ns after the rst_phy_n release", INIT_TIMEOUT));
    repeat (8) @(posedge aclk);
  endtask

  // Both resets at their minimum length or longer, with aclk moved to the
  // trial's phase by one longer high phase. The copies then take one state.
  task automatic reset_both(input real start_phase);
    realtime next_rise;
    real     current;
    drive_edge();
    axi_rst_n = 1'b0;
    rst_phy_n = 2'b00;
    irq_edges = -1;
    d2_edges = -1;
    next_rise = aclk_rise + aclk_period;
    current = next_rise - PHY_RISE - aclk_period * $floor((next_rise - PHY_RISE) / aclk_period);
    aclk_stretch = start_phase >= current ? start_phase - current : start_phase - current + aclk_period;
    repeat (20) @(posedge aclk);
    @(negedge aclk);
    rst_phy_n = 2'b11;
    drive_edge();
    axi_rst_n = 1'b1;
    dfi_rst_n = 1'b1;
    wait_init();
    @(posedge aclk);
    #(0.05);
    copy_state();
    beats.delete();
  endtask

  // The fall at the given aclk rising edge, counted from the present time,
  // which lies clear of every aclk edge. The flops in old take the old
  // copy's values.
  task automatic fall(input int edges, input logic [63:0] old [RACE_FLOPS]);
    realtime edge_time = aclk_rise + edges * aclk_period;
    real     from_phy = edge_time - PHY_RISE - PHY_HALF * $floor((edge_time - PHY_RISE) / PHY_HALF);
    if (from_phy < FALL_OFFSET + 0.001 || from_phy > PHY_HALF - FALL_OFFSET - 0.001)
      note($sformatf("aclk edge at %0.3f ns within the fall offset of a clk_phy edge", edge_time));
    if (edge_time - $realtime < FALL_OFFSET + 0.001)
      note($sformatf("fall at the aclk edge at %0.3f ns asked for too late", edge_time));
    #(edge_time - FALL_OFFSET - $realtime);
    if (phy_rst[0] !== phy_rst[1] || d2_rst[0] !== d2_rst[1] || init_complete[0] !== init_complete[1]
        || phy_phase[0] !== phy_phase[1] || clock_run[0] !== clock_run[1])
      note("the two reset controllers differ before the fall");
    rst_phy_n[1] = 1'b0;
    d2_edges = 0;
    @(posedge aclk);
    #(FALL_OFFSET);
    rst_phy_n[0] = 1'b0;
    #(0.02);
    for (int index = 0; index < RACE_FLOPS; index++) begin
      if (old[index] != 0)
        take_old(index, old[index]);
    end
    irq_edges = 0;
  endtask

  // SUBSETS
  // 0 every flop takes the fall, 1 every flop misses it, then each flop
  // alone missing it, each flop alone taking it, and random bit masks
  function automatic int deterministic_subsets();
    return 2 + 2 * RACE_FLOPS;
  endfunction

  function automatic string subset(input int number, output logic [63:0] old [RACE_FLOPS]);
    string text = "";
    int    count = 0;
    for (int index = 0; index < RACE_FLOPS; index++)
      old[index] = '0;
    if (number == 0)
      return "every flop takes the fall";
    if (number == 1) begin
      foreach (old[index])
        old[index] = '1;
      return "every flop misses the fall";
    end
    if (number < 2 + RACE_FLOPS) begin
      old[number - 2] = '1;
      return $sformatf("%s alone misses the fall", race_name(number - 2));
    end
    if (number < 2 + 2 * RACE_FLOPS) begin
      foreach (old[index])
        old[index] = index == number - 2 - RACE_FLOPS ? '0 : '1;
      return $sformatf("%s alone takes the fall", race_name(number - 2 - RACE_FLOPS));
    end
    for (int index = 0; index < RACE_FLOPS; index++) begin
      logic [63:0] bits = {$urandom(), $urandom()};
      logic [63:0] width_mask = race_width(index) == 64 ? '1 : (64'd1 << race_width(index)) - 1;
      case ($urandom_range(0, 2))
        0: old[index] = '0;
        1: old[index] = width_mask;
        default: old[index] = bits & width_mask;
      endcase
      if (old[index] != 0) begin
        if (count > 0)
          text = {text, " "};
        text = {text, race_name(index)};
        if (old[index] != width_mask)
          text = {text, "(part)"};
        count++;
      end
    end
    if (count == 0)
      text = "none";
    return {"random, missing the fall: ", text};
  endfunction

  // TRIAL
  task automatic trial(input int scenario, input int edges, input int number);
    logic [63:0]     old [RACE_FLOPS];
    string           description;
    string           name = SCENARIO_NAME[scenario];
    logic [11:0]     address = SCENARIO_ADDRESS[scenario];
    logic [31:0]     data = SCENARIO_DATA[scenario];
    logic            write = SCENARIO_WRITE[scenario];
    channel_config_t expected_config = CONFIG_RESET;
    logic [31:0]     expected_read;
    logic            answered;
    logic [1:0]      response;
    logic [31:0]     read_data;
    string           outcome;

    miss = "";
    trials++;
    description = subset(number, old);
    reset_both(phase[trials % PHASES]);

    // Counter 0 and its sticky flag set, and the interrupt raised
    @(negedge clk_d2);
    event_count0[1:0] = 2'd1;
    repeat (EVENT_PULSES) @(negedge clk_d2);
    event_count0 = '0;
    access(1'b1, IRQ_MASK, 32'h1, OKAY, 1'b0, '0);
    repeat (12) @(posedge aclk);
    if (axi_irq[1] !== 1'b1)
      note("axi_irq not raised by a masked sticky flag");

    // Access at the fall
    result_late = 1'b0;
    if (write)
      send_write(address, data);
    else
      send_read(address);
    if (scenario == READ_COUNTER_ACKNOWLEDGED) begin
      fork
        @(posedge g_copy[1].u_regs.u_event_counters.acknowledge_q);
        repeat (WINDOW) @(posedge aclk);
      join_any
      disable fork;
      if (g_copy[1].u_regs.u_event_counters.acknowledge_q !== 1'b1)
        note($sformatf("%s: no clk_d2 acknowledge within %0d aclk edges", name, WINDOW));
    end
    fall(edges, old);
    repeat (WINDOW) @(posedge aclk);
    take_response(name, write, answered, response, read_data, outcome);
    if (answered && response === OKAY)
      outcome = {outcome, ", OKAY"};
    else if (answered && response === SLVERR)
      outcome = {outcome, ", SLVERR"};
    else if (answered)
      outcome = {outcome, $sformatf(", response %b", response)};
    outcome_count[$sformatf("%s: %s", name, outcome)]++;
    if (answered) begin
      if (SCENARIO_ADDRESS[scenario] == COUNT_0 && response === OKAY && read_data !== EVENT_PULSES)
        note($sformatf("%s: data %h, expected %h", name, read_data, EVENT_PULSES));
      if (SCENARIO_ADDRESS[scenario] == COUNT_0 && response === OKAY && result_late)
        late_results++;
      if (scenario == READ_STATUS && read_data[31:2] !== '0)
        note($sformatf("%s: data %h", name, read_data));
      if (SCENARIO_ADDRESS[scenario] != COUNT_0 && response !== OKAY)
        note($sformatf("%s: response %b, expected OKAY", name, response));
    end

    // Next access in reset, then after the release
    access(1'b0, COUNT_0, '0, SLVERR, 1'b0, '0);
    @(negedge aclk);
    rst_phy_n = 2'b11;
    irq_edges = -1;
    if (d2_edges > most_d2_edges)
      most_d2_edges = d2_edges;
    d2_edges = -1;
    wait_init();
    access(1'b0, STATUS, '0, OKAY, 1'b1, 32'h1);
    access(1'b0, COUNT_0, '0, OKAY, 1'b1, 32'h0);
    case (scenario)
      WRITE_CTRL: {expected_config.replay_enable, expected_config.enable} = data[1:0];
      WRITE_RD_LATENCY: expected_config.rd_latency = data[RD_LATENCY_BITS-1:0];
      WRITE_DERR_LATENCY: expected_config.derr_latency = data[DERR_LATENCY_BITS-1:0];
      default: ;
    endcase
    case (scenario)
      WRITE_CTRL: expected_read = {30'h0, expected_config.replay_enable, expected_config.enable};
      WRITE_RD_LATENCY: expected_read = 32'(expected_config.rd_latency);
      WRITE_DERR_LATENCY: expected_read = 32'(expected_config.derr_latency);
      default: expected_read = data;
    endcase
    if (write)
      access(1'b0, address, '0, OKAY, 1'b1, expected_read);
    if (cfg0[1] !== expected_config)
      note($sformatf("PC0 configuration in the datapath %h, expected %h", cfg0[1], expected_config));
    if (axi_rvalid[1] || axi_bvalid[1] || !axi_arready[1] || !axi_awready[1] || !axi_wready[1])
      note("slave not idle after the reset");
    if (axi_irq[1] !== 1'b0)
      note("axi_irq high after the reset, with every sticky flag clear");

    if (miss != "") begin
      string anchor = "address";
      if (scenario == READ_COUNTER_ACKNOWLEDGED)
        anchor = "acknowledge";
      failed_trials++;
      failed_at[$sformatf("%s, fall at edge %2d", name, edges)]++;
      if (failed_trials <= PRINT_LIMIT)
        $display("ERROR trial %0d, %s, fall at edge %0d after the %s, %s: %s",
                 trials, name, edges, anchor, description, miss);
    end
  endtask

  // ACLK STOPPED THROUGH A PHY RESET
  // rst_phy_n falls and rises at its minimum length while aclk is stopped,
  // and aclk starts at one of the phases a given time after the release.
  // Each access is taken at a given aclk edge after the start, or is in
  // flight at the stop with a given number of aclk edges from its address
  // to the stop. The other forms of the stop move the fall later, give two
  // resets, or hold axi_rst_n low through the stop and the first 16 aclk
  // edges after the start.
  localparam int    STOP_KINDS = 12;
  localparam int    STOP_STATUS = 0;
  localparam int    STOP_COUNTER = 1;
  localparam int    STOP_STICKY = 2;
  localparam int    STOP_LATENCY = 3;
  localparam int    STOP_IN_FLIGHT_COUNTER = 4;
  localparam int    STOP_IN_FLIGHT_CTRL = 5;
  localparam int    STOP_IN_FLIGHT_STICKY = 6;
  localparam int    STOP_IN_FLIGHT_CLEAR = 7;
  localparam int    STOP_IN_FLIGHT_LATENCY = 8;
  localparam int    STOP_IN_FLIGHT_STATUS = 9;
  localparam int    STOP_AFTER_AXI_RESET = 10;
  localparam int    STOP_NO_ACCESS = 11;
  localparam string STOP_NAME [STOP_KINDS] = '{"read of STATUS", "read of COUNT_0", "write of STICKY",
                                               "write of RD_LATENCY", "read of COUNT_0", "write of CTRL",
                                               "write of STICKY", "write of COUNT_0", "write of RD_LATENCY",
                                               "read of STATUS", "write of RD_LATENCY", "no access"};
  localparam logic [11:0] STOP_ADDRESS [STOP_KINDS] = '{STATUS, COUNT_0, STICKY, RD_LATENCY, COUNT_0, CTRL, STICKY,
                                                        COUNT_0, RD_LATENCY, STATUS, RD_LATENCY, 12'h0};
  localparam logic [31:0] STOP_DATA [STOP_KINDS] = '{32'h0, 32'h0, 32'h3FFF, 32'h3C, 32'h0, 32'h1, 32'h3FFF, 32'h0,
                                                     32'h3C, 32'h0, 32'h3C, 32'h0};
  localparam logic STOP_WRITE [STOP_KINDS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
  localparam int    STOP_LAST_EDGE [STOP_KINDS] = '{6, 6, 6, 6, 14, 8, 14, 14, 12, 3, 18, 1};
  localparam int    STOP_DELAYS = 4;
  localparam real   STOP_DELAY [STOP_DELAYS] = '{300.0, 40.0, 10.0, 1.0};   // ns from the release of rst_phy_n
  localparam int    PHY_RESET_CYCLES = 16;
  localparam real   D2_PERIOD = 4.0 * PHY_HALF;
  localparam real   INIT_LIMIT = 100.0;                                    // ns from the last release or start

  localparam int    STOP_FORMS = 5;
  localparam int    ONE_RESET = 0;
  localparam int    LATE_RESET = 1;
  localparam int    TWO_RESETS = 2;
  localparam int    TWO_RESETS_RELEASED = 3;
  localparam int    AXI_RESET = 4;
  localparam string FORM_NAME [STOP_FORMS] = '{"one PHY reset", "PHY reset 40 ns after the stop",
                                               "two PHY resets 6 ns apart",
                                               "two PHY resets, the second after the logic release",
                                               "axi_rst_n through the stop"};
  localparam real   LATE_FALL = 40.0;                                      // ns from the stop to the fall
  localparam real   SECOND_FALL = 6.0;                                     // ns, inside the release sequence
  localparam int    AXI_RESET_EDGES = 16;
  localparam int    FED_PULSES = 2;

  int      stop_trials = 0;
  int      stop_failed = 0;
  int      stop_outcome [string];
  int      stop_failed_at [string];
  int      release_edges = -1;            // aclk edges from the start to the clk_d2 logic release
  realtime init_rise = -1.0;
  real     latest_init = 0.0;             // ns from the start of aclk to dfi_init_complete
  real     latest_axi_init = 0.0;         // ns from the release of axi_rst_n to dfi_init_complete
  int      copy_release [int];            // trials by aclk edge of the probed release after the logic release
  logic    events_fed = 1'b0;

  always @(negedge d2_rst[1]) begin
    if (start_edges >= 0 && release_edges < 0)
      release_edges = start_edges;
  end

  always @(posedge dfi_init_complete[1])
    init_rise = $realtime;

  // State of the aclk copy after the given edge since the start: 1 asserted,
  // 0 released, 2 either
  function automatic int copy_after(int edge_number);
    if (edge_number < 2)
      return 0;
    if (release_edges < 0 || edge_number < release_edges + 4)
      return 1;
    if (edge_number == release_edges + 4)
      return 2;
    return 0;
  endfunction

  function automatic int response_edge(input logic write);
    foreach (beats[index]) begin
      if (beats[index].write == write)
        return beats[index].edge_number;
    end
    return -1;
  endfunction

  function automatic logic stop_in_flight(input int kind);
    return kind >= STOP_IN_FLIGHT_COUNTER && kind <= STOP_IN_FLIGHT_STATUS;
  endfunction

  // The valid inputs stay high until the caller drops them after the edge
  // that takes them
  task automatic present(input logic write, input logic [11:0] address, input logic [31:0] data);
    if (write) begin
      if (!axi_awready[1] || !axi_wready[1])
        note($sformatf("write to %h presented to a busy slave", address));
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end else begin
      if (!axi_arready[1])
        note($sformatf("read of %h presented to a busy slave", address));
      axi_araddr = address;
      axi_arvalid = 1'b1;
    end
  endtask

  task automatic phy_reset();
    @(posedge clk_phy);
    #(0.3);
    rst_phy_n = 2'b00;
    init_rise = -1.0;
    repeat (PHY_RESET_CYCLES) @(posedge clk_phy);
    #(0.3);
    rst_phy_n = 2'b11;
  endtask

  // Events on counter 0 of PC0 once the clk_d2 logic is out of reset
  task automatic feed_events(input int pulses);
    wait (!d2_rst[1]);
    @(negedge clk_d2);
    event_count0[1:0] = 2'd1;
    repeat (pulses) @(negedge clk_d2);
    event_count0 = '0;
  endtask

  // The fields that the trials change, read from the register file and
  // held against the datapath's copy. A read leaves its data on axi_rdata.
  task automatic check_config();
    channel_config_t registers0 = cfg0[1];
    channel_config_t registers1 = cfg1[1];
    access(1'b0, CTRL, '0, OKAY, 1'b0, '0);
    {registers0.replay_enable, registers0.enable} = axi_rdata[1][1:0];
    access(1'b0, RD_LATENCY, '0, OKAY, 1'b0, '0);
    registers0.rd_latency = axi_rdata[1][RD_LATENCY_BITS-1:0];
    access(1'b0, DERR_LATENCY_PC1, '0, OKAY, 1'b0, '0);
    registers1.derr_latency = axi_rdata[1][DERR_LATENCY_BITS-1:0];
    if (cfg0[1] !== registers0)
      note($sformatf("PC0 configuration in the datapath %h, in the register file %h", cfg0[1], registers0));
    if (cfg1[1] !== registers1)
      note($sformatf("PC1 configuration in the datapath %h, in the register file %h", cfg1[1], registers1));
  endtask

  task automatic stop_trial(input int form, input int kind, input int edge_number, input logic high,
                            input int delay_index, input int phase_index);
    string           label;
    string           point;
    string           setting;
    string           level = "low";
    logic            in_flight = stop_in_flight(kind);
    logic            presented = !in_flight && kind != STOP_NO_ACCESS;
    logic            cut = form == AXI_RESET && kind != STOP_AFTER_AXI_RESET;
    logic            feed = in_flight || form != ONE_RESET;
    logic [11:0]     address = STOP_ADDRESS[kind];
    logic [31:0]     data = STOP_DATA[kind];
    logic            write = STOP_WRITE[kind];
    channel_config_t expected_config0 = CONFIG_RESET;
    channel_config_t expected_config1 = CONFIG_RESET;
    logic            expected_irq;
    realtime         release_time;
    realtime         earliest;
    realtime         first_rise;
    realtime         start;
    realtime         last_release;
    int              answer_edge;
    int              copy;
    logic            allowed;
    string           expected;
    logic            answered;
    logic [1:0]      response;
    logic [31:0]     read_data;
    string           outcome;

    if (high)
      level = "high";
    if (in_flight)
      label = $sformatf("%s with %0d aclk edges from its address to the stop", STOP_NAME[kind], edge_number);
    else if (kind == STOP_NO_ACCESS)
      label = STOP_NAME[kind];
    else if (kind == STOP_AFTER_AXI_RESET)
      label = $sformatf("%s taken in the first aclk cycle after axi_rst_n", STOP_NAME[kind]);
    else if (edge_number == 1)
      label = $sformatf("%s presented while aclk is stopped", STOP_NAME[kind]);
    else
      label = $sformatf("%s taken at aclk edge %0d after the start", STOP_NAME[kind], edge_number);
    point = form == ONE_RESET ? label : {FORM_NAME[form], ", ", label};
    setting = $sformatf("aclk stopped %s and started %0.0f ns after the release, first edge at phase %0.2f ns",
                        level, STOP_DELAY[delay_index], phase[phase_index]);
    miss = "";
    stop_trials++;
    reset_both(phase[phase_index]);

    // Configuration away from its reset values, counter 0 at 3 and its flag raising axi_irq
    expected_config0.rd_latency = RD_LATENCY_BITS'(8'h2D);
    expected_config1.derr_latency = DERR_LATENCY_BITS'(8'h11);
    access(1'b1, RD_LATENCY, 32'h2D, OKAY, 1'b0, '0);
    access(1'b1, DERR_LATENCY_PC1, 32'h11, OKAY, 1'b0, '0);
    @(negedge clk_d2);
    event_count0[1:0] = 2'd1;
    repeat (EVENT_PULSES) @(negedge clk_d2);
    event_count0 = '0;
    access(1'b1, IRQ_MASK, 32'h1, OKAY, 1'b0, '0);
    repeat (12) @(posedge aclk);
    if (axi_irq[1] !== 1'b1)
      note("axi_irq not raised by a masked sticky flag");

    // Stop
    if (in_flight) begin
      if (write)
        send_write(address, data);
      else
        send_read(address);
      repeat (edge_number - 1) drive_edge();
    end else begin
      drive_edge();
    end
    aclk_hold_high = high;
    aclk_hold = 1'b1;
    wait (aclk_stopped);
    if (form == AXI_RESET)
      axi_rst_n = 1'b0;

    // PHY reset, and events after the last release that no clear taken
    // before the copy is asserted may touch. The accesses taken after the
    // start with one reset include counter reads and clears that would race
    // the events, so those trials go without.
    if (form == LATE_RESET)
      #(LATE_FALL);
    phy_reset();
    if (form == TWO_RESETS) begin
      #(SECOND_FALL);
      phy_reset();
    end else if (form == TWO_RESETS_RELEASED) begin
      feed_events(1);
      phy_reset();
    end
    release_time = $realtime;
    events_fed = 1'b0;
    if (feed) begin
      fork
        begin
          feed_events(FED_PULSES);
          events_fed = 1'b1;
        end
      join_none
    end

    // Start, with the first rising edge at the trial's phase against clk_phy
    earliest = release_time + STOP_DELAY[delay_index];
    if (high)
      earliest += aclk_half;
    first_rise = PHY_RISE + phase[phase_index];
    first_rise += D2_PERIOD * $ceil((earliest - first_rise) / D2_PERIOD);
    start = high ? first_rise - aclk_half : first_rise;
    if (presented && edge_number == 1)
      present(write, address, data);
    #(start - $realtime);
    start_edges = 0;
    release_edges = d2_rst[1] ? -1 : 0;
    ready_probe.delete();
    aclk_hold = 1'b0;
    last_release = start;
    if (form == AXI_RESET) begin
      wait (start_edges == AXI_RESET_EDGES);
      #(DRIVE_DELAY);
      axi_rst_n = 1'b1;
      last_release = $realtime;
    end
    if (presented) begin
      if (edge_number > 1) begin
        wait (start_edges == edge_number - 1);
        #(DRIVE_DELAY);
        present(write, address, data);
      end
      wait (start_edges == edge_number);
      #(DRIVE_DELAY);
      axi_arvalid = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end

    // Answer. An access that axi_rst_n cuts short gets no response, and
    // the reset is sampled at the first aclk edge after the start. A beat
    // launched at the last edge before a stop in the high phase is taken at
    // the start, as at edge 0.
    repeat (WINDOW) @(posedge aclk);
    answer_edge = response_edge(write);
    if (cut) begin
      int reads = 0;
      int writes = 0;
      answered = 1'b0;
      response = OKAY;
      read_data = '0;
      foreach (beats[index]) begin
        if (beats[index].write)
          writes++;
        else
          reads++;
      end
      if (beats.size() == 1 && kind != STOP_NO_ACCESS && beats[0].write == write && beats[0].edge_number <= 0) begin
        answered = 1'b1;
        response = beats[0].response;
        read_data = beats[0].data;
      end
      outcome = beats_text(reads, writes);
      if (beats.size() != 0 && !answered)
        note($sformatf("%s: %s, expected none after the start", label, outcome));
      beats.delete();
    end else begin
      take_response(label, write, answered, response, read_data, outcome);
    end
    copy = copy_after(edge_number);
    if (kind == STOP_STATUS) begin
      allowed = response === OKAY && read_data[31:2] === '0 && (copy == 2 || read_data[1] === copy[0]);
      expected = copy == 2 ? "OKAY" : $sformatf("OKAY with PHY_RESET %0d", copy);
      if (response === OKAY)
        outcome = {outcome, $sformatf(", PHY_RESET %b", read_data[1])};
    end else if (kind == STOP_IN_FLIGHT_STATUS) begin
      // Answered from the state before the edge that launches it, where
      // INIT_COMPLETE may still show the time before the stop
      copy = answer_edge <= 0 ? 0 : copy_after(answer_edge - 1);
      allowed = response === OKAY && read_data[31:2] === '0 && (copy == 2 || read_data[1] === copy[0])
                && (answer_edge > 0 || read_data[0] === 1'b1);
      expected = copy == 2 ? "OKAY" : $sformatf("OKAY with PHY_RESET %0d", copy);
      if (answer_edge <= 0)
        expected = "OKAY with 00000001";
      if (response === OKAY)
        outcome = {outcome, $sformatf(", PHY_RESET %b", read_data[1])};
    end else if (kind == STOP_COUNTER || kind == STOP_STICKY || kind == STOP_IN_FLIGHT_COUNTER
                 || kind == STOP_IN_FLIGHT_STICKY || kind == STOP_IN_FLIGHT_CLEAR) begin
      logic before_copy = in_flight || edge_number == 1;
      logic [31:0] count = before_copy ? EVENT_PULSES : 0;
      logic okay = response === OKAY && (write || read_data === count);
      if (before_copy || copy == 2) begin
        allowed = response === SLVERR || okay;
        expected = write ? "SLVERR or OKAY" : $sformatf("SLVERR or OKAY with %h", count);
      end else if (copy == 1) begin
        allowed = response === SLVERR;
        expected = "SLVERR";
      end else begin
        allowed = okay;
        expected = write ? "OKAY" : $sformatf("OKAY with %h", count);
      end
      if (!before_copy && copy == 1 && response === SLVERR && answer_edge > edge_number + 4)
        note($sformatf("%s: SLVERR launched at aclk edge %0d", label, answer_edge));
    end else if (kind == STOP_AFTER_AXI_RESET) begin
      allowed = response === OKAY && answer_edge <= edge_number + 16;
      expected = $sformatf("OKAY by aclk edge %0d", edge_number + 16);
    end else begin
      allowed = response === OKAY;
      expected = "OKAY";
    end
    if (answered && !allowed)
      note($sformatf("%s: response %b, data %h, expected %s", label, response, read_data, expected));
    if (answered && response === OKAY)
      outcome = {outcome, ", OKAY"};
    else if (answered && response === SLVERR)
      outcome = {outcome, ", SLVERR"};
    else if (answered)
      outcome = {outcome, $sformatf(", response %b", response)};
    if (answered && in_flight && answer_edge <= 0)
      outcome = {outcome, " before the stop"};
    if (answered && kind == STOP_AFTER_AXI_RESET)
      outcome = {outcome, $sformatf(" at aclk edge %0d", answer_edge)};
    stop_outcome[$sformatf("%s: %s", point, outcome)]++;

    // Configuration sent again, the register file's own values after axi_rst_n
    if (form == AXI_RESET)
      expected_config1.derr_latency = CONFIG_RESET.derr_latency;
    if (form == AXI_RESET && kind != STOP_AFTER_AXI_RESET)
      expected_config0.rd_latency = CONFIG_RESET.rd_latency;
    else if (kind == STOP_LATENCY || kind == STOP_IN_FLIGHT_LATENCY || kind == STOP_AFTER_AXI_RESET)
      expected_config0.rd_latency = data[RD_LATENCY_BITS-1:0];
    if (kind == STOP_IN_FLIGHT_CTRL && !cut)
      {expected_config0.replay_enable, expected_config0.enable} = data[1:0];
    while (!dfi_init_complete[1] && $realtime - last_release < INIT_LIMIT)
      @(posedge clk_phy);
    if (!dfi_init_complete[1] || init_rise - last_release > INIT_LIMIT)
      note($sformatf("dfi_init_complete low %0.0f ns after the %s", INIT_LIMIT,
                     form == AXI_RESET ? "release of axi_rst_n" : "start of aclk"));
    else if (form == AXI_RESET && init_rise - last_release > latest_axi_init)
      latest_axi_init = init_rise - last_release;
    else if (form != AXI_RESET && init_rise - last_release > latest_init)
      latest_init = init_rise - last_release;
    repeat (8) @(posedge aclk);
    if (feed && !events_fed)
      note("no events fed after the release of rst_phy_n");
    disable fork;
    access(1'b0, STATUS, '0, OKAY, 1'b1, 32'h1);
    access(1'b0, COUNT_0, '0, OKAY, 1'b1, feed ? FED_PULSES : 0);
    if (feed)
      access(1'b0, STICKY, '0, OKAY, 1'b1, 32'h1);
    check_config();
    if (cfg0[1] !== expected_config0)
      note($sformatf("PC0 configuration in the datapath %h, expected %h", cfg0[1], expected_config0));
    if (cfg1[1] !== expected_config1)
      note($sformatf("PC1 configuration in the datapath %h, expected %h", cfg1[1], expected_config1));
    if (axi_rvalid[1] || axi_bvalid[1] || !axi_arready[1] || !axi_awready[1] || !axi_wready[1])
      note("slave not idle after the reset");
    expected_irq = feed && form != AXI_RESET;
    if (axi_irq[1] !== expected_irq)
      note(expected_irq ? "axi_irq low after the reset, with sticky flag 0 set and unmasked"
                        : "axi_irq high after the reset, with every sticky flag clear or masked");

    // Internal probe of the copy, u_regs datapath_ready high when released
    if (release_edges < 0)
      note("clk_d2 logic not released");
    for (int number = 1; number <= release_edges + 6; number++) begin
      copy = copy_after(number);
      if (!ready_probe.exists(number))
        note($sformatf("no probe of datapath_ready after aclk edge %0d", number));
      else if (copy != 2 && ready_probe[number] !== !copy[0])
        note($sformatf("datapath_ready of the register block (internal probe) %b after aclk edge %0d",
                       ready_probe[number], number));
    end
    if (release_edges >= 0 && ready_probe.exists(release_edges + 4))
      copy_release[ready_probe[release_edges + 4] ? 4 : 5]++;
    start_edges = -1;
    release_edges = -1;

    if (miss != "") begin
      failed_trials++;
      stop_failed++;
      stop_failed_at[point]++;
      if (failed_trials <= PRINT_LIMIT)
        $display("ERROR stop trial %0d, %s, %s: %s", stop_trials, point, setting, miss);
    end
  endtask

  task automatic stop_trials_of(input int form, input int kind, input int edge_number);
    for (int level = 0; level < 2; level++) begin
      for (int delay_index = 0; delay_index < STOP_DELAYS; delay_index++) begin
        for (int phase_index = 0; phase_index < PHASES; phase_index++)
          stop_trial(form, kind, edge_number, level[0], delay_index, phase_index);
      end
    end
  endtask

  task automatic in_flight_trials(input int form, input int kind);
    for (int edge_number = 1; edge_number <= STOP_LAST_EDGE[kind]; edge_number++)
      stop_trials_of(form, kind, edge_number);
  endtask

  // RUN
  initial begin
    int last_subset;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random=%d", random_subsets));
    void'($urandom(seed));
    $display("%0d flops take the fall as data, aclk period %0.1f ns, %0d random subsets per edge, seed %0d",
             RACE_FLOPS, aclk_period, random_subsets, seed);
    for (int index = 0; index < RACE_FLOPS; index++)
      $display("- %s", race_name(index));
    last_subset = deterministic_subsets() + random_subsets;

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      for (int edges = 1; edges <= SCENARIO_LAST_EDGE[scenario]; edges++) begin
        for (int number = 0; number < last_subset; number++)
          trial(scenario, edges, number);
      end
    end

    // Stopped aclk: accesses taken at the second to last edge after the
    // start, then those presented during the stop, then those in flight
    for (int kind = 0; kind < STOP_IN_FLIGHT_COUNTER; kind++) begin
      for (int edge_number = 2; edge_number <= STOP_LAST_EDGE[kind]; edge_number++)
        stop_trials_of(ONE_RESET, kind, edge_number);
      stop_trials_of(ONE_RESET, kind, 1);
    end
    for (int kind = STOP_IN_FLIGHT_COUNTER; kind <= STOP_IN_FLIGHT_STATUS; kind++)
      in_flight_trials(ONE_RESET, kind);

    // The other forms of the stop, with a clear of the sticky flags
    // presented during the stop or in flight, and with axi_rst_n also the
    // reset configuration and a configuration write
    for (int form = LATE_RESET; form <= TWO_RESETS_RELEASED; form++) begin
      stop_trials_of(form, STOP_STICKY, 1);
      in_flight_trials(form, STOP_IN_FLIGHT_STICKY);
    end
    stop_trials_of(AXI_RESET, STOP_NO_ACCESS, 1);
    stop_trials_of(AXI_RESET, STOP_AFTER_AXI_RESET, STOP_LAST_EDGE[STOP_AFTER_AXI_RESET]);
    in_flight_trials(AXI_RESET, STOP_IN_FLIGHT_STICKY);
    in_flight_trials(AXI_RESET, STOP_IN_FLIGHT_LATENCY);

    foreach (outcome_count[outcome])
      $display("- %s: %0d trials", outcome, outcome_count[outcome]);
    foreach (failed_at[point])
      $display("- %s: %0d of %0d trials failed", point, failed_at[point], last_subset);
    $display("- clk_d2 rising edges from a fall to its release: %0d at most", most_d2_edges);
    foreach (stop_outcome[outcome])
      $display("- aclk stopped, %s: %0d trials", outcome, stop_outcome[outcome]);
    foreach (stop_failed_at[point])
      $display("- aclk stopped, %s: %0d of %0d trials failed", point, stop_failed_at[point],
               2 * STOP_DELAYS * PHASES);
    foreach (copy_release[number])
      $display("- aclk stopped, copy released at aclk edge %0d after the logic release: %0d trials", number,
               copy_release[number]);
    $display("- aclk stopped, dfi_init_complete %0.1f ns after the start of aclk at most", latest_init);
    $display("- aclk stopped, dfi_init_complete %0.1f ns after the release of axi_rst_n at most", latest_axi_init);
    $display("%0d counter reads answered OKAY from a result taken after the fall", late_results);
    if (late_results == 0)
      $display("ERROR no counter read was answered OKAY from a result taken after the fall");
    $display("%0d of %0d trials failed, %0d of %0d with aclk stopped through the reset", failed_trials,
             trials + stop_trials, stop_failed, stop_trials);
    if (failed_trials == 0 && late_results > 0 && stop_trials > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
