// Shifts a random pattern through every scan chain of the netlist and finds it again at the chain's output.
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 128;   // pattern bits compared after the chain is full
  localparam int CYCLES = 4096;  // room for chains up to CYCLES - WINDOW flops

  int flops;                     // scan flops in the netlist
  int longest;                   // longest chain searched for

  // PORTS
  logic         clk_phy = 1'b0;
  logic         rst_phy_n = 1'b1;
  logic [127:0] phy0_wr_dq;
  logic [15:0]  phy0_wr_ecc;
  logic [7:0]   phy0_wr_par;
  logic         phy0_wr_valid;
  logic [127:0] phy0_rd_dq = '0;
  logic [15:0]  phy0_rd_ecc = '0;
  logic [7:0]   phy0_rd_par = '0;
  logic [7:0]   phy0_rd_sev = '0;
  logic         phy0_rd_valid = 1'b0;
  logic         phy0_derr = 1'b0;
  logic [127:0] phy1_wr_dq;
  logic [15:0]  phy1_wr_ecc;
  logic [7:0]   phy1_wr_par;
  logic         phy1_wr_valid;
  logic [127:0] phy1_rd_dq = '0;
  logic [15:0]  phy1_rd_ecc = '0;
  logic [7:0]   phy1_rd_par = '0;
  logic [7:0]   phy1_rd_sev = '0;
  logic         phy1_rd_valid = 1'b0;
  logic         phy1_derr = 1'b0;
  logic         dfi_clk;
  logic         dfi_rst_n = 1'b1;
  logic         dfi_init_complete;
  logic [511:0] dfi0_wrdata = '0;
  logic [3:0]   dfi0_wrdata_en = '0;
  logic [1:0]   dfi0_wrdata_replay = '0;
  logic [3:0]   dfi0_rddata_en = '0;
  logic [511:0] dfi0_rddata;
  logic [3:0]   dfi0_rddata_valid;
  logic [1:0]   dfi0_rddata_poison;
  logic [1:0]   dfi0_rpl_valid;
  logic [15:0]  dfi0_rpl_index;
  logic         dfi0_rpl_ready = 1'b0;
  logic [511:0] dfi1_wrdata = '0;
  logic [3:0]   dfi1_wrdata_en = '0;
  logic [1:0]   dfi1_wrdata_replay = '0;
  logic [3:0]   dfi1_rddata_en = '0;
  logic [511:0] dfi1_rddata;
  logic [3:0]   dfi1_rddata_valid;
  logic [1:0]   dfi1_rddata_poison;
  logic [1:0]   dfi1_rpl_valid;
  logic [15:0]  dfi1_rpl_index;
  logic         dfi1_rpl_ready = 1'b0;
  logic         aclk = 1'b0;
  logic         axi_rst_n = 1'b1;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         axi_irq;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  shannon_gbx dut (.*);

  // SHIFT
  // scan_in changes at the start of each 10 ns cycle, scan_clk rises at
  // 5 ns and scan_out is sampled at 9 ns. A bit sent in cycle t is seen in
  // cycle t + length - 1, inverted once for each SDFH in the chain, which
  // has only QN.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic delayed_copy(int chain, int delay, logic polarity);
    for (int t = delay; t < delay + WINDOW; t++) begin
      if (seen[t][chain] !== (sent[t - delay][chain] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int cycles;
    int total;
    int shortest_found;
    int longest_found;
    int length [CHAINS];
    int failures;

    if (!$value$plusargs("flops=%d", flops) || !$value$plusargs("longest=%d", longest)) begin
      $display("SCAN_FLUSH FAIL +flops and +longest are required");
      $finish;
    end
    cycles = longest + WINDOW;
    if (cycles > CYCLES) begin
      $display("SCAN_FLUSH FAIL chains of up to %0d flops need more than %0d cycles", longest, CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[t] = scan_in;
      #5 scan_clk = 1'b1;
      #4 seen[t] = scan_out;
      #1 scan_clk = 1'b0;
    end

    // CHAINS
    total = 0;
    failures = 0;
    shortest_found = longest + 1;
    longest_found = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 0; delay < longest && length[chain] == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length[chain] == 0; polarity++) begin
          if (delayed_copy(chain, delay, polarity[0])) begin
            length[chain] = delay + 1;
            if (polarity != length[chain] % 2) begin
              $display("SCAN_FLUSH FAIL chain %0d: %0d flops, but the pattern %s inverted", chain, length[chain],
                       polarity ? "comes back" : "does not come back");
              failures++;
            end
          end
        end
      end
      if (length[chain] == 0) begin
        $display("SCAN_FLUSH FAIL chain %0d: the pattern at scan_in[%0d] never reaches scan_out[%0d]", chain, chain, chain);
        failures++;
      end else begin
        $display("SCAN_FLUSH chain %0d: %0d flops", chain, length[chain]);
        total += length[chain];
        shortest_found = length[chain] < shortest_found ? length[chain] : shortest_found;
        longest_found = length[chain] > longest_found ? length[chain] : longest_found;
      end
    end

    if (failures == 0 && total != flops) begin
      $display("SCAN_FLUSH FAIL the chains hold %0d flops of the netlist's %0d", total, flops);
      failures++;
    end
    if (failures == 0 && longest_found > 1.02 * shortest_found) begin
      $display("SCAN_FLUSH FAIL chains of %0d to %0d flops, over 2%% apart", shortest_found, longest_found);
      failures++;
    end
    $display("FIGURE scan_flops %0d", total);
    $display("FIGURE scan_chain_longest %0d", longest_found);
    if (failures == 0) begin
      $display("SCAN_FLUSH PASS %0d chains of %0d to %0d flops, %0d in all", CHAINS, shortest_found, longest_found, total);
    end
    $finish;
  end

endmodule
