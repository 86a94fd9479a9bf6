`timescale 1ns / 1ps

module gbx_axi_master (
  input  logic        aclk,
  input  logic        axi_rst_n,
  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  // Inputs are driven shortly after an aclk edge and the slave's answer is
  // read shortly before the next one, so a ready that follows valid
  // combinationally is seen too.
  localparam real DRIVE_DELAY  = 0.2;
  localparam real SAMPLE_DELAY = 1.5;
  localparam int  TIMEOUT      = 2000;

  int   errors = 0;
  realtime aligned_time = -1.0;   // a call at this time is just after an aclk edge
  logic cut = 1'b0;               // axi_rst_n ends the access in flight without a response

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns axi: %s", $realtime, message);
  endfunction

  // While axi_rvalid is low, axi_rdata holds the data of the last read
  // response that the slave presented, across axi_rst_n too. The one
  // exception is a read whose data is ready at the edge that first samples
  // axi_rst_n low: it gets no response, and its data is loaded and then
  // held. Values are read at the edge, before the slave's registers change.
  // Before the first axi_rst_n the flops hold their power-up state, which
  // is no response.
  logic        reset_seen = 1'b0;
  logic        response_seen = 1'b0;
  logic [31:0] response_data;
  logic        read_waiting = 1'b0;     // a read address was taken and its response is due
  logic        reset_before = 1'b1;
  logic        cut_read_edge = 1'b0;
  always @(posedge aclk) begin
    if (!axi_rst_n)
      reset_seen <= 1'b1;
    if (axi_rvalid === 1'b1 && reset_seen) begin
      response_seen <= 1'b1;
      response_data <= axi_rdata;
    end else if (response_seen && axi_rdata !== response_data) begin
      if (cut_read_edge)
        response_data <= axi_rdata;
      else
        fail($sformatf("axi_rdata changed to %h from %h while axi_rvalid is low", axi_rdata, response_data));
    end
    cut_read_edge <= reset_before && !axi_rst_n && read_waiting;
    if (!reset_before && !axi_rst_n)
      read_waiting <= 1'b0;
    reset_before <= axi_rst_n;
  end

  task automatic next_edge();
    @(posedge aclk);
    #(DRIVE_DELAY);
  endtask

  // Cycles count from the first edge that sees the request until the edge
  // that takes the response.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output int cycles,
                       input int address_delay = 0, input int data_delay = 0);
    int   edge_number = 0;
    int   first = -1;
    logic address_done = 1'b0;
    logic data_done = 1'b0;
    if ($realtime != aligned_time)
      next_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    cycles = -1;
    response = 2'bxx;
    while (edge_number < TIMEOUT && !cut) begin
      logic take_address;
      logic take_data;
      logic take_response;
      axi_awvalid = !address_done && edge_number >= address_delay;
      axi_wvalid = !data_done && edge_number >= data_delay;
      #(SAMPLE_DELAY - DRIVE_DELAY);
      take_address = axi_awvalid && axi_awready;
      take_data = axi_wvalid && axi_wready;
      take_response = address_done && data_done && axi_bvalid;
      if (take_response)
        response = axi_bresp;
      @(posedge aclk);
      edge_number++;
      if (first < 0 && (axi_awvalid || axi_wvalid) && (address_done || axi_awvalid)
          && (data_done || axi_wvalid))
        first = edge_number;
      address_done |= take_address;
      data_done |= take_data;
      #(DRIVE_DELAY);
      if (take_response) begin
        cycles = edge_number - first;
        axi_bready = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        aligned_time = $realtime;
        return;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    aligned_time = $realtime;
    if (!cut)
      fail($sformatf("write to %h got no response in %0d aclk cycles", address, TIMEOUT));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      output logic [1:0] response, output int cycles);
    int   edge_number = 0;
    int   first = -1;
    logic address_done = 1'b0;
    if ($realtime != aligned_time)
      next_edge();
    axi_araddr = address;
    axi_rready = 1'b1;
    cycles = -1;
    data = 'x;
    response = 2'bxx;
    while (edge_number < TIMEOUT && !cut) begin
      logic take_address;
      logic take_response;
      axi_arvalid = !address_done;
      #(SAMPLE_DELAY - DRIVE_DELAY);
      take_address = axi_arvalid && axi_arready;
      take_response = address_done && axi_rvalid;
      if (take_response) begin
        data = axi_rdata;
        response = axi_rresp;
      end
      @(posedge aclk);
      edge_number++;
      if (first < 0)
        first = edge_number;
      address_done |= take_address;
      if (take_address)
        read_waiting = 1'b1;
      if (take_response)
        read_waiting = 1'b0;
      #(DRIVE_DELAY);
      if (take_response) begin
        cycles = edge_number - first;
        axi_rready = 1'b0;
        axi_arvalid = 1'b0;
        aligned_time = $realtime;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    aligned_time = $realtime;
    if (!cut)
      fail($sformatf("read of %h got no response in %0d aclk cycles", address, TIMEOUT));
  endtask

  // Presents a write until both channels are taken and leaves its response,
  // for a reset that cuts the access short
  task automatic write_unanswered(input logic [11:0] address, input logic [31:0] data);
    int   edge_number = 0;
    logic address_done = 1'b0;
    logic data_done = 1'b0;
    if ($realtime != aligned_time)
      next_edge();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b0;
    while (!(address_done && data_done) && edge_number < TIMEOUT) begin
      logic take_address;
      logic take_data;
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      #(SAMPLE_DELAY - DRIVE_DELAY);
      take_address = axi_awvalid && axi_awready;
      take_data = axi_wvalid && axi_wready;
      @(posedge aclk);
      edge_number++;
      address_done |= take_address;
      data_done |= take_data;
      #(DRIVE_DELAY);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    aligned_time = $realtime;
    if (!(address_done && data_done))
      fail($sformatf("write to %h not taken in %0d aclk cycles", address, TIMEOUT));
  endtask

  // Drop everything at an axi_rst_n
  task automatic abandon();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

endmodule
