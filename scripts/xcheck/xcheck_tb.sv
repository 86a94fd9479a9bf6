`timescale 1ns/1ps
// Power-up simulation in which no control output of shannon_gbx may be unknown during or after reset.
module xcheck_tb;

  localparam int      OUTPUTS         = 16;
  localparam realtime RESET_FALL      = 0.1;
  localparam realtime CLOCKS_START    = 20.0;
  localparam realtime RESET_SETTLED   = CLOCKS_START + 32.0;  // 16 aclk cycles, the longest minimum
  localparam realtime AXI_RELEASE     = 60.5;
  localparam realtime PHY_RELEASE     = 70.3;
  localparam int      DFI_RESET_EDGES = 40;
  localparam int      TAIL_EDGES      = 50;
  localparam realtime TIMEOUT         = 2000.0;
  localparam int      REPORTS_EACH    = 3;

  // CLOCKS AND RESETS
  // The resets stay unknown until their falling edge at RESET_FALL, so the
  // asynchronous clears see a real edge.
  logic clocks_on = 1'b0;
  logic clk_phy = 1'b0;
  logic aclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_phy_n;
  logic dfi_rst_n;
  logic axi_rst_n;

  always #0.5 clk_phy = clocks_on ? ~clk_phy : 1'b0;
  always #1.0 aclk = clocks_on ? ~aclk : 1'b0;

  // INPUTS
  // Control inputs idle, data inputs unknown
  logic [511:0] dfi0_wrdata        = 'x;
  logic [511:0] dfi1_wrdata        = 'x;
  logic [3:0]   dfi0_wrdata_en     = '0;
  logic [3:0]   dfi1_wrdata_en     = '0;
  logic [1:0]   dfi0_wrdata_replay = '0;
  logic [1:0]   dfi1_wrdata_replay = '0;
  logic [3:0]   dfi0_rddata_en     = '0;
  logic [3:0]   dfi1_rddata_en     = '0;
  logic         dfi0_rpl_ready     = 1'b0;
  logic         dfi1_rpl_ready     = 1'b0;
  logic [127:0] phy0_rd_dq         = 'x;
  logic [127:0] phy1_rd_dq         = 'x;
  logic [15:0]  phy0_rd_ecc        = 'x;
  logic [15:0]  phy1_rd_ecc        = 'x;
  logic [7:0]   phy0_rd_par        = 'x;
  logic [7:0]   phy1_rd_par        = 'x;
  logic [7:0]   phy0_rd_sev        = 'x;
  logic [7:0]   phy1_rd_sev        = 'x;
  logic         phy0_rd_valid      = 1'b0;
  logic         phy1_rd_valid      = 1'b0;
  logic         phy0_derr          = 1'b0;
  logic         phy1_derr          = 1'b0;
  logic [11:0]  axi_awaddr         = 'x;
  logic         axi_awvalid        = 1'b0;
  logic [31:0]  axi_wdata          = 'x;
  logic [3:0]   axi_wstrb          = 'x;
  logic         axi_wvalid         = 1'b0;
  logic         axi_bready         = 1'b0;
  logic [11:0]  axi_araddr         = 'x;
  logic         axi_arvalid        = 1'b0;
  logic         axi_rready         = 1'b0;
  logic         test_mode          = 1'b0;
  logic         scan_en            = 1'b0;
  logic [15:0]  scan_in            = 'x;

  // OUTPUTS
  logic [127:0] phy0_wr_dq;
  logic [127:0] phy1_wr_dq;
  logic [15:0]  phy0_wr_ecc;
  logic [15:0]  phy1_wr_ecc;
  logic [7:0]   phy0_wr_par;
  logic [7:0]   phy1_wr_par;
  logic         phy0_wr_valid;
  logic         phy1_wr_valid;
  logic         dfi_clk;
  logic         dfi_init_complete;
  logic [511:0] dfi0_rddata;
  logic [511:0] dfi1_rddata;
  logic [3:0]   dfi0_rddata_valid;
  logic [3:0]   dfi1_rddata_valid;
  logic [1:0]   dfi0_rddata_poison;
  logic [1:0]   dfi1_rddata_poison;
  logic [1:0]   dfi0_rpl_valid;
  logic [1:0]   dfi1_rpl_valid;
  logic [15:0]  dfi0_rpl_index;
  logic [15:0]  dfi1_rpl_index;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_irq;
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
    .dfi_clk            (dfi_clk),
    .dfi_rst_n          (dfi_rst_n),
    .dfi_init_complete  (dfi_init_complete),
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

  // CONTROL OUTPUTS
  // The first nine are forced low by rst_phy_n at once and must be known
  // even with the clocks stopped. The AXI outputs take the synchronous
  // axi_rst_n and dfi_clk parks only with clk_phy running, so those are
  // required from RESET_SETTLED on.
  string control_name  [OUTPUTS];
  int    control_width [OUTPUTS];
  bit    forced        [OUTPUTS];

  initial begin
    control_name[0]  = "dfi_init_complete";
    control_name[1]  = "dfi0_rddata_valid";
    control_name[2]  = "dfi1_rddata_valid";
    control_name[3]  = "dfi0_rddata_poison";
    control_name[4]  = "dfi1_rddata_poison";
    control_name[5]  = "dfi0_rpl_valid";
    control_name[6]  = "dfi1_rpl_valid";
    control_name[7]  = "phy0_wr_valid";
    control_name[8]  = "phy1_wr_valid";
    control_name[9]  = "axi_awready";
    control_name[10] = "axi_wready";
    control_name[11] = "axi_bvalid";
    control_name[12] = "axi_arready";
    control_name[13] = "axi_rvalid";
    control_name[14] = "axi_irq";
    control_name[15] = "dfi_clk";
    for (int i = 0; i < OUTPUTS; i++) begin
      forced[i] = i < 9;
      control_width[i] = 1;
    end
    control_width[1] = 4;
    control_width[2] = 4;
    for (int i = 3; i < 7; i++) begin
      control_width[i] = 2;
    end
  end

  function automatic logic [3:0] control_value(int index);
    case (index)
      0:       return {3'b000, dfi_init_complete};
      1:       return dfi0_rddata_valid;
      2:       return dfi1_rddata_valid;
      3:       return {2'b00, dfi0_rddata_poison};
      4:       return {2'b00, dfi1_rddata_poison};
      5:       return {2'b00, dfi0_rpl_valid};
      6:       return {2'b00, dfi1_rpl_valid};
      7:       return {3'b000, phy0_wr_valid};
      8:       return {3'b000, phy1_wr_valid};
      9:       return {3'b000, axi_awready};
      10:      return {3'b000, axi_wready};
      11:      return {3'b000, axi_bvalid};
      12:      return {3'b000, axi_arready};
      13:      return {3'b000, axi_rvalid};
      14:      return {3'b000, axi_irq};
      default: return {3'b000, dfi_clk};
    endcase
  endfunction

  function automatic string value_text(int index);
    logic [3:0] value;
    string      text;
    value = control_value(index);
    text = "";
    for (int bit_index = control_width[index] - 1; bit_index >= 0; bit_index--) begin
      text = {text, $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  // Outputs that must also be low while the reset behind them is asserted
  function automatic bit must_be_low(int index);
    if (index == 15) begin
      return 1'b0;
    end
    if (index >= 9) begin
      return axi_rst_n === 1'b0;
    end
    if (index == 1 || index == 2 || index == 5 || index == 6) begin
      return rst_phy_n === 1'b0 || dfi_rst_n === 1'b0;
    end
    return rst_phy_n === 1'b0;
  endfunction

  // CHECKING
  bit      checking = 1'b0;
  int      unknown_count [OUTPUTS];
  int      active_count  [OUTPUTS];
  realtime known_since   [OUTPUTS];
  int      errors = 0;
  string   first_error = "";
  realtime init_time = -1.0;
  realtime end_time = -1.0;
  realtime last_evaluation = -1.0;
  int      dfi_rises = 0;
  logic    dfi_clk_last = 1'b0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      active_count[i] = 0;
      known_since[i] = -1.0;
    end
  end

  function automatic string window_name();
    if (rst_phy_n !== 1'b1 && !clocks_on) begin
      return "reset, clocks stopped";
    end
    if (rst_phy_n !== 1'b1) begin
      return "reset, clocks running";
    end
    return "after rst_phy_n release";
  endfunction

  task automatic record_error(int index, string what);
    string message;
    message = $sformatf("%s is %s at %0.3f ns (%s): %s", control_name[index], value_text(index),
                        $realtime, window_name(), what);
    errors++;
    if (first_error == "") begin
      first_error = message;
    end
    if (unknown_count[index] + active_count[index] <= REPORTS_EACH) begin
      $display("XCHECK ERROR %s", message);
    end
  endtask

  task automatic evaluate();
    logic [3:0] value;
    for (int i = 0; i < OUTPUTS && $realtime != last_evaluation; i++) begin
      value = control_value(i);
      if ($isunknown(value)) begin
        known_since[i] = -1.0;
      end else if (known_since[i] < 0.0) begin
        known_since[i] = $realtime;
      end
      if (checking && (forced[i] || $realtime >= RESET_SETTLED)) begin
        if ($isunknown(value)) begin
          unknown_count[i]++;
          record_error(i, "unknown");
        end else if (value != 4'd0 && must_be_low(i)) begin
          active_count[i]++;
          record_error(i, "active during its reset");
        end
      end
    end
    last_evaluation = $realtime;
  endtask

  // Checked 1 ps after every change, so that a value is judged once its
  // time step has settled
  always @(dfi_init_complete or dfi0_rddata_valid or dfi1_rddata_valid or dfi0_rddata_poison
           or dfi1_rddata_poison or dfi0_rpl_valid or dfi1_rpl_valid or phy0_wr_valid
           or phy1_wr_valid or axi_awready or axi_wready or axi_bvalid or axi_arready
           or axi_rvalid or axi_irq or dfi_clk) begin
    #0.001;
    evaluate();
  end

  always @(dfi_clk) begin
    if (dfi_clk_last === 1'b0 && dfi_clk === 1'b1) begin
      dfi_rises++;
    end
    dfi_clk_last = dfi_clk;
  end

  always @(dfi_init_complete) begin
    if (dfi_init_complete === 1'b1 && init_time < 0.0) begin
      init_time = $realtime;
    end
  end

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // REPORT
  task automatic report();
    realtime all_known;
    all_known = 0.0;
    $display("XCHECK windows: reset with clocks stopped %0.3f to %0.3f ns, reset with clocks running to %0.3f ns (every output required from %0.3f ns), after release to %0.3f ns",
             RESET_FALL, CLOCKS_START, PHY_RELEASE, RESET_SETTLED, end_time);
    $display("XCHECK %-20s %-10s %16s %9s %9s", "output", "required", "known from (ns)", "unknown", "active");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XCHECK %-20s %-10s %16.3f %9d %9d", control_name[i],
               $sformatf("from %0.1f", forced[i] ? RESET_FALL : RESET_SETTLED),
               known_since[i], unknown_count[i], active_count[i]);
      if (known_since[i] < 0.0 || known_since[i] > all_known) begin
        all_known = known_since[i] < 0.0 ? end_time : known_since[i];
      end
    end
    if (init_time < 0.0) begin
      errors++;
      if (first_error == "") begin
        first_error = "dfi_init_complete never rose";
      end
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d control outputs known to %0.1f ns, all from %0.1f ns, dfi_init_complete rose at %0.1f ns",
               OUTPUTS, end_time, all_known, init_time);
    end else begin
      $display("XCHECK FAIL %0d errors, first: %s", errors, first_error);
    end
  endtask

  // SEQUENCE
  initial begin
    wait_until(RESET_FALL);
    rst_phy_n = 1'b0;
    dfi_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #0.001;
    checking = 1'b1;
    evaluate();

    wait_until(CLOCKS_START - 0.1);
    clocks_on = 1'b1;
    wait_until(CLOCKS_START + 0.001);
    evaluate();
    wait_until(RESET_SETTLED + 0.001);
    evaluate();

    wait_until(AXI_RELEASE);
    axi_rst_n = 1'b1;
    wait_until(PHY_RELEASE);
    rst_phy_n = 1'b1;

    // dfi_rst_n is released after 40 dfi_clk cycles, mid-cycle
    while (dfi_rises < DFI_RESET_EDGES && $realtime < PHY_RELEASE + TIMEOUT) begin
      @(posedge clk_phy);
    end
    #1.0;
    dfi_rst_n = 1'b1;

    while (init_time < 0.0 && $realtime < PHY_RELEASE + TIMEOUT) begin
      @(posedge clk_phy);
    end
    repeat (4 * TAIL_EDGES) @(posedge clk_phy);
    #0.25;
    evaluate();
    end_time = $realtime;

    report();
    if (errors == 0) begin
      $finish;
    end
    $fatal(1, "four-state reset check failed");
  end

endmodule
