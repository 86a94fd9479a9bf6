// Register file on aclk, with the accesses that wait on the datapath.
module gbx_register_file #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic                     aclk,
  input  logic                     axi_rst_n,
  input  logic                     access_start,
  input  logic                     access_write,
  input  logic [9:0]               access_address,   // word address
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]              access_wdata,
  input  logic [3:0]               access_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     access_done,
  output logic                     access_error,
  output logic [31:0]              access_rdata,
  input  logic                     datapath_ready,   // aclk copy of rst_phy_n, high out of reset
  input  logic                     init_complete,    // aclk copy
  output gbx_pkg::channel_config_t config0,
  output gbx_pkg::channel_config_t config1,
  output logic [1:0]               config_send,
  input  logic [1:0]               config_taken,
  output logic                     counter_start,
  output logic                     counter_channel,
  output logic                     counter_sticky,
  output logic                     counter_write,
  output logic [3:0]               counter_index,
  output logic [gbx_pkg::EVENTS-1:0] counter_mask,
  input  logic                     counter_ready,
  input  logic                     counter_done,
  input  logic [15:0]              counter_data,
  input  logic [gbx_pkg::EVENTS-1:0] sticky0,        // aclk copies
  input  logic [gbx_pkg::EVENTS-1:0] sticky1,
  output logic                     axi_irq
);

  import gbx_pkg::*;

  localparam logic [31:0] BLOCK_ID = 32'h4742_5801;

  // Word offsets within a pseudo-channel's page
  localparam logic [5:0] OFFSET_CTRL = 6'h00;
  localparam logic [5:0] OFFSET_RD_LATENCY = 6'h01;
  localparam logic [5:0] OFFSET_DERR_LATENCY = 6'h02;
  localparam logic [5:0] OFFSET_IRQ_MASK = 6'h03;
  localparam logic [5:0] OFFSET_STICKY = 6'h04;
  localparam logic [5:0] OFFSET_COUNT_FIRST = 6'h10;
  localparam logic [5:0] OFFSET_COUNT_LAST = 6'h10 + 6'(EVENTS - 1);

  channel_config_t               config0_q;
  channel_config_t               config1_q;
  logic [EVENTS-1:0]             mask0_q;
  logic [EVENTS-1:0]             mask1_q;
  logic                          waiting_q;
  logic                          issued_q;

  logic [3:0]                    page;
  logic [5:0]                    offset;
  logic                          channel;
  logic                          global_page;
  logic                          channel_page;
  logic                          hit_id;
  logic                          hit_status;
  logic                          hit_param;
  logic                          hit_ctrl;
  logic                          hit_read_latency;
  logic                          hit_derr_latency;
  logic                          hit_mask;
  logic                          hit_sticky;
  logic                          hit_counter;
  logic                          mapped;
  logic                          read_only;
  channel_config_t               current;
  channel_config_t               written;
  logic [EVENTS-1:0]             current_mask;
  logic [EVENTS-1:0]             written_mask;
  logic [RD_LATENCY_BITS-1:0]    new_read_latency;
  logic [DERR_LATENCY_BITS-1:0]  new_derr_latency;
  logic                          latency_invalid;
  logic                          config_write;
  logic                          counter_access;
  logic                          local_error;
  logic [31:0]                   local_data;
  logic                          active;
  logic                          irq_source;

  // DECODE
  assign page = access_address[9:6];
  assign offset = access_address[5:0];
  assign channel = page == 4'd2;
  assign global_page = page == 4'd0;
  assign channel_page = (page == 4'd1) || (page == 4'd2);

  assign hit_id = global_page && (offset == 6'h00);
  assign hit_status = global_page && (offset == 6'h01);
  assign hit_param = global_page && (offset == 6'h02);
  assign hit_ctrl = channel_page && (offset == OFFSET_CTRL);
  assign hit_read_latency = channel_page && (offset == OFFSET_RD_LATENCY);
  assign hit_derr_latency = channel_page && (offset == OFFSET_DERR_LATENCY);
  assign hit_mask = channel_page && (offset == OFFSET_IRQ_MASK);
  assign hit_sticky = channel_page && (offset == OFFSET_STICKY);
  assign hit_counter = channel_page && (offset >= OFFSET_COUNT_FIRST) && (offset <= OFFSET_COUNT_LAST);

  assign mapped = hit_id | hit_status | hit_param | hit_ctrl | hit_read_latency | hit_derr_latency | hit_mask | hit_sticky | hit_counter;
  assign read_only = hit_id | hit_status | hit_param;

  // WRITE CHECKS
  // A latency below its minimum is refused. Bytes not selected by the strobes
  // keep their value and take part in the check.
  assign current = channel ? config1_q : config0_q;
  assign current_mask = channel ? mask1_q : mask0_q;
  assign new_read_latency = access_wstrb[0] ? access_wdata[RD_LATENCY_BITS-1:0] : current.rd_latency;
  assign new_derr_latency = access_wstrb[0] ? access_wdata[DERR_LATENCY_BITS-1:0] : current.derr_latency;
  assign latency_invalid = (hit_read_latency && (new_read_latency < RD_LATENCY_BITS'(RD_LATENCY_MIN)))
                        || (hit_derr_latency && (new_derr_latency < DERR_LATENCY_BITS'(DERR_LATENCY_MIN)));

  assign config_write = access_write && (hit_ctrl || hit_read_latency || hit_derr_latency) && !latency_invalid;
  assign counter_access = hit_sticky | hit_counter;
  assign local_error = !mapped || (access_write && (read_only || latency_invalid));

  // READ DATA
  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = BLOCK_ID;
    end
    if (hit_status) begin
      local_data[1:0] = {~datapath_ready, init_complete};
    end
    if (hit_param) begin
      local_data[3:0] = 4'(ALIGN_DEPTH);
    end
    if (hit_ctrl) begin
      local_data[1:0] = {current.replay_enable, current.enable};
    end
    if (hit_read_latency) begin
      local_data[RD_LATENCY_BITS-1:0] = current.rd_latency;
    end
    if (hit_derr_latency) begin
      local_data[DERR_LATENCY_BITS-1:0] = current.derr_latency;
    end
    if (hit_mask) begin
      local_data[EVENTS-1:0] = current_mask;
    end
  end

  // COMPLETION
  // Local registers answer at once. A configuration write waits until the
  // datapath has taken the word, counters and sticky flags wait for their
  // handshake, and both end at once while the datapath is in reset.
  assign active = access_start | waiting_q;

  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = '0;
    counter_start = 1'b0;
    if (active) begin
      if (counter_access) begin
        if (!datapath_ready) begin
          access_done = 1'b1;
          access_error = 1'b1;
        end else if (issued_q) begin
          access_done = counter_done;
          access_rdata = {16'h0000, counter_data};
        end else begin
          counter_start = counter_ready;
        end
      end else if (config_write) begin
        access_done = !datapath_ready || (waiting_q && config_taken[channel]);
      end else begin
        access_done = 1'b1;
        access_error = local_error;
        access_rdata = local_error ? '0 : local_data;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      waiting_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      waiting_q <= active & ~access_done;
      issued_q <= (issued_q | counter_start) & ~access_done;
    end
  end

  // COUNTER OPERATION
  assign counter_channel = channel;
  assign counter_sticky = hit_sticky;
  assign counter_write = access_write;
  assign counter_index = offset[3:0];
  assign counter_mask = access_wdata[EVENTS-1:0] & {{(EVENTS-8){access_wstrb[1]}}, {8{access_wstrb[0]}}};

  // REGISTERS
  always_comb begin
    written = current;
    written_mask = current_mask;
    if (hit_ctrl && access_wstrb[0]) begin
      written.enable = access_wdata[0];
      written.replay_enable = access_wdata[1];
    end
    if (hit_read_latency) begin
      written.rd_latency = new_read_latency;
    end
    if (hit_derr_latency) begin
      written.derr_latency = new_derr_latency;
    end
    if (hit_mask && access_wstrb[0]) begin
      written_mask[7:0] = access_wdata[7:0];
    end
    if (hit_mask && access_wstrb[1]) begin
      written_mask[EVENTS-1:8] = access_wdata[EVENTS-1:8];
    end
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      config0_q <= CONFIG_RESET;
      config1_q <= CONFIG_RESET;
      mask0_q <= '0;
      mask1_q <= '0;
    end else if (access_start && access_write && !local_error) begin
      if (channel) begin
        config1_q <= written;
        mask1_q <= written_mask;
      end else begin
        config0_q <= written;
        mask0_q <= written_mask;
      end
    end
  end

  assign config0 = config0_q;
  assign config1 = config1_q;
  assign config_send = {2{access_start & config_write}} & {channel, ~channel};

  // INTERRUPT
  assign irq_source = (|(sticky0 & mask0_q)) | (|(sticky1 & mask1_q));

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq_source & datapath_ready;
    end
  end

endmodule
