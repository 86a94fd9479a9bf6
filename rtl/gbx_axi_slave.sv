// AXI4-Lite slave that serves one register access at a time.
module gbx_axi_slave (
  input  logic        aclk,
  input  logic        axi_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,      // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,      // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_address,  // word address
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       active_q;            // out of reset, ready may rise
  logic       read_held_q;
  logic [9:0] read_address_q;
  logic       address_held_q;
  logic [9:0] write_address_q;
  logic       data_held_q;
  logic       busy_q;
  logic       busy_write_q;
  logic       idle;
  logic       start_read;
  logic       start_write;

  // CHANNEL READY
  // Each channel is taken into its own holding register, so the ready outputs
  // come straight from flops.
  assign axi_arready = active_q & ~read_held_q;
  assign axi_awready = active_q & ~address_held_q;
  assign axi_wready = active_q & ~data_held_q;

  // DISPATCH
  // A waiting read goes ahead of a waiting write.
  assign idle = ~busy_q & ~axi_rvalid & ~axi_bvalid;
  assign start_read = idle & read_held_q;
  assign start_write = idle & ~read_held_q & address_held_q & data_held_q;
  assign access_start = start_read | start_write;
  assign access_write = busy_q ? busy_write_q : ~read_held_q;
  assign access_address = access_write ? write_address_q : read_address_q;

  // HOLDING REGISTERS
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      active_q <= 1'b0;
      read_held_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      busy_q <= 1'b0;
      busy_write_q <= 1'b0;
    end else begin
      active_q <= 1'b1;

      if (axi_arvalid && axi_arready) begin
        read_held_q <= 1'b1;
      end else if (access_done && !access_write) begin
        read_held_q <= 1'b0;
      end

      if (axi_awvalid && axi_awready) begin
        address_held_q <= 1'b1;
      end else if (access_done && access_write) begin
        address_held_q <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        data_held_q <= 1'b1;
      end else if (access_done && access_write) begin
        data_held_q <= 1'b0;
      end

      busy_q <= (access_start | busy_q) & ~access_done;
      if (access_start) begin
        busy_write_q <= access_write;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_arvalid && axi_arready) begin
      read_address_q <= axi_araddr[11:2];
    end
    if (axi_awvalid && axi_awready) begin
      write_address_q <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      access_wdata <= axi_wdata;
      access_wstrb <= axi_wstrb;
    end
  end

  // RESPONSES
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (access_done && !access_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= access_error ? SLVERR : OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end

      if (access_done && access_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= access_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (access_done && !access_write) begin
      axi_rdata <= access_rdata;
    end
  end

endmodule
