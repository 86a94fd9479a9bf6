`timescale 1ns / 1ps

`define AGENT(pc, action) if ((pc) == 0) u_pc0.action; else u_pc1.action

module gbx_tb;
  import gbx_ref_pkg::*;

  // CLOCKS AND RESETS
  real      period_ns = 1.0;
  real      aclk_stretch = 0.0;
  real      aclk_half = 1.0;
  logic     aclk_held = 1'b0;
  logic     clk_phy = 1'b0;
  logic     aclk = 1'b0;
  logic     scan_clk = 1'b0;
  logic     rst_phy_n = 1'b1;
  logic     dfi_rst_n = 1'b0;
  logic     axi_rst_n = 1'b0;
  longint   cycle = 0;
  logic     dfi_edge = 1'b0;
  realtime  clk_phy_rise = -1.0;
  realtime  dfi_rise_time = -1.0;
  realtime  dfi_fall_time = -1.0;
  realtime  phy_reset_time = -1.0;
  realtime  phy_release_time = -1.0;
  realtime  init_rise_time = -1.0;
  logic     axi_reset_since_release = 1'b0;

  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;
  int       depth = 8;
  logic [31:0] param;

  longint unsigned count_base [2][EVENTS];
  longint unsigned sticky_base [2][EVENTS];

  // DUT PORTS
  logic [127:0] phy0_wr_dq, phy1_wr_dq, phy0_rd_dq, phy1_rd_dq;
  logic [15:0]  phy0_wr_ecc, phy1_wr_ecc, phy0_rd_ecc, phy1_rd_ecc;
  logic [7:0]   phy0_wr_par, phy1_wr_par, phy0_rd_par, phy1_rd_par;
  logic [7:0]   phy0_rd_sev, phy1_rd_sev;
  logic         phy0_wr_valid, phy1_wr_valid, phy0_rd_valid, phy1_rd_valid;
  logic         phy0_derr, phy1_derr;
  logic [511:0] dfi0_wrdata, dfi1_wrdata, dfi0_rddata, dfi1_rddata;
  logic [3:0]   dfi0_wrdata_en, dfi1_wrdata_en, dfi0_rddata_en, dfi1_rddata_en;
  logic [1:0]   dfi0_wrdata_replay, dfi1_wrdata_replay;
  logic [3:0]   dfi0_rddata_valid, dfi1_rddata_valid;
  logic [1:0]   dfi0_rddata_poison, dfi1_rddata_poison;
  logic [1:0]   dfi0_rpl_valid, dfi1_rpl_valid;
  logic [15:0]  dfi0_rpl_index, dfi1_rpl_index;
  logic         dfi0_rpl_ready, dfi1_rpl_ready;
  logic         dfi_clk;
  logic         dfi_init_complete;
  logic [11:0]  axi_awaddr, axi_araddr;
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  logic [31:0]  axi_wdata, axi_rdata;
  logic [3:0]   axi_wstrb;
  logic [1:0]   axi_bresp, axi_rresp;
  logic         axi_irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  shannon_gbx dut (
    .clk_phy            (clk_phy),
    .rst_phy_n          (rst_phy_n),
    .phy0_wr_dq         (phy0_wr_dq),
    .phy0_wr_ecc        (phy0_wr_ecc),
    .phy0_wr_par        (phy0_wr_par),
    .phy0_wr_valid      (phy0_wr_valid),
    .phy0_rd_dq         (phy0_rd_dq),
    .phy0_rd_ecc        (phy0_rd_ecc),
    .phy0_rd_par        (phy0_rd_par),
    .phy0_rd_sev        (phy0_rd_sev),
    .phy0_rd_valid      (phy0_rd_valid),
    .phy0_derr          (phy0_derr),
    .phy1_wr_dq         (phy1_wr_dq),
    .phy1_wr_ecc        (phy1_wr_ecc),
    .phy1_wr_par        (phy1_wr_par),
    .phy1_wr_valid      (phy1_wr_valid),
    .phy1_rd_dq         (phy1_rd_dq),
    .phy1_rd_ecc        (phy1_rd_ecc),
    .phy1_rd_par        (phy1_rd_par),
    .phy1_rd_sev        (phy1_rd_sev),
    .phy1_rd_valid      (phy1_rd_valid),
    .phy1_derr          (phy1_derr),
    .dfi0_wrdata        (dfi0_wrdata),
    .dfi0_wrdata_en     (dfi0_wrdata_en),
    .dfi0_wrdata_replay (dfi0_wrdata_replay),
    .dfi0_rddata_en     (dfi0_rddata_en),
    .dfi0_rddata        (dfi0_rddata),
    .dfi0_rddata_valid  (dfi0_rddata_valid),
    .dfi0_rddata_poison (dfi0_rddata_poison),
    .dfi0_rpl_valid     (dfi0_rpl_valid),
    .dfi0_rpl_index     (dfi0_rpl_index),
    .dfi0_rpl_ready     (dfi0_rpl_ready),
    .dfi1_wrdata        (dfi1_wrdata),
    .dfi1_wrdata_en     (dfi1_wrdata_en),
    .dfi1_wrdata_replay (dfi1_wrdata_replay),
    .dfi1_rddata_en     (dfi1_rddata_en),
    .dfi1_rddata        (dfi1_rddata),
    .dfi1_rddata_valid  (dfi1_rddata_valid),
    .dfi1_rddata_poison (dfi1_rddata_poison),
    .dfi1_rpl_valid     (dfi1_rpl_valid),
    .dfi1_rpl_index     (dfi1_rpl_index),
    .dfi1_rpl_ready     (dfi1_rpl_ready),
    .dfi_clk            (dfi_clk),
    .dfi_rst_n          (dfi_rst_n),
    .dfi_init_complete  (dfi_init_complete),
    .aclk               (aclk),
    .axi_rst_n          (axi_rst_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_irq            (axi_irq),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  gbx_channel_agent #(.PC(0)) u_pc0 (
    .clk_phy           (clk_phy),
    .cycle             (cycle),
    .dfi_edge          (dfi_edge),
    .rst_phy_n         (rst_phy_n),
    .dfi_rst_n         (dfi_rst_n),
    .dfi_init_complete (dfi_init_complete),
    .phy_wr_dq         (phy0_wr_dq),
    .phy_wr_ecc        (phy0_wr_ecc),
    .phy_wr_par        (phy0_wr_par),
    .phy_wr_valid      (phy0_wr_valid),
    .phy_rd_dq         (phy0_rd_dq),
    .phy_rd_ecc        (phy0_rd_ecc),
    .phy_rd_par        (phy0_rd_par),
    .phy_rd_sev        (phy0_rd_sev),
    .phy_rd_valid      (phy0_rd_valid),
    .phy_derr          (phy0_derr),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata_replay (dfi0_wrdata_replay),
    .dfi_rddata_en     (dfi0_rddata_en),
    .dfi_rddata        (dfi0_rddata),
    .dfi_rddata_valid  (dfi0_rddata_valid),
    .dfi_rddata_poison (dfi0_rddata_poison),
    .dfi_rpl_valid     (dfi0_rpl_valid),
    .dfi_rpl_index     (dfi0_rpl_index),
    .dfi_rpl_ready     (dfi0_rpl_ready)
  );

  gbx_channel_agent #(.PC(1)) u_pc1 (
    .clk_phy           (clk_phy),
    .cycle             (cycle),
    .dfi_edge          (dfi_edge),
    .rst_phy_n         (rst_phy_n),
    .dfi_rst_n         (dfi_rst_n),
    .dfi_init_complete (dfi_init_complete),
    .phy_wr_dq         (phy1_wr_dq),
    .phy_wr_ecc        (phy1_wr_ecc),
    .phy_wr_par        (phy1_wr_par),
    .phy_wr_valid      (phy1_wr_valid),
    .phy_rd_dq         (phy1_rd_dq),
    .phy_rd_ecc        (phy1_rd_ecc),
    .phy_rd_par        (phy1_rd_par),
    .phy_rd_sev        (phy1_rd_sev),
    .phy_rd_valid      (phy1_rd_valid),
    .phy_derr          (phy1_derr),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata_replay (dfi1_wrdata_replay),
    .dfi_rddata_en     (dfi1_rddata_en),
    .dfi_rddata        (dfi1_rddata),
    .dfi_rddata_valid  (dfi1_rddata_valid),
    .dfi_rddata_poison (dfi1_rddata_poison),
    .dfi_rpl_valid     (dfi1_rpl_valid),
    .dfi_rpl_index     (dfi1_rpl_index),
    .dfi_rpl_ready     (dfi1_rpl_ready)
  );

  gbx_axi_master u_axi (
    .aclk        (aclk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void pass(string message);
    $display("ok    %s", message);
  endfunction

  function automatic int total_errors();
    return errors + u_pc0.errors + u_pc1.errors + u_axi.errors;
  endfunction

  task automatic finish_bench();
    $display("%0d check(s) failed in test %s", total_errors(), test_name);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_phy = ~clk_phy;
    end
  end

  // aclk is asynchronous: it starts off the clk_phy grid, a test can stretch
  // one high phase to move it further, or run it slower than clk_d2. A test
  // can also hold it low after a low phase, and it rises at once on release.
  initial begin
    #0.37;
    forever begin
      #(aclk_half + aclk_stretch);
      aclk_stretch = 0.0;
      aclk = 1'b0;
      #(aclk_half);
      wait (!aclk_held);
      aclk = 1'b1;
    end
  end

  // scan_clk keeps running in functional mode, where test_mode must hold it
  // away from every flop. It is offset from the clk_phy grid.
  initial begin
    #0.13;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge clk_phy) begin
    cycle = cycle + 1;
    clk_phy_rise = $realtime;
    #0.1;
    dfi_edge = dfi_rise_time == clk_phy_rise;
  end

  // CLOCK AND RESET MONITORS
  // From a random start the dividers may pulse before the reset has acted,
  // so the clock is judged from the first release on
  logic released = 1'b0;

  always @(posedge dfi_clk) begin
    if (released && $realtime != clk_phy_rise)
      fail("dfi_clk rose away from a clk_phy rising edge");
    if (released && dfi_fall_time >= 0.0 && $realtime - dfi_fall_time < 2.0 * period_ns - 0.001)
      fail($sformatf("dfi_clk low phase of %0.3f ns", $realtime - dfi_fall_time));
    if (!rst_phy_n && $realtime > phy_reset_time + 8.0 * period_ns + 0.001)
      fail("dfi_clk rose more than 8 clk_phy cycles into rst_phy_n");
    dfi_rise_time = $realtime;
  end

  always @(negedge dfi_clk) begin
    automatic realtime high = $realtime - dfi_rise_time;
    if (released && dfi_rise_time >= 0.0 && (high < 2.0 * period_ns - 0.001 || high > 2.0 * period_ns + 0.001))
      fail($sformatf("dfi_clk high phase of %0.3f ns", high));
    if (!rst_phy_n && $realtime > phy_reset_time + 8.0 * period_ns + 0.001)
      fail("dfi_clk fell more than 8 clk_phy cycles into rst_phy_n");
    dfi_fall_time = $realtime;
  end

  always @(negedge rst_phy_n) begin
    phy_reset_time = $realtime;
    #0.01;
    if (dfi_init_complete || dfi0_rddata_valid != 0 || dfi1_rddata_valid != 0 || dfi0_rpl_valid != 0
        || dfi1_rpl_valid != 0 || phy0_wr_valid || phy1_wr_valid)
      fail("control outputs not forced low at once by rst_phy_n");
  end

  // The start value of rst_phy_n is no release
  // A later rst_phy_n is judged from its own release, and one with aclk held
  // low by the test that holds it
  always @(posedge rst_phy_n) begin
    if ($realtime > 0.0) begin
      automatic realtime release_time = $realtime;
      automatic logic aclk_stopped = aclk_held;
      released = 1'b1;
      phy_release_time = release_time;
      axi_reset_since_release = !axi_rst_n;
      #100.0;
      if (rst_phy_n && phy_release_time == release_time && !axi_reset_since_release && !aclk_stopped
          && !dfi_init_complete)
        fail("dfi_init_complete did not rise within 100 ns of the rst_phy_n release");
    end
  end

  always @(negedge axi_rst_n)
    axi_reset_since_release = 1'b1;

  always @(posedge dfi_init_complete)
    init_rise_time = $realtime;

  // DFI outputs are timed to dfi_clk, so they change only at its edges
  logic [1083:0] dfi_outputs = '0;
  logic [1083:0] dfi_outputs_before = '0;

  always @(posedge clk_phy) begin
    #0.15;
    dfi_outputs = {dfi_init_complete, dfi0_rddata_valid, dfi0_rddata_poison, dfi0_rpl_valid, dfi0_rpl_index,
                   dfi1_rddata_valid, dfi1_rddata_poison, dfi1_rpl_valid, dfi1_rpl_index, dfi0_rddata,
                   dfi1_rddata};
    if (!dfi_edge && rst_phy_n && phy_reset_time < $realtime - period_ns
        && dfi_outputs != dfi_outputs_before)
      fail("DFI outputs changed at a clk_phy edge without a dfi_clk edge");
    if (!rst_phy_n && dfi_init_complete)
      fail("dfi_init_complete high during rst_phy_n");
    dfi_outputs_before = dfi_outputs;
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_phy);
    #0.3;
  endtask

  task automatic wait_dfi_edges(int count);
    repeat (count) begin
      do begin
        @(posedge clk_phy);
        #0.3;
      end while (!dfi_edge);
    end
  endtask

  task automatic wait_aclk(int count);
    repeat (count) @(posedge aclk);
    #0.2;
  endtask

  function automatic logic agents_idle();
    return u_pc0.idle() && u_pc1.idle();
  endfunction

  task automatic wait_idle(int limit = 40000);
    int waited = 0;
    while (!agents_idle() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail("traffic did not drain");
    wait_cycles(24);
  endtask

  // AGENT ACCESS
  function automatic int next_seq(int pc);
    return pc == 0 ? u_pc0.replay.next_seq : u_pc1.replay.next_seq;
  endfunction

  function automatic tally_t totals(int pc);
    return pc == 0 ? u_pc0.totals() : u_pc1.totals();
  endfunction

  function automatic longint unsigned total(int pc, int i);
    tally_t now = totals(pc);
    return now[i];
  endfunction

  function automatic void traffic(int pc, int writes, int reads, int write_percent = 100,
                                  int read_percent = 100);
    `AGENT(pc, writes_left = writes);
    `AGENT(pc, reads_left = reads);
    `AGENT(pc, write_percent = write_percent);
    `AGENT(pc, read_percent = read_percent);
  endfunction

  function automatic void stop_traffic();
    for (int pc = 0; pc < 2; pc++) begin
      traffic(pc, 0, 0);
      `AGENT(pc, derr_percent = 0);
      `AGENT(pc, commands.delete());
    end
  endfunction

  // Looks up a burst by its sequence number in the agent's recent history
  function automatic logic find_burst(int pc, int seq, output logic [31:0] launch, output int source,
                                      output logic miss, output logic poison);
    int size = pc == 0 ? u_pc0.history.size() : u_pc1.history.size();
    for (int i = size - 1; i >= 0; i--) begin
      int item_seq = pc == 0 ? u_pc0.history[i].seq : u_pc1.history[i].seq;
      if (item_seq == seq) begin
        launch = 32'(pc == 0 ? u_pc0.history[i].launch : u_pc1.history[i].launch);
        source = pc == 0 ? u_pc0.history[i].source : u_pc1.history[i].source;
        miss = pc == 0 ? u_pc0.history[i].miss : u_pc1.history[i].miss;
        poison = pc == 0 ? u_pc0.history[i].poison : u_pc1.history[i].poison;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int phase_of(longint edge_number);
    longint reference = u_pc0.last_dfi_edge;
    int phase = int'((edge_number - reference) % 4);
    return phase < 0 ? phase + 4 : phase;
  endfunction

  // REGISTER ACCESS
  // Every access goes through one server process, so the simulator builds
  // the bus tasks once instead of once per call.
  typedef enum {
    OP_READ,
    OP_WRITE,
    OP_CHECK_EVENTS,
    OP_CLEAR_EVENTS,
    OP_REBASE_EVENTS
  } operation_t;

  operation_t  op_kind;
  logic [11:0] op_address;
  logic [31:0] op_data;
  logic [3:0]  op_strobe;
  logic [1:0]  op_want;
  int          op_limit;
  int          op_address_delay;
  int          op_data_delay;
  int          op_pc;
  string       op_label;
  logic [31:0] op_result;
  int          op_started = 0;
  int          op_finished = 0;

  task automatic request(operation_t kind, logic [11:0] address = '0, logic [31:0] data = '0,
                         logic [3:0] strobe = 4'hF, logic [1:0] want = RESP_OKAY, int limit = 0,
                         int pc = 0, string label = "", int address_delay = 0, int data_delay = 0);
    wait (op_started == op_finished);
    op_kind = kind;
    op_address = address;
    op_data = data;
    op_strobe = strobe;
    op_want = want;
    op_limit = limit;
    op_pc = pc;
    op_label = label;
    op_address_delay = address_delay;
    op_data_delay = data_delay;
    op_started++;
    wait (op_started == op_finished);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [1:0] want = RESP_OKAY,
                           logic [3:0] strobe = 4'hF, int limit = 0);
    request(OP_WRITE, address, data, strobe, want, limit);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = RESP_OKAY,
                          input int limit = 4);
    request(OP_READ, address, '0, 4'hF, want, limit);
    data = op_result;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1,
                            logic [1:0] want = RESP_OKAY, int limit = 4);
    request(OP_READ, address, '0, 4'hF, want, limit);
    if ((op_result & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, op_result, value, mask));
  endtask

  task automatic check_events(int pc, string label);
    request(OP_CHECK_EVENTS, '0, '0, 4'hF, RESP_OKAY, 0, pc, label);
  endtask

  task automatic clear_events(int pc);
    request(OP_CLEAR_EVENTS, '0, '0, 4'hF, RESP_OKAY, 0, pc);
  endtask

  // Takes the counters as they stand after a reset whose edge-exact effect on
  // counting is not defined
  task automatic rebase_events(int pc);
    request(OP_REBASE_EVENTS, '0, '0, 4'hF, RESP_OKAY, 0, pc);
  endtask

  task automatic serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want,
                             int limit, int address_delay = 0, int data_delay = 0);
    logic [1:0] response;
    int cycles;
    u_axi.write(address, data, strobe, response, cycles, address_delay, data_delay);
    if (response !== want)
      fail($sformatf("write %h to %h answered %b, expected %b", data, address, response, want));
    if (limit > 0 && cycles > limit)
      fail($sformatf("write to %h took %0d aclk cycles, the limit is %0d", address, cycles, limit));
  endtask

  task automatic serve_read(logic [11:0] address, logic [1:0] want, int limit, output logic [31:0] data);
    logic [1:0] response;
    int cycles;
    u_axi.read(address, data, response, cycles);
    if (response !== want)
      fail($sformatf("read of %h answered %b, expected %b", address, response, want));
    if (want == RESP_SLVERR && data !== 32'h0)
      fail($sformatf("read of %h answered SLVERR with data %h", address, data));
    if (limit > 0 && cycles > limit)
      fail($sformatf("read of %h took %0d aclk cycles, the limit is %0d", address, cycles, limit));
  endtask

  // EVENT COUNTERS
  task automatic serve_check_events(int pc, string label);
    tally_t now = totals(pc);
    logic [31:0] data;
    logic [EVENTS-1:0] sticky = '0;
    string seen = "";
    logic clean = 1'b1;
    for (int i = 0; i < EVENTS; i++) begin
      longint unsigned want = now[i] - count_base[pc][i];
      if (want > 64'hFFFF)
        want = 64'hFFFF;
      if (now[i] > sticky_base[pc][i])
        sticky[i] = 1'b1;
      serve_read(reg_count(pc, i), RESP_OKAY, 24, data);
      if (data !== 32'(want)) begin
        fail($sformatf("%s: pc%0d %s counter reads %0d, expected %0d", label, pc, event_name(i), data, want));
        clean = 1'b0;
      end
      if (want != 0)
        seen = {seen, $sformatf(" %s=%0d", event_name(i), want)};
    end
    serve_read(reg_sticky(pc), RESP_OKAY, 24, data);
    if (data !== 32'(sticky)) begin
      fail($sformatf("%s: pc%0d STICKY reads %h, expected %h", label, pc, data, sticky));
      clean = 1'b0;
    end
    if (clean)
      pass($sformatf("%s: pc%0d counters and sticky flags match:%s", label, pc,
                     seen == "" ? " none" : seen));
  endtask

  task automatic serve_clear_events(int pc);
    tally_t now = totals(pc);
    for (int i = 0; i < EVENTS; i++)
      serve_write(reg_count(pc, i), 32'h0, 4'hF, RESP_OKAY, 24);
    serve_write(reg_sticky(pc), 32'h3FFF, 4'hF, RESP_OKAY, 24);
    for (int i = 0; i < EVENTS; i++) begin
      count_base[pc][i] = now[i];
      sticky_base[pc][i] = now[i];
    end
  endtask

  task automatic serve_rebase_events(int pc);
    tally_t now = totals(pc);
    logic [31:0] data;
    logic [31:0] sticky;
    serve_read(reg_sticky(pc), RESP_OKAY, 24, sticky);
    for (int i = 0; i < EVENTS; i++) begin
      serve_read(reg_count(pc, i), RESP_OKAY, 24, data);
      count_base[pc][i] = now[i] - data;
      sticky_base[pc][i] = sticky[i] ? now[i] - 1 : now[i];
    end
  endtask

  initial begin
    forever begin
      wait (op_started != op_finished);
      case (op_kind)
        OP_READ:          serve_read(op_address, op_want, op_limit, op_result);
        OP_WRITE:         serve_write(op_address, op_data, op_strobe, op_want, op_limit, op_address_delay,
                                      op_data_delay);
        OP_CHECK_EVENTS:  serve_check_events(op_pc, op_label);
        OP_CLEAR_EVENTS:  serve_clear_events(op_pc);
        default:          serve_rebase_events(op_pc);
      endcase
      op_finished = op_started;
    end
  end

  task automatic set_ctrl(int pc, logic [31:0] value);
    reg_write(reg_ctrl(pc), value);
    `AGENT(pc, enable = value[0]);
    `AGENT(pc, replay.replay_enable = value[1]);
  endtask

  // Latency changes are made with the channel idle and given time to apply
  task automatic set_rd_latency(int pc, int value);
    reg_write(reg_rd_latency(pc), 32'(value));
    `AGENT(pc, rd_latency = value);
    wait_cycles(48);
  endtask

  task automatic set_derr_latency(int pc, int value);
    wait_cycles(40);
    reg_write(reg_derr_latency(pc), 32'(value));
    `AGENT(pc, derr_latency = value);
    wait_cycles(48);
  endtask

  function automatic void zero_bases(int pc);
    for (int i = 0; i < EVENTS; i++) begin
      count_base[pc][i] = 0;
      sticky_base[pc][i] = 0;
    end
  endfunction

  task automatic expect_irq(logic value, string label, int limit = 8);
    int waited = 0;
    while (axi_irq !== value && waited <= limit) begin
      wait_aclk(1);
      waited++;
    end
    if (axi_irq !== value)
      fail($sformatf("%s: axi_irq is %b after %0d aclk cycles, expected %b", label, axi_irq, limit, value));
    else
      pass($sformatf("%s: axi_irq %b after %0d aclk cycles", label, value, waited));
  endtask

  // Each mask bit against its flag
  task automatic irq_sweep(string label);
    for (int pc = 0; pc < 2; pc++) begin
      for (int i = 0; i < EVENTS; i++) begin
        logic want = total(pc, i) > sticky_base[pc][i];
        reg_write(reg_irq_mask(pc), 32'(1 << i));
        wait_aclk(9);
        if (axi_irq !== want)
          fail($sformatf("%s: pc%0d IRQ_MASK bit %s alone gives axi_irq %b, its flag is %b", label, pc,
                         event_name(i), axi_irq, want));
      end
      reg_write(reg_irq_mask(pc), 32'h0);
    end
    pass($sformatf("%s: every IRQ_MASK bit alone follows its sticky flag", label));
  endtask

  // RESETS
  task automatic release_dfi_reset_after(int length);
    wait_dfi_edges(length);
    dfi_rst_n = 1'b1;
  endtask

  // An asynchronous clear in simulation acts on an edge, so rst_phy_n falls
  // just after time 0, before any clock edge, whatever the start state
  task automatic power_up();
    #0.05;
    rst_phy_n = 1'b0;
    dfi_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (20) @(posedge clk_phy);
    #0.3;
    if (dfi_init_complete || dfi0_rddata_valid != 0 || dfi1_rddata_valid != 0 || dfi0_rpl_valid != 0
        || dfi1_rpl_valid != 0 || phy0_wr_valid || phy1_wr_valid || axi_bvalid || axi_rvalid || axi_irq)
      fail("a control output is active during the power-up reset");
    wait_aclk(1);
    axi_rst_n = 1'b1;
    wait_cycles(4);
    #0.3;
    rst_phy_n = 1'b1;
    release_dfi_reset_after(40);
    wait_init();
    wait_dfi_edges(2);
  endtask

  task automatic wait_init();
    int waited = 0;
    while (!dfi_init_complete && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!dfi_init_complete)
      fail("dfi_init_complete never rose");
  endtask

  // Asserts rst_phy_n a fraction of a cycle after an edge and holds it for a
  // whole number of clk_phy cycles. The fraction stays clear of the bench's
  // own sampling points early in the cycle.
  task automatic phy_reset(int length, real fraction);
    @(posedge clk_phy);
    #(fraction * period_ns);
    rst_phy_n = 1'b0;
    stop_traffic();
    repeat (length) @(posedge clk_phy);
    #(fraction * period_ns);
    rst_phy_n = 1'b1;
    zero_bases(0);
    zero_bases(1);
  endtask

  // An access in flight is dropped without its response
  task automatic axi_reset(int length, logic at_once = 1'b0);
    u_axi.cut = 1'b1;
    u_axi.abandon();
    if (!at_once)
      wait_aclk(1);
    axi_rst_n = 1'b0;
    wait_aclk(length);
    axi_rst_n = 1'b1;
    u_axi.cut = 1'b0;
    u_axi.aligned_time = $realtime;
  endtask

  // CASES: WORKLOAD
  task automatic test_workload();
    int bursts = 3000;
    longint start;
    int window = 4800;
    real lowest = 1.0e9;
    for (int pc = 0; pc < 2; pc++)
      traffic(pc, bursts, bursts);
    start = cycle;
    u_pc0.window_start = start + 200;
    u_pc0.window_end = start + 200 + window;
    u_pc1.window_start = start + 200;
    u_pc1.window_end = start + 200 + window;
    wait_idle();
    for (int pc = 0; pc < 2; pc++) begin
      int writes = pc == 0 ? u_pc0.window_writes : u_pc1.window_writes;
      int reads = pc == 0 ? u_pc0.window_reads : u_pc1.window_reads;
      real write_rate = writes * 256.0 / (window * period_ns);
      real read_rate = reads * 256.0 / (window * period_ns);
      int all_writes = pc == 0 ? u_pc0.write_bursts : u_pc1.write_bursts;
      int all_reads = pc == 0 ? u_pc0.read_bursts : u_pc1.read_bursts;
      $display("pc%0d write %0.1f Gb/s, read %0.1f Gb/s over %0d ns; %0d writes and %0d reads checked",
               pc, write_rate, read_rate, window, all_writes, all_reads);
      if (all_writes != bursts || all_reads != bursts)
        fail($sformatf("pc%0d completed %0d writes and %0d reads of %0d", pc, all_writes, all_reads, bursts));
      if (write_rate < lowest)
        lowest = write_rate;
      if (read_rate < lowest)
        lowest = read_rate;
    end
    if (lowest < 128.0)
      fail($sformatf("lowest stream throughput %0.1f Gb/s, below one burst per clk_d2 cycle", lowest));
    else
      pass("all four streams at one burst per clk_d2 cycle");
    $display("FIGURE throughput_gbps %0.1f", lowest);
    check_events(0, "workload");
    check_events(1, "workload");
    expect_irq(1'b0, "workload without errors");
  endtask

  // CASES: ECC
  task automatic check_model();
    logic [7:0] listed [13] = '{8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'hE0,
                                8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7};
    int listed_index [13] = '{0, 1, 2, 3, 4, 55, 56, 57, 58, 59, 60, 61, 62};
    logic bad = 1'b0;
    phy_burst_t clean = encode_burst(u_pc0.random_burst(), 1'b0);
    triple_t triple = MISCORRECTING_TRIPLE;
    for (int i = 0; i < 13; i++)
      if (COLUMNS[listed_index[i]] != listed[i]) begin
        fail($sformatf("model column h[%0d] = %h, listed as %h", listed_index[i], COLUMNS[listed_index[i]],
                       listed[i]));
        bad = 1'b1;
      end
    if (COLUMNS[63] != 8'h8F)
      bad = 1'b1;
    for (int j = 0; j < 8; j++)
      if ($countones(ROWS[j]) != 26) begin
        fail($sformatf("model row %0d has %0d data bits", j, $countones(ROWS[j])));
        bad = 1'b1;
      end
    for (int i = 0; i < 64; i++)
      for (int k = i + 1; k < 64; k++)
        if (COLUMNS[i] == COLUMNS[k])
          bad = 1'b1;
    // One loop over all 288 positions, too long for the compiler to unroll
    for (int position = 0; position < LANES * 72; position++) begin
      int k = position / 72;
      int bit_number = position % 72;
      decoded_t result = decode(bit_number < 64 ? flip_data_bit(clean, k, bit_number)
                                                : flip_check_bit(clean, k, bit_number - 64));
      if (result.poison || result.data != clean.data || !result.events[EV_CORRECTED])
        bad = 1'b1;
    end
    for (int pair = 0; pair < LANES * 72; pair++) begin
      int k = pair / 72;
      int first = pair % 64;
      decoded_t result = decode(flip_data_bit(flip_data_bit(clean, k, first), k, (first + 1 + pair % 61) % 64));
      if (!result.poison || !result.events[EV_UNCORRECTABLE])
        bad = 1'b1;
    end
    if (!triple_miscorrects(triple))
      bad = 1'b1;
    if (bad)
      fail("reference model does not meet the code's definition");
    else
      pass($sformatf("model: listed columns match, rows of 26, 288 single errors corrected, doubles detected, miscorrecting triple %0d %0d %0d reads as %0d",
                     triple.first, triple.second, triple.third, triple.miscorrected));
  endtask

  // One read with the given error; the model's verdict is compared with
  // what the case intends before the DUT is judged against the model
  task automatic ecc_case(int pc, string label, phy_burst_t flip, sev_t sev, logic want_poison,
                          events_t want_events);
    phy_burst_t sample = encode_burst(u_pc0.random_burst(), 1'b0);
    decoded_t verdict;
    sample.data ^= flip.data;
    sample.ecc ^= flip.ecc;
    sample.par ^= flip.par;
    sample.sev = sev;
    verdict = decode(sample);
    if (verdict.poison !== want_poison || verdict.events !== want_events)
      fail($sformatf("%s: model gives poison %b events %b, the case intends %b %b", label, verdict.poison,
                     verdict.events, want_poison, want_events));
    `AGENT(pc, push_plan(0, flip, sev));
    `AGENT(pc, push_command(2'b00, 2'b00, 2'b01));
    wait_idle();
    check_events(pc, label);
  endtask

  // SINGLE ERROR SWEEP
  // Reads return in order, so each delivered burst takes the next label.
  // The poison check runs ahead of the agent's own so that a failure names
  // the bits.
  string sweep_labels [2][$];

  function automatic void sweep_check(int pc, logic [3:0] valid, logic [1:0] poison);
    for (int s = 0; s < 2; s++)
      if (valid[2*s] && sweep_labels[pc].size() != 0) begin
        string label = sweep_labels[pc].pop_front();
        if (poison[s])
          fail($sformatf("%s: single errors delivered poisoned", label));
      end
  endfunction

  always @(posedge clk_phy) begin
    #0.15;
    if (dfi_edge) begin
      sweep_check(0, dfi0_rddata_valid, dfi0_rddata_poison);
      sweep_check(1, dfi1_rddata_valid, dfi1_rddata_poison);
    end
  end

  // Every data bit and every check bit of each codeword takes a single error,
  // one bit in each of the four codewords of a burst. Codeword k is shifted
  // by k UI, so every parity mismatch has a UI and group of its own.
  task automatic single_error_sweep();
    phy_burst_t sample = encode_burst(u_pc0.random_burst(), 1'b0);
    events_t corrected = events_t'((1 << EV_CORRECTED) | (1 << EV_RD_PARITY));
    for (int pc = 0; pc < 2; pc++) begin
      for (int n = 0; n < 72; n++) begin
        phy_burst_t flip = '0;
        phy_burst_t received;
        decoded_t verdict;
        string label;
        if (n < 64) begin
          for (int k = 0; k < LANES; k++)
            flip = flip_data_bit(flip, k, (n + 8 * k) % 64);
          label = $sformatf("pc%0d data bits %0d %0d %0d %0d of codewords 0 to 3", pc, n, (n + 8) % 64,
                            (n + 16) % 64, (n + 24) % 64);
        end else begin
          for (int k = 0; k < LANES; k++)
            flip = flip_check_bit(flip, k, (n + k) % 8);
          label = $sformatf("pc%0d check bits %0d %0d %0d %0d of codewords 0 to 3", pc, n % 8, (n + 1) % 8,
                            (n + 2) % 8, (n + 3) % 8);
        end
        received = sample;
        received.data ^= flip.data;
        received.ecc ^= flip.ecc;
        verdict = decode(received);
        if (verdict.poison || verdict.events !== corrected || verdict.data !== sample.data)
          fail($sformatf("%s: model gives poison %b events %b", label, verdict.poison, verdict.events));
        `AGENT(pc, push_plan(0, flip, '0));
        sweep_labels[pc].push_back(label);
      end
      for (int i = 0; i < 36; i++)
        `AGENT(pc, push_command(2'b00, 2'b00, 2'b11));
    end
    wait_idle();
    for (int pc = 0; pc < 2; pc++) begin
      if (sweep_labels[pc].size() != 0)
        fail($sformatf("pc%0d sweep: %0d reads not delivered", pc, sweep_labels[pc].size()));
      sweep_labels[pc].delete();
      check_events(pc, "single error at every data and check bit");
    end
  endtask

  task automatic test_ecc();
    phy_burst_t none = '0;
    phy_burst_t flip;
    triple_t triple = MISCORRECTING_TRIPLE;
    events_t corrected = events_t'((1 << EV_CORRECTED) | (1 << EV_RD_PARITY));
    check_model();

    for (int pc = 0; pc < 2; pc++) begin
      ecc_case(pc, "clean read", none, '0, 1'b0, '0);
      ecc_case(pc, "single data bit error delivered clean", flip_data_bit(none, 2, 45), '0, 1'b0, corrected);
      ecc_case(pc, "single check bit error delivered clean", flip_check_bit(none, 1, 6), '0, 1'b0, corrected);
      flip = flip_data_bit(flip_data_bit(none, 0, 9), 1, 9);
      ecc_case(pc, "single errors in two codewords of one parity group", flip, '0, 1'b0,
               events_t'(1 << EV_CORRECTED));
      flip = flip_data_bit(flip_data_bit(none, 3, 17), 3, 50);
      ecc_case(pc, "two bits in one codeword poisoned", flip, '0, 1'b1,
               events_t'((1 << EV_UNCORRECTABLE) | (1 << EV_RD_PARITY)));
      flip = none;
      flip.par[5] = 1'b1;
      ecc_case(pc, "parity-only error poisoned", flip, '0, 1'b1, events_t'(1 << EV_RD_PARITY));
      flip = flip_data_bit(none, 1, 20);
      flip.par[2 * 2 + 0] = 1'b1;
      ecc_case(pc, "corrected bit with its parity mismatch hidden poisoned", flip, '0, 1'b1,
               events_t'(1 << EV_CORRECTED));
      flip = flip_data_bit(flip_data_bit(flip_data_bit(none, 2, triple.first), 2, triple.second), 2,
                           triple.third);
      ecc_case(pc, "severity 11 with a miscorrected three-bit error poisoned", flip, severity_lines(2, 2'b11),
               1'b1, events_t'((1 << EV_CORRECTED) | (1 << EV_RD_PARITY) | (1 << EV_SEV_UNCORRECTED)));
      ecc_case(pc, "severity 01 counted", none, severity_lines(0, 2'b01), 1'b0, events_t'(1 << EV_SEV_SINGLE));
      ecc_case(pc, "severity 10 counted", none, severity_lines(3, 2'b10) | sev_t'(16'h0100), 1'b0,
               events_t'(1 << EV_SEV_MULTI) | events_t'(1 << EV_SEV_SINGLE));
      ecc_case(pc, "severity 11 alone poisoned", none, severity_lines(1, 2'b11), 1'b1,
               events_t'(1 << EV_SEV_UNCORRECTED));
    end

    single_error_sweep();

    irq_sweep("flags of the ECC cases");

    // Clear, and the sticky flags as RW1C
    reg_write(reg_sticky(0), 32'h0000_0001, RESP_OKAY, 4'hF, 24);
    sticky_base[0][EV_CORRECTED] = total(0, EV_CORRECTED);
    check_events(0, "STICKY bit 0 cleared alone");
    reg_write(reg_count(0, EV_CORRECTED), 32'h1234, RESP_OKAY, 4'hF, 24);
    count_base[0][EV_CORRECTED] = total(0, EV_CORRECTED);
    check_events(0, "CORRECTED counter cleared alone");

    // Interrupt and mask
    expect_irq(1'b0, "sticky flags set, mask 0");
    reg_write(reg_irq_mask(0), 32'h0000_0001);
    expect_irq(1'b0, "mask on a cleared flag");
    reg_write(reg_irq_mask(0), 32'h0000_2000);
    expect_irq(1'b1, "mask on SEV_UNCORRECTED");
    reg_write(reg_sticky(0), 32'h0000_2000, RESP_OKAY, 4'hF, 24);
    sticky_base[0][EV_SEV_UNCORRECTED] = total(0, EV_SEV_UNCORRECTED);
    expect_irq(1'b0, "flag cleared under its mask");
    reg_write(reg_irq_mask(1), 32'h0000_0002);
    expect_irq(1'b1, "pc1 flag under pc1 mask");
    reg_write(reg_irq_mask(1), 32'h0);
    expect_irq(1'b0, "pc1 mask removed");
    ecc_case(0, "error while masked in", flip_data_bit(none, 0, 0), '0, 1'b0, corrected);
    reg_write(reg_irq_mask(0), 32'h0000_0001);
    expect_irq(1'b1, "new CORRECTED flag under the mask");
    clear_events(0);
    clear_events(1);
    expect_irq(1'b0, "all flags cleared");
    check_events(0, "after clear");
    check_events(1, "after clear");
    reg_write(reg_irq_mask(0), 32'h0);
  endtask

  // CASES: REPLAY
  task automatic replay_phase(int pc, int slot, ref logic [3:0] phases);
    int seq;
    logic [31:0] launch;
    logic [31:0] reissue_launch;
    int source;
    logic miss;
    logic poison;
    int derr_latency = pc == 0 ? u_pc0.derr_latency : u_pc1.derr_latency;
    logic found = 1'b0;
    longint derr_edge;
    int phase;
    wait_dfi_edges(1);
    seq = next_seq(pc) + slot;
    `AGENT(pc, derr_hold[seq] = 0);
    `AGENT(pc, auto_replay = 1'b1);
    traffic(pc, 24, 0);
    wait_idle();
    `AGENT(pc, derr_hold.delete(seq));
    void'(find_burst(pc, seq, launch, source, miss, poison));
    derr_edge = longint'(launch) + derr_latency;
    phase = phase_of(derr_edge);
    for (int s = seq + 1; s < next_seq(pc); s++) begin
      logic [31:0] candidate;
      if (find_burst(pc, s, candidate, source, miss, poison) && source == seq) begin
        reissue_launch = candidate;
        found = 1'b1;
      end
    end
    if (!found)
      fail($sformatf("pc%0d: burst %0d was not reissued", pc, seq));
    else if (reissue_launch - derr_edge < REPLAY_BUDGET || reissue_launch - derr_edge > REPLAY_BUDGET + 1)
      fail($sformatf("pc%0d: bench marked the slot launched at X + %0d, not the earliest one the budget allows",
                     pc, reissue_launch - derr_edge));
    else begin
      phases[phase] = 1'b1;
      pass($sformatf("pc%0d replay with DERR at phase %0d of clk_d4 (D %0d, slot %0d): reissue beat 0 at X + %0d",
                     pc, phase, derr_latency, slot, reissue_launch - derr_edge));
    end
    check_events(pc, $sformatf("replay phase %0d", phase));
  endtask

  function automatic string outcome(logic miss);
    if (miss)
      return "REPLAY_MISS, poisoned with its own data";
    return "the failing burst's data";
  endfunction

  task automatic reissue_at(int pc, int distance);
    int seq;
    logic [31:0] launch;
    int source;
    logic miss;
    logic poison;
    wait_dfi_edges(1);
    seq = next_seq(pc);
    `AGENT(pc, derr_hold[seq] = distance);
    `AGENT(pc, auto_replay = 1'b1);
    traffic(pc, distance + 16, 0);
    wait_idle();
    `AGENT(pc, derr_hold.delete(seq));
    if (!find_burst(pc, seq + distance, launch, source, miss, poison))
      fail($sformatf("burst %0d not found", seq + distance));
    else if (distance <= INDEX_COUNT && source != seq)
      fail($sformatf("reissue %0d bursts after burst %0d did not replay it", distance, seq));
    else if (distance > INDEX_COUNT && !(miss && poison))
      fail($sformatf("reissue %0d bursts after burst %0d was not a poisoned miss", distance, seq));
    else
      pass($sformatf("pc%0d reissue as burst %0d after the failing burst: %s", pc, distance,
                     outcome(miss)));
    check_events(pc, $sformatf("reissue at %0d", distance));
  endtask

  // One DERR at X and one marked slot launched at X + offset
  task automatic replay_loop_case(int pc, int offset, output logic served, output int phase);
    int seq;
    int derr_latency = pc == 0 ? u_pc0.derr_latency : u_pc1.derr_latency;
    int span = offset + derr_latency;
    int slot = (span / 2) % 2;
    int cycles = (span - 2 * slot) / 4;
    logic [31:0] launch;
    logic [31:0] marked_launch;
    int source;
    logic miss;
    logic poison;
    logic left;
    wait_dfi_edges(1);
    seq = next_seq(pc);
    `AGENT(pc, derr_hold[seq] = 0);
    `AGENT(pc, auto_replay = 1'b0);
    `AGENT(pc, push_command(2'b01, 2'b00, 2'b00));
    for (int i = 1; i < cycles; i++) begin
      `AGENT(pc, push_command(2'b00, 2'b00, 2'b00));
    end
    `AGENT(pc, push_command(2'b00, 2'(1 << slot), 2'b00));
    wait_cycles(4 * cycles + 48);
    `AGENT(pc, pending.delete());
    `AGENT(pc, derr_hold.delete(seq));

    // Entry that the slot came too early for
    left = pc == 0 ? u_pc0.replay.queue.size() != 0 : u_pc1.replay.queue.size() != 0;
    if (left) begin
      `AGENT(pc, push_command(2'b00, 2'b01, 2'b00));
    end
    wait_idle();

    served = 1'b0;
    phase = 0;
    if (!find_burst(pc, seq, launch, source, miss, poison)
        || !find_burst(pc, seq + 1, marked_launch, source, miss, poison))
      fail($sformatf("pc%0d: loop case at X + %0d lost its bursts", pc, offset));
    else if (marked_launch - launch - derr_latency != offset)
      fail($sformatf("pc%0d: bench placed the marked slot at X + %0d instead of X + %0d", pc,
                     marked_launch - launch - derr_latency, offset));
    else begin
      phase = phase_of(longint'(launch) + derr_latency);
      served = source == seq;
    end
  endtask

  // Marked slots from X + 4 to X + 14 in every clk_d4 phase of X. The figure
  // is the first served offset of the phase in which it comes latest.
  task automatic replay_loop_sweep(ref int loop_cycles);
    for (int pc = 0; pc < 2; pc++) begin
      int shortest [4] = '{-1, -1, -1, -1};
      for (int latency = 8; latency <= 11; latency++) begin
        set_derr_latency(pc, latency);
        for (int offset = 4; offset <= REPLAY_BUDGET + 2; offset++) begin
          logic served;
          int phase;
          if ((offset + latency) % 2 != 0)
            continue;
          replay_loop_case(pc, offset, served, phase);
          if (served && (shortest[phase] < 0 || offset < shortest[phase]))
            shortest[phase] = offset;
          if (!served && offset >= REPLAY_BUDGET)
            fail($sformatf("pc%0d: marked slot at X + %0d, DERR in phase %0d, did not carry the failing burst",
                           pc, offset, phase));
        end
      end
      for (int phase = 0; phase < 4; phase++) begin
        if (shortest[phase] < 0 || shortest[phase] > REPLAY_BUDGET)
          fail($sformatf("pc%0d: no marked slot within X + %0d was served with DERR in phase %0d", pc,
                         REPLAY_BUDGET, phase));
        else if (shortest[phase] > loop_cycles)
          loop_cycles = shortest[phase];
      end
      pass($sformatf("pc%0d replay loop by DERR phase 0..3: first served at X + %0d %0d %0d %0d (limit %0d)", pc,
                     shortest[0], shortest[1], shortest[2], shortest[3], REPLAY_BUDGET));
      set_derr_latency(pc, 8);
      check_events(pc, "replay loop sweep");
    end
  endtask

  // Every DERR latency, with a DERR on a beat 1
  task automatic derr_latency_sweep();
    for (int latency = DERR_LATENCY_MIN; latency <= DERR_LATENCY_MAX; latency++) begin
      for (int pc = 0; pc < 2; pc++)
        set_derr_latency(pc, latency);
      for (int pc = 0; pc < 2; pc++) begin
        traffic(pc, 24, 0, 70);
        `AGENT(pc, derr_percent = 30);
        `AGENT(pc, auto_replay = 1'b1);
      end
      wait_idle();
      for (int pc = 0; pc < 2; pc++) begin
        int seq;
        logic [31:0] launch;
        int source;
        logic miss;
        logic poison;
        `AGENT(pc, derr_percent = 0);
        wait_dfi_edges(1);
        seq = next_seq(pc);
        `AGENT(pc, push_command(2'b01, 2'b00, 2'b00));
        wait_dfi_edges(2);
        if (!find_burst(pc, seq, launch, source, miss, poison))
          fail($sformatf("pc%0d: beat 1 DERR case burst not captured", pc));
        else
          `AGENT(pc, schedule_derr(longint'(launch) + 1 + latency));
      end
      wait_idle();
    end
    for (int pc = 0; pc < 2; pc++) begin
      check_events(pc, $sformatf("DERR_LATENCY %0d to %0d", DERR_LATENCY_MIN, DERR_LATENCY_MAX));
      set_derr_latency(pc, 8);
    end
  endtask

  // MODEL SCENARIOS
  // Cases from the replay models, with edges counted from the dfi_clk edge
  // base at which the first scripted cycle is captured, and bursts from seq.
  task automatic script_start(int pc, int derr_latency, output longint base, output int seq);
    set_derr_latency(pc, derr_latency);
    `AGENT(pc, auto_replay = 1'b0);
    wait_dfi_edges(1);
    base = cycle + 8;
    seq = next_seq(pc);
  endtask

  task automatic script(int pc, logic [1:0] write, logic [1:0] marked, logic ready, int count = 1);
    repeat (count) begin
      `AGENT(pc, push_command(write, marked, 2'b00));
      `AGENT(pc, push_ready(ready));
    end
  endtask

  function automatic void flag_bursts(int pc, int first, int count);
    for (int seq = first; seq < first + count; seq++) begin
      `AGENT(pc, derr_hold[seq] = 0);
    end
  endfunction

  task automatic script_end(int pc, int first, int count);
    wait_cycles(80);
    `AGENT(pc, pending.delete());
    for (int seq = first; seq < first + count; seq++) begin
      `AGENT(pc, derr_hold.delete(seq));
    end
    wait_idle();
  endtask

  // Lanes launched at one dfi_clk edge
  task automatic expect_lanes(int pc, string label, longint edge_number, logic [1:0] valid, int first = 0,
                              int second = 0);
    logic [1:0] shown;
    logic [15:0] index;
    if (cycle > edge_number)
      fail($sformatf("%s: bench reached edge %0d after it had passed", label, edge_number));
    while (cycle < edge_number)
      wait_cycles(1);
    shown = pc == 0 ? dfi0_rpl_valid : dfi1_rpl_valid;
    index = pc == 0 ? dfi0_rpl_index : dfi1_rpl_index;
    if (shown !== valid || (valid[0] && index[7:0] !== 8'(first)) || (valid[1] && index[15:8] !== 8'(second)))
      fail($sformatf("%s: pc%0d lanes at edge %0d show valid %b index %0d %0d, expected %b %0d %0d", label, pc,
                     edge_number, shown, index[7:0], index[15:8], valid, 8'(first), 8'(second)));
  endtask

  // A source of -1 expects a poisoned miss
  task automatic expect_reissue(int pc, string label, int seq, int source_seq, longint launch_edge);
    logic [31:0] launch;
    int source;
    logic miss;
    logic poison;
    if (!find_burst(pc, seq, launch, source, miss, poison))
      fail($sformatf("%s: pc%0d burst %0d not sent", label, pc, seq));
    else if (longint'(launch) != launch_edge)
      fail($sformatf("%s: pc%0d burst %0d launched at edge %0d, expected %0d", label, pc, seq, launch, launch_edge));
    else if (source_seq >= 0 && source != source_seq)
      fail($sformatf("%s: pc%0d burst %0d is not a reissue of burst %0d (%0d)", label, pc, seq, source_seq, source));
    else if (source_seq < 0 && !(miss && poison))
      fail($sformatf("%s: pc%0d burst %0d is not a poisoned miss", label, pc, seq));
  endtask

  task automatic expect_tally(int pc, string label, int event_number, longint unsigned earlier, int count);
    if (total(pc, event_number) - earlier != count)
      fail($sformatf("%s: model counts %0d %s, the case intends %0d", label, total(pc, event_number) - earlier,
                     event_name(event_number), count));
  endtask

  // T1 one acceptance
  task automatic scenario_one_acceptance(int pc);
    string label = "T1 one acceptance";
    longint base;
    int seq;
    script_start(pc, 8, base, seq);
    flag_bursts(pc, seq, 1);
    script(pc, 2'b01, 2'b00, 1'b1);
    script(pc, 2'b00, 2'b00, 1'b1, 4);
    script(pc, 2'b00, 2'b01, 1'b1);
    expect_lanes(pc, label, base + 16, 2'b01, seq);
    expect_lanes(pc, label, base + 20, 2'b00);
    script_end(pc, seq, 1);
    expect_reissue(pc, label, seq + 1, seq, base + 25);
    check_events(pc, label);
  endtask

  // T2 early mark with ready low
  task automatic scenario_early_mark(int pc);
    string label = "T2 early mark with ready low";
    longint base;
    int seq;
    script_start(pc, 8, base, seq);
    flag_bursts(pc, seq, 2);
    script(pc, 2'b11, 2'b00, 1'b0);
    script(pc, 2'b00, 2'b00, 1'b0, 5);
    script(pc, 2'b00, 2'b01, 1'b0);
    script(pc, 2'b00, 2'b00, 1'b0);
    script(pc, 2'b00, 2'b01, 1'b1);
    expect_lanes(pc, label, base + 16, 2'b01, seq);
    expect_lanes(pc, label, base + 20, 2'b11, seq, seq + 1);
    expect_lanes(pc, label, base + 28, 2'b01, seq + 1);
    expect_lanes(pc, label, base + 32, 2'b00);
    script_end(pc, seq, 2);
    expect_reissue(pc, label, seq + 2, seq, base + 29);
    expect_reissue(pc, label, seq + 3, seq + 1, base + 37);
    check_events(pc, label);
  endtask

  // T3 acceptance of a consumed lane
  task automatic scenario_consumed_lane(int pc);
    string label = "T3 acceptance of a consumed lane";
    longint base;
    int seq;
    script_start(pc, 4, base, seq);
    `AGENT(pc, derr_hold[seq] = 0);
    `AGENT(pc, derr_hold[seq + 2] = 0);
    script(pc, 2'b01, 2'b00, 1'b0);
    script(pc, 2'b00, 2'b00, 1'b0, 2);
    script(pc, 2'b00, 2'b10, 1'b0);
    script(pc, 2'b01, 2'b00, 1'b1);
    script(pc, 2'b00, 2'b00, 1'b1, 2);
    script(pc, 2'b00, 2'b00, 1'b0);
    script(pc, 2'b00, 2'b01, 1'b1);
    expect_lanes(pc, label, base + 12, 2'b01, seq);
    expect_lanes(pc, label, base + 16, 2'b00);
    expect_lanes(pc, label, base + 28, 2'b01, seq + 2);
    expect_lanes(pc, label, base + 32, 2'b00);
    script_end(pc, seq, 3);
    expect_reissue(pc, label, seq + 1, seq, base + 19);
    expect_reissue(pc, label, seq + 3, seq + 2, base + 37);
    check_events(pc, label);
  endtask

  // T4 full queue
  task automatic scenario_full_queue(int pc, logic take_at_write);
    string label = take_at_write ? "T4 full queue, head taken at the ninth queue write" : "T4 full queue";
    longint base;
    int seq;
    longint unsigned full_before = total(pc, EV_QUEUE_FULL);
    longint unsigned replay_before = total(pc, EV_REPLAY);
    script_start(pc, 8, base, seq);
    flag_bursts(pc, seq, 9);
    script(pc, 2'b11, 2'b00, 1'b0, 5);
    script(pc, 2'b00, 2'b00, 1'b0, 2);
    script(pc, 2'b00, take_at_write ? 2'b10 : 2'b00, 1'b0);
    script(pc, 2'b00, 2'b00, 1'b0);
    script(pc, 2'b00, 2'b11, 1'b1, 3);
    script(pc, 2'b00, take_at_write ? 2'b01 : 2'b11, 1'b1);
    script_end(pc, seq, 9);
    expect_tally(pc, label, EV_QUEUE_FULL, full_before, 1);
    expect_tally(pc, label, EV_REPLAY, replay_before, 8);
    for (int i = 0; i < 8; i++) begin
      int position = i - int'(take_at_write);   // among the slots marked from base + 36
      if (position < 0)
        expect_reissue(pc, label, seq + 10, seq, base + 35);
      else
        expect_reissue(pc, label, seq + 10 + i, seq + i, base + 41 + 4 * (position / 2) + 2 * (position % 2));
    end
    check_events(pc, label);
  endtask

  // T5 reissue deadline
  task automatic scenario_deadline(int pc, logic late);
    string label = late ? "T5 deadline, 257th burst in slot 1" : "T5 deadline, 256th burst";
    longint base;
    int seq;
    script_start(pc, 8, base, seq);
    flag_bursts(pc, seq, 1);
    script(pc, 2'b11, 2'b00, 1'b1, 128);
    script(pc, late ? 2'b01 : 2'b00, late ? 2'b10 : 2'b01, 1'b1);
    script_end(pc, seq, 1);
    if (late)
      expect_reissue(pc, label, seq + 257, -1, base + 512 + 7);
    else
      expect_reissue(pc, label, seq + 256, seq, base + 512 + 5);
    check_events(pc, label);
  endtask

  // T6 read at the queue write
  task automatic scenario_read_at_write(int pc);
    string label = "T6 read at the queue write";
    longint base;
    int seq;
    script_start(pc, 4, base, seq);
    flag_bursts(pc, seq, 1);
    script(pc, 2'b01, 2'b00, 1'b1);
    script(pc, 2'b00, 2'b00, 1'b1);
    script(pc, 2'b00, 2'b10, 1'b1);
    script(pc, 2'b00, 2'b01, 1'b1);
    script_end(pc, seq, 1);
    expect_reissue(pc, label, seq + 1, -1, base + 15);
    expect_reissue(pc, label, seq + 2, seq, base + 17);
    check_events(pc, label);
  endtask

  // T7 served before offered
  task automatic scenario_served_before_offer(int pc);
    string label = "T7 served before offered";
    longint base;
    int seq;
    script_start(pc, 5, base, seq);
    flag_bursts(pc, seq, 1);
    script(pc, 2'b10, 2'b00, 1'b1);
    script(pc, 2'b00, 2'b00, 1'b1, 2);
    script(pc, 2'b00, 2'b10, 1'b1);
    expect_lanes(pc, label, base + 16, 2'b00);
    expect_lanes(pc, label, base + 20, 2'b00);
    script_end(pc, seq, 1);
    expect_reissue(pc, label, seq + 1, seq, base + 19);
    check_events(pc, label);
  endtask

  // Poison bits at every buffer address. Each group reissues a clean and a
  // poisoned burst, each read just after a burst of the other kind, and the
  // second pass, two bursts later, covers the other addresses.
  task automatic poison_sweep();
    int first [2];
    for (int pc = 0; pc < 2; pc++) begin
      set_derr_latency(pc, 4);
      `AGENT(pc, auto_replay = 1'b0);
    end
    wait_dfi_edges(1);
    for (int pc = 0; pc < 2; pc++) begin
      first[pc] = next_seq(pc);
      for (int pass = 0; pass < 2; pass++) begin
        for (int group = 0; group < INDEX_COUNT / 4; group++) begin
          int seq = first[pc] + pass * (INDEX_COUNT + 2) + 4 * group;
          `AGENT(pc, derr_hold[seq] = 0);
          `AGENT(pc, derr_hold[seq + 1] = 0);
          script(pc, 2'b01, 2'b10, 1'b1);
          script(pc, 2'b00, 2'b00, 1'b1, 2);
          script(pc, 2'b00, 2'b11, 1'b1);
        end
        if (pass == 0)
          script(pc, 2'b11, 2'b00, 1'b1);
      end
    end
    wait_cycles(2 * INDEX_COUNT * 4 + 100);
    for (int pc = 0; pc < 2; pc++) begin
      `AGENT(pc, pending.delete());
      `AGENT(pc, derr_hold.delete());
    end
    wait_idle();
    for (int pc = 0; pc < 2; pc++) begin
      check_events(pc, "poison bits at every buffer address");
      set_derr_latency(pc, 8);
    end
  endtask

  task automatic model_scenarios();
    for (int pc = 0; pc < 2; pc++) begin
      scenario_one_acceptance(pc);
      scenario_early_mark(pc);
      scenario_consumed_lane(pc);
      scenario_full_queue(pc, 1'b0);
      scenario_full_queue(pc, 1'b1);
      scenario_deadline(pc, 1'b0);
      scenario_deadline(pc, 1'b1);
      scenario_read_at_write(pc);
      scenario_served_before_offer(pc);
      set_derr_latency(pc, 8);
      pass($sformatf("pc%0d replay model scenarios T1 to T7", pc));
    end
  endtask

  task automatic test_replay();
    logic [3:0] phases = '0;
    int seq;
    logic [31:0] launch;
    int source;
    logic miss;
    logic poison;
    int first_accepted;
    int loop_cycles = 0;

    // Budget in every clk_d4 phase, on both pseudo-channels
    for (int pc = 0; pc < 2; pc++) begin
      phases = '0;
      set_derr_latency(pc, 8);
      replay_phase(pc, 0, phases);
      replay_phase(pc, 1, phases);
      set_derr_latency(pc, 9);
      replay_phase(pc, 0, phases);
      replay_phase(pc, 1, phases);
      if (phases != 4'hF)
        fail($sformatf("pc%0d: DERR phases covered %b", pc, phases));
      set_derr_latency(pc, 8);
    end
    replay_loop_sweep(loop_cycles);
    $display("FIGURE replay_loop_cycles %0d", loop_cycles);
    derr_latency_sweep();
    model_scenarios();
    poison_sweep();

    // DERR on every burst of a run, both channels at once
    first_accepted = u_pc0.accepted_count;
    for (int pc = 0; pc < 2; pc++) begin
      `AGENT(pc, derr_every_left = 32);
      `AGENT(pc, auto_replay = 1'b1);
      `AGENT(pc, ready_percent = 100);
      traffic(pc, 32, 0);
    end
    wait_idle();
    pass($sformatf("32 bursts with DERR each: %0d indices taken on pc0's sideband",
                   u_pc0.accepted_count - first_accepted));
    check_events(0, "DERR on every burst");
    check_events(1, "DERR on every burst");

    // Orphans: an idle edge, and a DERR on beat 1 next to one on beat 0
    u_pc0.schedule_derr(cycle + 20);
    wait_idle();
    check_events(0, "orphan DERR on an idle edge");
    wait_dfi_edges(1);
    seq = next_seq(0);
    u_pc0.derr_hold[seq] = 0;
    u_pc0.push_command(2'b01, 2'b00, 2'b00);
    wait_dfi_edges(2);
    if (!find_burst(0, seq, launch, source, miss, poison))
      fail("orphan case burst not captured");
    u_pc0.schedule_derr(longint'(launch) + 1 + u_pc0.derr_latency);
    wait_idle();
    u_pc0.derr_hold.delete(seq);
    check_events(0, "DERR on beat 0 and beat 1");

    // Queue full: nine DERRs, then nine marked slots
    u_pc0.auto_replay = 1'b0;
    wait_dfi_edges(1);
    seq = next_seq(0);
    for (int i = 0; i < 9; i++) begin
      u_pc0.derr_hold[seq + 2 * i] = 0;
      u_pc0.push_command(2'b11, 2'b00, 2'b00);
    end
    wait_cycles(80);
    u_pc0.pending.delete();
    wait_idle();
    check_events(0, "ninth DERR with eight queued");
    for (int i = 0; i < 4; i++)
      u_pc0.push_command(2'b00, 2'b11, 2'b00);
    u_pc0.push_command(2'b00, 2'b01, 2'b00);
    wait_idle();
    for (int i = 0; i < 9; i++)
      u_pc0.derr_hold.delete(seq + 2 * i);
    check_events(0, "eight reissues from a full queue, both slots marked, then a miss");

    // Marked slot with an empty queue, with the interrupt
    reg_write(reg_irq_mask(0), 32'(1 << EV_REPLAY_MISS));
    u_pc0.push_command(2'b00, 2'b10, 2'b00);
    wait_cycles(16);
    expect_irq(1'b1, "REPLAY_MISS under its mask");
    wait_idle();
    check_events(0, "marked slot with an empty queue");
    reg_write(reg_sticky(0), 32'(1 << EV_REPLAY_MISS), RESP_OKAY, 4'hF, 24);
    sticky_base[0][EV_REPLAY_MISS] = total(0, EV_REPLAY_MISS);
    expect_irq(1'b0, "REPLAY_MISS flag cleared");
    reg_write(reg_irq_mask(0), 32'h0);

    // DERR_LATENCY written during a write stream applies after 32 idle cycles
    for (int pc = 0; pc < 2; pc++) begin
      traffic(pc, 160, 0);
      `AGENT(pc, derr_percent = 10);
      `AGENT(pc, auto_replay = 1'b1);
    end
    wait_cycles(40);
    reg_write(reg_derr_latency(0), 32'd14);
    u_pc0.next_derr_latency = 14;
    reg_write(reg_derr_latency(1), 32'd5);
    u_pc1.next_derr_latency = 5;
    if (u_pc1.writes_left == 0)
      fail("bench: the write stream ended before the DERR_LATENCY write was answered");
    wait_idle();
    for (int pc = 0; pc < 2; pc++) begin
      traffic(pc, 160, 0);
      `AGENT(pc, derr_percent = 10);
    end
    wait_idle();
    for (int pc = 0; pc < 2; pc++) begin
      `AGENT(pc, derr_percent = 0);
      check_events(pc, "DERR_LATENCY written during a write stream, then traffic with DERRs");
      set_derr_latency(pc, 8);
    end

    // Reissue deadline
    reissue_at(0, 255);
    reissue_at(0, 256);
    reissue_at(0, 257);
    reissue_at(1, 256);

    // A poisoned burst that gets a DERR is reissued poisoned
    u_pc0.derr_next_marked = 1'b1;
    u_pc0.auto_replay = 1'b1;
    wait_dfi_edges(1);
    seq = next_seq(0);
    u_pc0.push_command(2'b00, 2'b01, 2'b00);
    wait_idle();
    if (!find_burst(0, seq + 1, launch, source, miss, poison) || source != seq || !poison)
      fail("poisoned burst with a DERR was not reissued poisoned");
    else
      pass("poisoned burst with a DERR reissued poisoned");
    check_events(0, "DERR on a poisoned burst");

    // REPLAY_EN off: counted, not queued
    for (int pc = 0; pc < 2; pc++) begin
      set_ctrl(pc, 32'h1);
      wait_dfi_edges(1);
      seq = next_seq(pc);
      `AGENT(pc, derr_hold[seq] = 0);
      `AGENT(pc, auto_replay = 1'b0);
      traffic(pc, 4, 0);
      wait_cycles(60);
      `AGENT(pc, pending.delete());
      wait_idle();
      `AGENT(pc, derr_hold.delete(seq));
      `AGENT(pc, push_command(2'b00, 2'b01, 2'b00));
      wait_idle();
      check_events(pc, "DERR with REPLAY_EN 0, then a marked slot");
      set_ctrl(pc, 32'h3);
    end
    clear_events(0);
    clear_events(1);
  endtask

  // CASES: READ PATH
  task automatic read_stream(int reads);
    for (int pc = 0; pc < 2; pc++)
      traffic(pc, 0, reads);
    wait_idle();
  endtask

  // Reads in both slots of consecutive cycles on pc0, all late. Read i
  // expires at E + 2i + 32 and the PHY sends its beat 0 at
  // E + 2 * count + 34 + 2i, after the last expiry, so the last beat 1 comes
  // at E + 4 * count + 33. Reads that follow are sampled from
  // E + 4 * count + 4, while late bursts are still arriving, and their data
  // comes on time from E + 4 * count + 36.
  task automatic owed_case(int count, logic follow);
    phy_burst_t none = '0;
    int follow_cycles = follow ? 16 : 0;
    int returned = u_pc0.read_bursts;
    int failed = total_errors();
    tally_t at_start = totals(0);
    tally_t at_end;
    string label = $sformatf("%0d late reads alone", count);
    if (follow)
      label = $sformatf("%0d late reads, then reads on time", count);

    for (int i = 0; i < count; i++)
      u_pc0.push_plan(2 * count + 2, none, '0);
    repeat (count / 2)
      u_pc0.push_command(2'b00, 2'b00, 2'b11);
    repeat (count / 2 + 1)
      u_pc0.push_command(2'b00, 2'b00, 2'b00);
    repeat (follow_cycles)
      u_pc0.push_command(2'b00, 2'b00, 2'b11);
    wait_idle();

    // Nothing owed and nothing left in the FIFO
    u_pc0.push_command(2'b00, 2'b00, 2'b11);
    wait_idle();

    at_end = totals(0);
    for (int i = 0; i < EVENTS; i++)
      if (at_end[i] - at_start[i] != (i == EV_FIFO_LATE ? count : 0))
        fail($sformatf("%s: model counts %0d %s, the case intends %0d", label, at_end[i] - at_start[i],
                       event_name(i), i == EV_FIFO_LATE ? count : 0));
    if (u_pc0.read_bursts - returned != count + 2 * follow_cycles + 2)
      fail($sformatf("%s: %0d reads returned, %0d were requested", label, u_pc0.read_bursts - returned,
                     count + 2 * follow_cycles + 2));
    check_events(0, label);
    if (total_errors() == failed)
      pass($sformatf("%s: FIFO_LATE up by %0d, every late read poisoned, every other read with its own data",
                     label, count));
  endtask

  task automatic test_readpath();
    phy_burst_t none = '0;
    int longest;
    for (int pc = 0; pc < 2; pc++)
      `AGENT(pc, set_depth(depth));

    // Read path latency in all four phases, and the latency range
    for (int pc = 0; pc < 2; pc++)
      set_rd_latency(pc, 20);
    read_stream(64);
    for (int pc = 0; pc < 2; pc++)
      set_rd_latency(pc, 21);
    read_stream(64);
    for (int pc = 0; pc < 2; pc++) begin
      int latency [4];
      for (int phase = 0; phase < 4; phase++) begin
        latency[phase] = pc == 0 ? u_pc0.latency_by_phase[phase] : u_pc1.latency_by_phase[phase];
        if (latency[phase] < 0)
          fail($sformatf("pc%0d: no read expired in phase %0d", pc, phase));
      end
      pass($sformatf("pc%0d expiry to DFI launch by expiry phase 0..3: %0d %0d %0d %0d cycles (limit 18)",
                     pc, latency[0], latency[1], latency[2], latency[3]));
    end
    for (int pc = 0; pc < 2; pc++)
      set_rd_latency(pc, 12);
    read_stream(16);
    for (int pc = 0; pc < 2; pc++)
      set_rd_latency(pc, 127);
    read_stream(96);
    for (int pc = 0; pc < 2; pc++)
      set_rd_latency(pc, 32);
    pass("reads at RL 12 and 127");

    // Late by one to three cycles, then reads on time
    for (int pc = 0; pc < 2; pc++)
      for (int late = 1; late <= 3; late++) begin
        `AGENT(pc, push_plan(late, none, '0));
        `AGENT(pc, push_command(2'b00, 2'b00, 2'b01));
        repeat (2) begin
          `AGENT(pc, push_command(2'b00, 2'b00, 2'b00));
        end
        repeat (2) begin
          `AGENT(pc, push_command(2'b00, 2'b00, 2'b11));
        end
        wait_idle();
        check_events(pc, $sformatf("read data late by %0d", late));
      end

    // Idle edges between the beats of a burst
    for (int pc = 0; pc < 2; pc++)
      for (int gap = 1; gap <= 3; gap++) begin
        phy_burst_t flip = flip_data_bit(flip_data_bit(none, gap, 5), 3 - gap, 60);
        `AGENT(pc, push_plan(-8, flip, severity_lines(gap - 1, 2'b01) | severity_lines(gap, 2'b10), gap));
        `AGENT(pc, push_command(2'b00, 2'b00, 2'b01));
        wait_idle();
        check_events(pc, $sformatf("beats of one burst %0d edges apart", gap + 1));
      end

    // Two bursts owed at once
    for (int pc = 0; pc < 2; pc++) begin
      repeat (2) begin
        `AGENT(pc, push_plan(4, none, '0));
      end
      `AGENT(pc, push_command(2'b00, 2'b00, 2'b11));
      repeat (2) begin
        `AGENT(pc, push_command(2'b00, 2'b00, 2'b00));
      end
      repeat (2) begin
        `AGENT(pc, push_command(2'b00, 2'b00, 2'b11));
      end
      wait_idle();
      check_events(pc, "both reads of a cycle late by 4");
    end

    // Early by the FIFO depth, then overflow by one
    for (int pc = 0; pc < 2; pc++) begin
      set_rd_latency(pc, 60);
      for (int extra = 0; extra < 2; extra++) begin
        int count = depth + extra;
        for (int i = 0; i < count; i++) begin
          `AGENT(pc, push_plan(-40, none, '0));
        end
        for (int i = 0; i < count; i += 2) begin
          `AGENT(pc, push_command(2'b00, 2'b00, i + 1 < count ? 2'b11 : 2'b01));
        end
        repeat (12) begin
          `AGENT(pc, push_command(2'b00, 2'b00, 2'b00));
        end
        repeat (2) begin
          `AGENT(pc, push_command(2'b00, 2'b00, 2'b11));
        end
        wait_idle();
        check_events(pc, extra == 0 ? $sformatf("%0d bursts waiting in a FIFO of %0d", count, depth)
                                    : $sformatf("%0d early bursts overflow a FIFO of %0d", count, depth));
      end
      set_rd_latency(pc, 32);
    end

    // Unsolicited burst, then reads
    u_pc1.inject_burst(cycle + 8, encode_burst(u_pc1.random_burst(), 1'b0));
    wait_cycles(30);
    repeat (2)
      u_pc1.push_command(2'b00, 2'b00, 2'b11);
    wait_idle();
    check_events(1, "unsolicited burst");

    // RD_LATENCY written during a stream applies once no read is unexpired
    set_rd_latency(1, 20);
    traffic(1, 0, 96);
    wait_cycles(40);
    reg_write(reg_rd_latency(1), 32'd30);
    u_pc1.next_rd_latency = 30;
    if (u_pc1.reads_left == 0)
      fail("bench: the read stream ended before the RD_LATENCY write was answered");
    wait_idle();
    traffic(1, 0, 16);
    wait_idle();
    check_events(1, "RD_LATENCY 20 to 30 written during a read stream");

    // RD_LATENCY change while idle
    set_rd_latency(1, 37);
    reg_expect(reg_rd_latency(1), 32'd37);
    read_stream(32);
    check_events(0, "read path");
    check_events(1, "RD_LATENCY changed to 37 while idle");

    // More than 255 bursts owed, alone and then with reads on time
    set_rd_latency(0, 32);
    owed_case(256, 1'b0);
    owed_case(300, 1'b0);
    owed_case(256, 1'b1);
    owed_case(300, 1'b1);

    longest = u_pc0.longest_read_latency > u_pc1.longest_read_latency ? u_pc0.longest_read_latency
                                                                       : u_pc1.longest_read_latency;
    pass($sformatf("longest expiry to DFI launch %0d cycles (limit %0d)", longest, READ_PATH_LIMIT));
    $display("FIGURE read_latency_cycles %0d", longest);
    irq_sweep("flags of the read path cases");
  endtask

  // CASES: RESETS
  task automatic start_mixed_traffic(int writes, int reads, int derr_percent, int error_percent);
    for (int pc = 0; pc < 2; pc++) begin
      traffic(pc, writes, reads, 80, 70);
      `AGENT(pc, derr_percent = derr_percent);
      `AGENT(pc, error_percent = error_percent);
      `AGENT(pc, auto_replay = 1'b1);
    end
  endtask

  task automatic first_transfers_after_reset();
    for (int pc = 0; pc < 2; pc++) begin
      `AGENT(pc, derr_hold[0] = 0);
      `AGENT(pc, auto_replay = 1'b1);
      `AGENT(pc, push_command(2'b11, 2'b00, 2'b11));
    end
  endtask

  task automatic check_first_burst(string label, longint first_edge);
    logic [31:0] launch;
    int source;
    logic miss;
    logic poison;
    for (int pc = 0; pc < 2; pc++) begin
      if (!find_burst(pc, 0, launch, source, miss, poison))
        fail($sformatf("%s: pc%0d sent no burst with index 0", label, pc));
      else if (longint'(launch) != first_edge + 5)
        fail($sformatf("%s: pc%0d first burst taken at edge %0d, the first allowed edge is %0d", label, pc,
                       longint'(launch) - 5, first_edge));
      else
        pass($sformatf("%s: pc%0d write and read taken at the first allowed dfi_clk edge, burst index 0",
                       label, pc));
      `AGENT(pc, derr_hold.delete(0));
    end
  endtask

  // rst_phy_n begins and ends while aclk is held low, and aclk starts a given
  // time after the release. The release monitor leaves this case to the test.
  task automatic phy_reset_aclk_stopped(int delay, output logic risen);
    string label = $sformatf("rst_phy_n with aclk stopped, aclk started %0d ns after the release", delay);
    longint first_edge;
    realtime start;
    @(posedge aclk);
    aclk_held = 1'b1;
    @(negedge aclk);
    wait_cycles(4);
    phy_reset(20, 0.6);

    #(delay);
    aclk_held = 1'b0;
    start = $realtime;
    first_transfers_after_reset();
    while (!dfi_init_complete && $realtime - start < 100.0)
      wait_cycles(1);
    risen = dfi_init_complete && init_rise_time - start <= 100.0;
    if (!risen) begin
      fail($sformatf("dfi_init_complete did not rise within 100 ns of the start of aclk (%s)", label));
      stop_traffic();
      return;
    end
    first_edge = cycle + 4;
    pass($sformatf("%s: dfi_init_complete rose %0.1f ns after the start of aclk", label,
                   init_rise_time - start));

    wait_idle();
    check_first_burst(label, first_edge);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
  endtask

  task automatic test_reset_phy();
    logic [31:0] data;
    longint first_edge;
    int delays [2] = '{50, 300};
    logic risen;
    set_rd_latency(0, 40);
    set_rd_latency(1, 24);
    set_derr_latency(0, 11);
    set_derr_latency(1, 6);
    start_mixed_traffic(400, 400, 5, 0);
    wait_cycles(300);

    fork
      phy_reset(120, 0.6);
      begin
        wait_aclk(10);
        reg_read(reg_count(0, EV_DERR), data, RESP_SLVERR, 4);
        reg_write(reg_count(1, EV_DERR), 32'h0, RESP_SLVERR, 4'hF, 4);
        reg_read(reg_sticky(1), data, RESP_SLVERR, 4);
        reg_expect(REG_STATUS, 32'h2, 32'h3);
        reg_expect(reg_rd_latency(0), 32'd40);
        pass("counter and sticky accesses during rst_phy_n answered SLVERR within 4 aclk cycles");
      end
    join
    if (dfi_clk !== 1'b0)
      fail("dfi_clk not stopped low during rst_phy_n");

    first_transfers_after_reset();
    while (!dfi_init_complete)
      wait_cycles(1);
    first_edge = cycle + 4;
    pass($sformatf("dfi_init_complete rose %0.1f ns after the rst_phy_n release", $realtime - phy_release_time));
    wait_idle();
    check_first_burst("rst_phy_n", first_edge);

    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_expect(reg_rd_latency(0), 32'd40);
    reg_expect(reg_derr_latency(0), 32'd11);
    reg_expect(reg_rd_latency(1), 32'd24);
    reg_expect(reg_derr_latency(1), 32'd6);
    start_mixed_traffic(200, 200, 10, 10);
    wait_idle();
    check_events(0, "after rst_phy_n, RL 40 and D 11 in force");
    check_events(1, "after rst_phy_n, RL 24 and D 6 in force");

    // aclk stopped through rst_phy_n
    foreach (delays[i]) begin
      phy_reset_aclk_stopped(delays[i], risen);
      if (!risen)
        return;
    end
    check_events(0, "after rst_phy_n with aclk stopped");
  endtask

  task automatic test_reset_dfi();
    longint first_edge;
    int returned;
    start_mixed_traffic(400, 400, 5, 0);
    wait_cycles(300);

    // Mid-traffic, at the minimum length, with PHY beats and a DERR inside it
    wait_dfi_edges(1);
    dfi_rst_n = 1'b0;
    stop_traffic();
    wait_dfi_edges(10);
    u_pc0.schedule_derr(cycle + 6);
    u_pc1.inject_burst(cycle + 9, encode_burst(u_pc1.random_burst(), 1'b0));
    wait_dfi_edges(29);
    first_transfers_after_reset();
    wait_dfi_edges(1);
    dfi_rst_n = 1'b1;
    first_edge = cycle + 4;
    wait_idle();
    check_first_burst("dfi_rst_n", first_edge);
    for (int pc = 0; pc < 2; pc++)
      check_events(pc, "dfi_rst_n in mid-traffic, counters kept");

    // Read A with RL 40 just before the reset, read B just after it
    set_rd_latency(0, 40);
    returned = u_pc0.read_bursts;
    wait_dfi_edges(1);
    u_pc0.push_command(2'b00, 2'b00, 2'b01);
    wait_dfi_edges(2);
    dfi_rst_n = 1'b0;
    wait_dfi_edges(39);
    u_pc0.push_command(2'b01, 2'b00, 2'b01);
    wait_dfi_edges(1);
    dfi_rst_n = 1'b1;
    wait_idle();
    if (u_pc0.read_bursts != returned + 1)
      fail($sformatf("%0d bursts returned for reads A and B, expected B's alone", u_pc0.read_bursts - returned));
    check_events(0, "read A before dfi_rst_n, read B in the first cycle after");
    start_mixed_traffic(200, 200, 10, 10);
    wait_idle();
    check_events(0, "traffic after dfi_rst_n");
    check_events(1, "traffic after dfi_rst_n");
  endtask

  task automatic test_reset_axi();
    reg_write(reg_irq_mask(0), 32'h3FFF);
    reg_write(reg_irq_mask(1), 32'h0F0F);
    start_mixed_traffic(600, 600, 5, 20);
    wait_cycles(300);
    expect_irq(1'b1, "errors under a full mask");

    axi_reset(16);
    reg_expect(REG_ID, ID_VALUE);
    pass("access in the first aclk cycle after axi_rst_n answered");
    expect_irq(1'b0, "IRQ_MASK back at 0");
    for (int pc = 0; pc < 2; pc++) begin
      reg_expect(reg_ctrl(pc), CTRL_RESET);
      reg_expect(reg_rd_latency(pc), RD_LATENCY_RESET);
      reg_expect(reg_derr_latency(pc), DERR_LATENCY_RESET);
      reg_expect(reg_irq_mask(pc), 32'h0);
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_expect(REG_PARAM, 32'(depth), 32'hF);
    wait_idle();
    check_events(0, "axi_rst_n in mid-traffic, counters kept");
    check_events(1, "axi_rst_n in mid-traffic, counters kept");

    // Counter clear cut short by axi_rst_n, then counters at once
    u_pc0.orphan_spacing = 3;
    u_pc0.orphan_left = 5;
    wait_idle();
    u_axi.write_unanswered(reg_count(0, EV_ORPHAN_DERR), 32'h0);
    axi_reset(16);
    count_base[0][EV_ORPHAN_DERR] = total(0, EV_ORPHAN_DERR);
    check_events(0, "counter clear cut short by axi_rst_n, counters read at once after it");

    // The reset configuration reaches the datapath
    set_rd_latency(1, 44);
    set_derr_latency(1, 13);
    axi_reset(16);
    u_pc1.rd_latency = 32;
    u_pc1.derr_latency = 8;
    wait_cycles(150);
    start_mixed_traffic(200, 200, 10, 0);
    wait_idle();
    check_events(1, "RL 32 and D 8 in force after axi_rst_n");
  endtask

  task automatic test_reset_random();
    int iterations = 24;
    void'($urandom(seed));
    for (int iteration = 0; iteration < iterations; iteration++) begin
      int kind = (iteration + seed) % 4;
      int phase = (iteration / 4 + seed) % 4;
      string label;
      start_mixed_traffic($urandom_range(100, 400), $urandom_range(100, 400), $urandom_range(0, 10),
                          $urandom_range(0, 20));
      for (int pc = 0; pc < 2; pc++) begin
        `AGENT(pc, ready_percent = $urandom_range(40, 100));
        `AGENT(pc, write_percent = $urandom_range(30, 100));
        `AGENT(pc, read_percent = $urandom_range(30, 100));
      end
      reg_write(reg_irq_mask(iteration % 2), 32'($urandom_range(1, 16383)));
      wait_cycles($urandom_range(40, 400));
      wait_dfi_edges(1);
      wait_cycles(phase);
      $display("iteration %0d: pc0 has %0d bursts and %0d reads in flight, pc1 %0d and %0d", iteration,
               u_pc0.expected.size(), u_pc0.reads.outstanding(), u_pc1.expected.size(),
               u_pc1.reads.outstanding());
      aclk_stretch = $urandom_range(0, 190) / 100.0;
      case (kind)
        0: begin
          label = $sformatf("rst_phy_n at clk_d4 phase %0d", phase);
          phy_reset(16, $urandom_range(40, 95) / 100.0);
          wait_init();
        end
        1: begin
          label = "dfi_rst_n";
          wait_dfi_edges(1);
          dfi_rst_n = 1'b0;
          stop_traffic();
          release_dfi_reset_after(40);
        end
        2: begin
          label = "axi_rst_n";
          axi_reset(16);
          for (int pc = 0; pc < 2; pc++)
            reg_expect(reg_irq_mask(pc), 32'h0);
        end
        default: begin
          label = $sformatf("all three resets at clk_d4 phase %0d", phase);
          @(posedge clk_phy);
          #($urandom_range(40, 95) / 100.0 * period_ns);
          rst_phy_n = 1'b0;
          dfi_rst_n = 1'b0;
          stop_traffic();
          u_axi.abandon();
          wait_aclk(1);
          axi_rst_n = 1'b0;
          fork
            begin
              repeat (16) @(posedge clk_phy);
              #0.4;
              rst_phy_n = 1'b1;
              zero_bases(0);
              zero_bases(1);
              release_dfi_reset_after(40);
            end
            begin
              wait_aclk(16);
              axi_rst_n = 1'b1;
              u_axi.aligned_time = $realtime;
            end
          join
          wait_init();
        end
      endcase
      $display("iteration %0d: %s ended at edge %0d", iteration, label, cycle);
      stop_traffic();
      wait_idle();
      rebase_events(0);
      rebase_events(1);
      start_mixed_traffic(120, 120, 10, 20);
      wait_idle();
      check_events(0, $sformatf("iteration %0d, traffic after %s", iteration, label));
      check_events(1, $sformatf("iteration %0d, traffic after %s", iteration, label));
      if (total_errors() > 0)
        break;
    end
  endtask

  // CASES: RESET SWEEP
  localparam int KIND_PHY = 0;
  localparam int KIND_DFI = 1;
  localparam int KIND_AXI = 2;
  localparam int KIND_ALL = 3;

  longint first_allowed_edge = -1;
  int     sweep_cases = 0;

  function automatic string reset_name(int kind);
    case (kind)
      KIND_PHY: return "rst_phy_n";
      KIND_DFI: return "dfi_rst_n";
      KIND_AXI: return "axi_rst_n";
      default:  return "all three resets";
    endcase
  endfunction

  // Last step of a sweep in the reset's own clock, from a length in aclk or
  // clk_phy cycles
  function automatic int sweep_steps(int kind, int phy_cycles);
    case (kind)
      KIND_DFI: return phy_cycles / 4 + 1;
      KIND_AXI: return phy_cycles / 2 + 1;
      default:  return phy_cycles;
    endcase
  endfunction

  // Moves to a fixed point in the clk_phy cycle that lies steps cycles after
  // the current one, clear of the bench's own sampling points
  task automatic wait_phy_point(int steps);
    realtime target = clk_phy_rise + (steps + 0.6) * period_ns;
    if (target <= $realtime)
      target += period_ns;
    #(target - $realtime);
  endtask

  function automatic void mirror_reset_config();
    for (int pc = 0; pc < 2; pc++) begin
      `AGENT(pc, rd_latency = int'(RD_LATENCY_RESET));
      `AGENT(pc, derr_latency = int'(DERR_LATENCY_RESET));
      `AGENT(pc, enable = 1'b1);
      `AGENT(pc, replay.replay_enable = 1'b1);
    end
  endfunction

  // Waits steps cycles of the reset's own clock, asserts the reset for its
  // minimum length and releases it. rst_phy_n and all three together step in
  // clk_phy cycles, dfi_rst_n in dfi_clk cycles and axi_rst_n in aclk cycles.
  // A write and a read are queued for the first dfi_clk edge that the reset
  // allows, and the first AXI access after the reset is made at once.
  task automatic sweep_reset(int kind, int steps);
    logic [31:0] data;
    first_allowed_edge = -1;
    sweep_cases++;
    case (kind)
      KIND_PHY, KIND_ALL: begin
        wait_phy_point(steps);
        rst_phy_n = 1'b0;
        stop_traffic();
        if (kind == KIND_ALL)
          dfi_rst_n = 1'b0;
        fork
          begin
            repeat (16) @(posedge clk_phy);
            #(0.6 * period_ns);
            rst_phy_n = 1'b1;
            zero_bases(0);
            zero_bases(1);
            if (kind == KIND_PHY) begin
              u_axi.aligned_time = -1.0;
              serve_read(reg_count(0, EV_DERR), RESP_SLVERR, 4, data);
            end
          end
          if (kind == KIND_ALL)
            axi_reset(16);
        join
        if (kind == KIND_ALL) begin
          serve_read(REG_ID, RESP_OKAY, 4, data);
          if (data !== ID_VALUE)
            fail($sformatf("first access after all three resets reads ID %h", data));
          mirror_reset_config();
          wait_dfi_edges(39);
          wait_init();
          first_transfers_after_reset();
          wait_dfi_edges(1);
          dfi_rst_n = 1'b1;
          first_allowed_edge = cycle + 4;
        end else begin
          first_transfers_after_reset();
          wait_init();
          first_allowed_edge = cycle + 4;
        end
      end
      KIND_DFI: begin
        repeat (steps)
          wait_dfi_edges(1);
        dfi_rst_n = 1'b0;
        stop_traffic();
        wait_dfi_edges(39);
        first_transfers_after_reset();
        wait_dfi_edges(1);
        dfi_rst_n = 1'b1;
        first_allowed_edge = cycle + 4;
      end
      default: begin
        repeat (steps)
          @(posedge aclk);
        if (steps > 0)
          #0.2;
        axi_reset(16, $realtime == u_axi.aligned_time || steps > 0);
        serve_read(REG_ID, RESP_OKAY, 4, data);
        if (data !== ID_VALUE)
          fail($sformatf("first access after axi_rst_n reads ID %h", data));
        mirror_reset_config();
      end
    endcase
  endtask

  // The first transfer after the reset and the drain of everything in flight
  task automatic sweep_settle(string label);
    wait_idle();
    if (first_allowed_edge >= 0)
      check_first_burst(label, first_allowed_edge);
    else
      for (int pc = 0; pc < 2; pc++)
        `AGENT(pc, derr_hold.delete(0));
  endtask

  function automatic void sweep_traffic(int writes, int reads);
    for (int pc = 0; pc < 2; pc++) begin
      traffic(pc, writes, reads, 80, 70);
      `AGENT(pc, derr_percent = 0);
      `AGENT(pc, error_percent = 0);
      `AGENT(pc, auto_replay = 1'b1);
      `AGENT(pc, ready_percent = 100);
    end
  endfunction

  // A start at the aclk edge that the access is driven after
  task automatic align_access();
    wait_aclk(1);
    u_axi.aligned_time = $realtime;
  endtask

  // Configuration word from aclk to clk_phy
  task automatic sweep_config();
    logic [1:0] response;
    int cycles;
    int length;
    align_access();
    u_axi.write(reg_rd_latency(0), 32'd40, 4'hF, response, cycles);
    u_pc0.rd_latency = 40;
    length = cycles + 6;
    $display("configuration write answered in %0d aclk cycles, swept over %0d", cycles, length);
    for (int pc = 0; pc < 2; pc++)
      for (int kind = 0; kind < 4; kind++)
        for (int step = 0; step <= sweep_steps(kind, 2 * length); step++) begin
          int value = (pc == 0 ? u_pc0.rd_latency : u_pc1.rd_latency) == 40 ? 24 : 40;
          int want;
          string label = $sformatf("%s %0d steps into a pc%0d configuration write", reset_name(kind), step, pc);
          sweep_traffic(24, 0);
          wait_cycles(20);
          align_access();
          fork
            u_axi.write(reg_rd_latency(pc), 32'(value), 4'hF, response, cycles);
            sweep_reset(kind, step);
          join
          want = kind == KIND_PHY || kind == KIND_DFI ? value : int'(RD_LATENCY_RESET);
          if (cycles < 0 && (kind == KIND_PHY || kind == KIND_DFI))
            fail($sformatf("%s: write not answered", label));
          else if (cycles >= 0 && response !== RESP_OKAY)
            fail($sformatf("%s: write answered %b", label, response));
          `AGENT(pc, rd_latency = want);
          sweep_settle(label);
          reg_expect(reg_rd_latency(pc), 32'(want));
          reg_expect(reg_derr_latency(pc), DERR_LATENCY_RESET);
          reg_expect(reg_ctrl(pc), CTRL_RESET);
          sweep_traffic(0, 6);
          wait_idle();
        end
    check_events(0, "configuration sweep");
    check_events(1, "configuration sweep");
  endtask

  // Counter command and result between aclk and clk_d2
  task automatic sweep_counters();
    logic [31:0] data;
    logic [1:0] response;
    int cycles;
    int length;
    align_access();
    u_axi.read(reg_count(0, EV_DERR), data, response, cycles);
    length = cycles + 6;
    $display("counter read answered in %0d aclk cycles, swept over %0d", cycles, length);
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step <= sweep_steps(kind, 2 * length); step++) begin
        int pc = step % 2;
        int index = step % 4 == 1 ? EV_ORPHAN_DERR : EV_DERR;
        longint unsigned want;
        string label = $sformatf("%s %0d steps into a pc%0d counter read", reset_name(kind), step, pc);
        `AGENT(pc, orphan_left = 2);
        wait_idle();
        want = total(pc, index) - count_base[pc][index];
        sweep_traffic(24, 24);
        wait_cycles(20);
        align_access();
        fork
          u_axi.read(reg_count(pc, index), data, response, cycles);
          sweep_reset(kind, step);
        join
        if (cycles < 0) begin
          if (kind == KIND_PHY || kind == KIND_DFI)
            fail($sformatf("%s: read not answered", label));
        end else if (response === RESP_SLVERR) begin
          if (kind == KIND_DFI || kind == KIND_AXI || data !== 32'h0)
            fail($sformatf("%s: read answered SLVERR with %h", label, data));
        end else if (response !== RESP_OKAY || data !== 32'(want) || cycles > 24) begin
          fail($sformatf("%s: read answered %b with %0d in %0d aclk cycles, expected %0d", label, response, data,
                         cycles, want));
        end
        if (kind == KIND_AXI) begin
          serve_read(reg_count(pc, index), RESP_OKAY, 24, data);
          if (data !== 32'(want))
            fail($sformatf("%s: counter read after the reset gives %0d, expected %0d", label, data, want));
        end
        sweep_settle(label);
      end
    check_events(0, "counter sweep");
    check_events(1, "counter sweep");
  endtask

  // Ready and init_complete levels of the release sequence into aclk
  task automatic sweep_release();
    longint released_at;
    int length;
    set_rd_latency(1, 20);
    phy_reset(16, 0.6);
    released_at = cycle;
    wait_init();
    length = int'(cycle - released_at) + 8;
    $display("dfi_init_complete %0d clk_phy cycles after the rst_phy_n release, swept over %0d",
             cycle - released_at, length);
    wait_idle();
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step <= sweep_steps(kind, length); step++) begin
        string label = $sformatf("%s %0d steps after a rst_phy_n release", reset_name(kind), step);
        sweep_traffic(24, 24);
        wait_cycles(30);
        phy_reset(16, 0.6);
        sweep_reset(kind, step);
        if (kind == KIND_PHY || kind == KIND_DFI)
          wait_init();
        sweep_settle(label);
        reg_expect(REG_STATUS, 32'h1, 32'h3);
        reg_expect(reg_rd_latency(1), kind == KIND_AXI || kind == KIND_ALL ? RD_LATENCY_RESET : 32'd20);
        sweep_traffic(6, 6);
        wait_idle();
        if (kind == KIND_AXI || kind == KIND_ALL)
          set_rd_latency(1, 20);
      end
    check_events(0, "release sweep");
    check_events(1, "release sweep");
  endtask

  // Write and read data between dfi_clk and clk_phy
  task automatic sweep_data();
    int length;
    set_rd_latency(0, RD_LATENCY_MIN);
    set_rd_latency(1, RD_LATENCY_MIN);
    length = RD_LATENCY_MIN + 2 + READ_PATH_LIMIT + 4;
    for (int kind = 0; kind < 4; kind++)
      for (int step = 0; step <= sweep_steps(kind, length); step++) begin
        string label = $sformatf("%s %0d steps after a write and read", reset_name(kind), step);
        sweep_traffic(16, 16);
        wait_cycles(24);
        wait_dfi_edges(1);
        for (int pc = 0; pc < 2; pc++)
          `AGENT(pc, push_command(2'b11, 2'b00, 2'b11));
        wait_dfi_edges(2);
        sweep_reset(kind, step);
        if (kind == KIND_AXI || kind == KIND_ALL) begin
          set_rd_latency(0, RD_LATENCY_MIN);
          set_rd_latency(1, RD_LATENCY_MIN);
        end
        sweep_settle(label);
      end
    check_events(0, "data sweep");
    check_events(1, "data sweep");
  endtask

  task automatic test_reset_sweep();
    sweep_config();
    pass($sformatf("configuration sweep: %0d cases", sweep_cases));
    sweep_counters();
    pass($sformatf("counter sweep: %0d cases in all", sweep_cases));
    sweep_release();
    pass($sformatf("release sweep: %0d cases in all", sweep_cases));
    sweep_data();
    pass($sformatf("data sweep: %0d cases in all", sweep_cases));
  endtask

  // CASES: REGISTER WRITES UNDER TRAFFIC
  // Waits for an aclk edge in clk_phy cycle phase of the dfi_clk period, in
  // the early or late half of that cycle. aclk is moved by half a clk_phy
  // cycle until an edge matches.
  task automatic align_aclk(int phase, int late);
    int tries = 0;
    forever begin
      realtime since;
      int whole;
      @(posedge aclk);
      since = $realtime - dfi_rise_time;
      whole = int'($floor(since / period_ns));
      if (whole == phase && int'(since - whole * period_ns >= 0.5 * period_ns) == late)
        break;
      tries++;
      if (tries > 40) begin
        fail($sformatf("no aclk edge in clk_phy cycle %0d of the dfi_clk period", phase));
        break;
      end
      // A stretch set after the falling edge lengthens the next high phase
      if (tries % 2 == 0) begin
        @(negedge aclk);
        aclk_stretch = 0.5 * period_ns;
      end
    end
    #0.2;
    u_axi.aligned_time = $realtime;
  endtask

  function automatic string ctrl_name(logic [1:0] value);
    return $sformatf("ENABLE %0d REPLAY_EN %0d", value[0], value[1]);
  endfunction

  task automatic ctrl_change_case(int pc, logic [1:0] from, logic [1:0] to, int phase, int late,
                                  int derr_spacing = 4);
    logic [1:0] response;
    int cycles;
    longint written;
    longint answered;
    longint enable_edge;
    longint replay_edge;
    longint enable_old;
    longint replay_old;
    longint last_old;
    longint first_new;
    string label = $sformatf("pc%0d %s to %s, write driven in cycle %0d%s", pc, ctrl_name(from), ctrl_name(to),
                             phase, late ? " late" : "");
    // A transaction reset empties the queue that ENABLE 0 left behind
    wait_dfi_edges(1);
    dfi_rst_n = 1'b0;
    release_dfi_reset_after(40);
    set_ctrl(pc, 32'(from));
    for (int other = 0; other < 2; other++) begin
      traffic(other, 600, 600);
      `AGENT(other, auto_replay = 1'b1);
      `AGENT(other, ready_percent = 100);
      `AGENT(other, error_percent = other == pc ? 0 : 5);
      `AGENT(other, derr_percent = other == pc ? 0 : 3);
    end
    `AGENT(pc, derr_spacing = derr_spacing);
    wait_cycles(80);

    // Change, with forced cycles in place before the write starts
    if (from[0] != to[0])
      `AGENT(pc, enable_change.start(from[0], to[0]));
    if (from[1] != to[1])
      `AGENT(pc, replay_change.start(from[1], to[1]));
    wait_dfi_edges(3);
    align_aclk(phase, late);
    written = cycle;
    u_axi.write(reg_ctrl(pc), 32'(to), 4'hF, response, cycles);
    answered = cycle;
    if (cycles < 0 || response !== RESP_OKAY)
      fail($sformatf("%s: CTRL write answered %b after %0d aclk cycles", label, response, cycles));
    `AGENT(pc, enable_change.due_edge = cycle + 1);
    `AGENT(pc, replay_change.due_edge = cycle + 1);
    wait_cycles(40);

    for (int other = 0; other < 2; other++)
      traffic(other, 0, 0);
    `AGENT(pc, derr_spacing = 0);
    wait_idle();
    enable_edge = pc == 0 ? u_pc0.enable_change.change_edge : u_pc1.enable_change.change_edge;
    replay_edge = pc == 0 ? u_pc0.replay_change.change_edge : u_pc1.replay_change.change_edge;
    enable_old = pc == 0 ? u_pc0.enable_change.last_old_edge : u_pc1.enable_change.last_old_edge;
    replay_old = pc == 0 ? u_pc0.replay_change.last_old_edge : u_pc1.replay_change.last_old_edge;
    `AGENT(pc, end_changes());
    $display("%s: answered at +%0d%s%s", label, answered - written,
             from[0] != to[0] ? $sformatf(", ENABLE changed at the dfi_clk edge at +%0d", enable_edge - written) : "",
             from[1] == to[1] ? "" : replay_edge < 0 ? ", no DERR showed the REPLAY_EN change"
             : $sformatf(", first DERR with the new REPLAY_EN at +%0d", replay_edge - written));
    if (from[0] != to[0] && (enable_edge <= written || enable_edge > answered + 4))
      fail($sformatf("%s: ENABLE changed at edge %0d, outside the write at %0d to %0d", label, enable_edge,
                     written, answered));
    if (from[1] != to[1] && replay_edge >= 0 && replay_edge <= written)
      fail($sformatf("%s: REPLAY_EN changed at edge %0d, before the write at %0d", label, replay_edge, written));

    // Both bits of one write change at one clk_phy edge. ENABLE is taken at
    // the dfi_clk edge of the request and REPLAY_EN at X + 2 for a DERR
    // captured at X, so every such edge up to the change sees the old value
    // and every later one the new value.
    if (from[0] != to[0] && from[1] != to[1]) begin
      last_old = enable_old;
      if (replay_old >= 0 && replay_old + 2 > last_old)
        last_old = replay_old + 2;
      first_new = enable_edge;
      if (replay_edge >= 0 && (first_new < 0 || replay_edge + 2 < first_new))
        first_new = replay_edge + 2;
      if (last_old >= 0 && first_new >= 0 && last_old >= first_new)
        fail($sformatf("%s: ENABLE and REPLAY_EN changed at different edges, a request at +%0d saw the old value and one at +%0d the new",
                       label, last_old - written, first_new - written));
    end
    reg_expect(reg_ctrl(pc), 32'(to));
    check_events(pc, label);
  endtask

  task automatic test_register_traffic();
    logic [1:0] changes [6][2] = '{'{2'b11, 2'b10}, '{2'b10, 2'b11}, '{2'b11, 2'b01}, '{2'b01, 2'b11},
                                   '{2'b11, 2'b00}, '{2'b00, 2'b11}};
    int count = 0;
    for (int change = 0; change < 6; change++)
      for (int phase = 0; phase < 4; phase++)
        for (int late = 0; late < 2; late++) begin
          ctrl_change_case(count % 2, changes[change][0], changes[change][1], phase, late);
          count++;
        end

    // ENABLE 1 to 0 with REPLAY_EN 0 to 1, a DERR on every burst and an odd
    // DERR_LATENCY, so a DERR is applied at every even edge, the dfi_clk
    // edges included. REPLAY_EN rises here, so the queue takes only the
    // DERRs that come after the change.
    for (int pc = 0; pc < 2; pc++)
      set_derr_latency(pc, 5);
    for (int phase = 0; phase < 4; phase++)
      for (int late = 0; late < 2; late++) begin
        ctrl_change_case(count % 2, 2'b01, 2'b10, phase, late, 1);
        count++;
      end
    for (int pc = 0; pc < 2; pc++)
      set_derr_latency(pc, int'(DERR_LATENCY_RESET));

    for (int pc = 0; pc < 2; pc++) begin
      set_ctrl(pc, CTRL_RESET);
      check_events(pc, "after the CTRL changes");
    end
    pass($sformatf("%0d CTRL writes under traffic", count));
  endtask

  // CASES: REGISTERS
  task automatic test_registers();
    phy_burst_t none = '0;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] during;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_cycles;
    int read_cycles;
    longint issued;
    longint answered;
    longint asked;
    longint done;
    logic [11:0] unmapped [9] = '{12'h00C, 12'h0FC, 12'h114, 12'h13C, 12'h178, 12'h1FC, 12'h300,
                                 12'h800, 12'hFFC};

    // Reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    reg_read(REG_PARAM, data);
    if (data[3:0] < 6 || data[3:0] > 10 || data[31:4] != 0)
      fail($sformatf("PARAM reads %h", data));
    for (int pc = 0; pc < 2; pc++) begin
      reg_expect(reg_ctrl(pc), CTRL_RESET);
      reg_expect(reg_rd_latency(pc), RD_LATENCY_RESET);
      reg_expect(reg_derr_latency(pc), DERR_LATENCY_RESET);
      reg_expect(reg_irq_mask(pc), 32'h0);
      reg_expect(reg_sticky(pc), 32'h0, '1, RESP_OKAY, 24);
      for (int i = 0; i < EVENTS; i++)
        reg_expect(reg_count(pc, i), 32'h0, '1, RESP_OKAY, 24);
    end
    reg_expect(12'h003, ID_VALUE);
    reg_expect(12'h106, RD_LATENCY_RESET);
    pass("reset values, address bits 1:0 ignored");
    irq_sweep("flags clear after reset");

    // Unmapped, read-only and illegal values
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, '1, RESP_SLVERR, 0);
      reg_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_STATUS, 32'h0, RESP_SLVERR);
    reg_write(REG_PARAM, 32'h0, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(reg_rd_latency(0), 32'(RD_LATENCY_MIN - 1), RESP_SLVERR);
    reg_write(reg_derr_latency(1), 32'(DERR_LATENCY_MIN - 1), RESP_SLVERR);
    reg_expect(reg_rd_latency(0), RD_LATENCY_RESET);
    reg_expect(reg_derr_latency(1), DERR_LATENCY_RESET);
    reg_write(reg_rd_latency(0), 32'(RD_LATENCY_MIN));
    reg_expect(reg_rd_latency(0), 32'(RD_LATENCY_MIN));
    reg_write(reg_rd_latency(0), 32'(RD_LATENCY_MAX));
    reg_expect(reg_rd_latency(0), 32'(RD_LATENCY_MAX));
    reg_write(reg_derr_latency(1), 32'(DERR_LATENCY_MIN));
    reg_expect(reg_derr_latency(1), 32'(DERR_LATENCY_MIN));
    reg_write(reg_derr_latency(1), 32'(DERR_LATENCY_MAX));
    reg_expect(reg_derr_latency(1), 32'(DERR_LATENCY_MAX));
    reg_write(reg_rd_latency(0), RD_LATENCY_RESET);
    reg_write(reg_derr_latency(1), DERR_LATENCY_RESET);
    pass("SLVERR for unmapped addresses, read-only registers and latencies below range");

    // Strobes, and the two channel orders of a write
    reg_write(reg_irq_mask(0), 32'h3FFF, RESP_OKAY, 4'b0001);
    reg_expect(reg_irq_mask(0), 32'h00FF);
    reg_write(reg_irq_mask(0), 32'h3F00, RESP_OKAY, 4'b0010);
    reg_expect(reg_irq_mask(0), 32'h3FFF);
    reg_write(reg_irq_mask(0), 32'h0, RESP_OKAY, 4'b1100);
    reg_expect(reg_irq_mask(0), 32'h3FFF);
    reg_write(reg_ctrl(1), 32'h0, RESP_OKAY, 4'b0000);
    reg_expect(reg_ctrl(1), CTRL_RESET);
    request(OP_WRITE, reg_irq_mask(1), 32'h0123, 4'hF, RESP_OKAY, 0, 0, "", 3, 0);
    reg_expect(reg_irq_mask(1), 32'h0123);
    request(OP_WRITE, reg_irq_mask(1), 32'h0456, 4'hF, RESP_OKAY, 0, 0, "", 0, 3);
    reg_expect(reg_irq_mask(1), 32'h0456);
    pass("write strobes, address before data and data before address");

    // A read and a write waiting at one edge
    reg_write(reg_irq_mask(0), 32'h0011);
    fork
      u_axi.write(reg_irq_mask(0), 32'h0022, 4'hF, write_response, write_cycles);
      u_axi.read(reg_irq_mask(0), old_value, read_response, read_cycles);
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail("read and write at one edge not both answered OKAY");
    if (read_cycles > write_cycles)
      fail($sformatf("read waiting with a write answered after it (%0d against %0d aclk cycles)", read_cycles,
                     write_cycles));
    if (old_value !== 32'h0011)
      fail($sformatf("read waiting with a write returned %h, expected the old value 0011", old_value));
    reg_expect(reg_irq_mask(0), 32'h0022);
    pass("read and write at one edge: read first, old value");
    reg_write(reg_irq_mask(0), 32'h0);
    reg_write(reg_irq_mask(1), 32'h0);

    // Sticky flags in both bytes, cleared byte by byte
    u_pc0.orphan_left = 3;
    u_pc0.inject_burst(cycle + 20, encode_burst(u_pc0.random_burst(), 1'b0));
    wait_idle();
    check_events(0, "orphans and an unsolicited burst");
    reg_write(reg_sticky(0), 32'h3FFF, RESP_OKAY, 4'b0001, 24);
    for (int i = 0; i < 8; i++)
      sticky_base[0][i] = total(0, i);
    check_events(0, "STICKY low byte cleared");
    reg_write(reg_count(0, EV_DERR), 32'h0, RESP_OKAY, 4'b0000, 24);
    count_base[0][EV_DERR] = total(0, EV_DERR);
    check_events(0, "counter cleared by a write with no strobe");
    clear_events(0);

    // Sticky clears with and without SEV_MULTI. aclk runs at 400 MHz here, so
    // the handshake meets clk_d2 at a different point each time.
    aclk_half = 1.25;
    for (int iteration = 0; iteration < 6; iteration++) begin
      int pc = iteration % 2;
      aclk_stretch = 0.3 * iteration;
      `AGENT(pc, push_plan(0, none, severity_lines(iteration % 4, 2'b10)));
      `AGENT(pc, push_command(2'b00, 2'b00, 2'b01));
      wait_idle();
      reg_write(reg_sticky(pc), 32'h3FFF & ~32'(1 << EV_SEV_MULTI), RESP_OKAY, 4'hF, 24);
      for (int i = 0; i < EVENTS; i++)
        if (i != EV_SEV_MULTI)
          sticky_base[pc][i] = total(pc, i);
      check_events(pc, "STICKY cleared but for SEV_MULTI");
      reg_write(reg_sticky(pc), 32'(1 << EV_SEV_MULTI), RESP_OKAY, 4'hF, 24);
      sticky_base[pc][EV_SEV_MULTI] = total(pc, EV_SEV_MULTI);
      check_events(pc, "SEV_MULTI cleared alone");
    end
    aclk_half = 1.0;

    // Read during a counter clear
    reg_write(reg_irq_mask(1), 32'h0155);
    fork
      u_axi.write(reg_count(1, EV_DERR), 32'h0, 4'hF, write_response, write_cycles);
      begin
        wait_aclk(2);
        u_axi.read(reg_irq_mask(1), data, read_response, read_cycles);
      end
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'h0155)
      fail($sformatf("read during a counter clear answered %b with %h, expected OKAY with 0155", read_response,
                     data));
    else
      pass("read during a counter clear waits for it and returns its own register");
    reg_expect(reg_count(1, EV_DERR), 32'h0, '1, RESP_OKAY, 24);
    reg_write(reg_irq_mask(1), 32'h0);
    count_base[1][EV_DERR] = total(1, EV_DERR);

    // Clear and set racing with a stream of events
    u_pc0.orphan_spacing = 2;
    u_pc0.orphan_left = 600;
    wait_cycles(200);
    issued = cycle;
    reg_write(reg_count(0, EV_ORPHAN_DERR), 32'h0, RESP_OKAY, 4'hF, 24);
    answered = cycle;
    reg_write(reg_sticky(0), 32'(1 << EV_ORPHAN_DERR), RESP_OKAY, 4'hF, 24);
    asked = cycle;
    reg_read(reg_count(0, EV_ORPHAN_DERR), during, RESP_OKAY, 24);
    done = cycle;
    if (during > (done - issued + 60) / 2 || during + 30 < (asked - answered) / 2)
      fail($sformatf("ORPHAN_DERR reads %0d after a clear during a stream, expected about %0d to %0d", during,
                     (asked - answered) / 2, (done - issued) / 2));
    else
      pass($sformatf("counter cleared during a stream restarts from the clear: %0d", during));
    reg_expect(reg_sticky(0), 32'(1 << EV_ORPHAN_DERR), 32'(1 << EV_ORPHAN_DERR), RESP_OKAY, 24);
    pass("sticky flag cleared during a stream of its events stays set");
    wait_idle();
    clear_events(0);
    check_events(0, "after the stream");

    // Saturation
    u_pc1.orphan_spacing = 1;
    u_pc1.orphan_left = 65540;
    wait_idle(200000);
    check_events(1, "counters saturate at FFFF");
    clear_events(1);

    // Two CTRL writes in a row. The second is answered only once its word is
    // in the datapath, so a transfer right after it follows that word.
    for (int pc = 0; pc < 2; pc++) begin
      reg_write(reg_ctrl(pc), 32'h3);
      set_ctrl(pc, 32'h2);
      `AGENT(pc, push_command(2'b11, 2'b00, 2'b11));
      wait_idle();
      reg_write(reg_ctrl(pc), 32'h2);
      set_ctrl(pc, 32'h3);
      `AGENT(pc, push_command(2'b11, 2'b00, 2'b11));
      wait_idle();
      check_events(pc, "transfers right after two CTRL writes in a row");
    end

    // ENABLE off ignores transfers, and the index does not move
    set_ctrl(1, 32'h2);
    u_pc1.push_command(2'b11, 2'b00, 2'b11);
    u_pc1.push_command(2'b11, 2'b00, 2'b11);
    wait_idle();
    reg_expect(reg_ctrl(1), 32'h2);
    set_ctrl(1, 32'h3);
    u_pc1.derr_hold[next_seq(1)] = 0;
    u_pc1.auto_replay = 1'b1;
    traffic(1, 8, 8);
    wait_idle();
    check_events(1, "ENABLE 0 ignored transfers, then traffic with a DERR");
  endtask

  // WATCHDOG
  initial begin
    #2_000_000.0;
    fail("watchdog: the test did not finish in 2 ms of simulated time");
    finish_bench();
  end

  always @(posedge clk_phy)
    if (total_errors() >= 30) begin
      $display("stopping after %0d failed checks", total_errors());
      finish_bench();
    end

  // SEQUENCE
  // Each test runs in its own process, which keeps the compiled bench small
  logic started = 1'b0;
  logic finished = 1'b0;
  string tests [11] = '{"workload", "ecc", "replay", "readpath", "reset_phy", "reset_dfi", "reset_axi",
                        "reset_random", "reset_sweep", "registers", "register_traffic"};

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "replay") begin
      test_replay();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "readpath") begin
      test_readpath();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_phy") begin
      test_reset_phy();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_dfi") begin
      test_reset_dfi();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_axi") begin
      test_reset_axi();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_random") begin
      test_reset_random();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "register_traffic") begin
      test_register_traffic();
      finished = 1'b1;
    end
  end

  initial begin
    automatic logic known = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk_phy period %0.3f ns", test_name, seed, period_ns);
    foreach (tests[i])
      if (tests[i] == test_name)
        known = 1'b1;
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    zero_bases(0);
    zero_bases(1);
    power_up();
    reg_read(REG_PARAM, param);
    depth = int'(param[3:0]);
    u_pc0.set_depth(depth);
    u_pc1.set_depth(depth);
    started = 1'b1;
    wait (finished);
    wait_idle();
    $display("FIGURE cycles %0d", cycle);
    finish_bench();
  end

endmodule
