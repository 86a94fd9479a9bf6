// Alignment FIFO of read bursts, written on clk_phy and read on clk_d2.
module gbx_align_fifo #(
  parameter int ALIGN_DEPTH = 8,
  parameter int ENTRY_BITS = 320
) (
  input  logic                   clk_phy,
  input  logic                   clk_d2,
  input  logic [ENTRY_BITS-1:0]  write_entry,
  input  logic [ALIGN_DEPTH-1:0] write_enable,     // one-hot
  input  logic [ALIGN_DEPTH-1:0] release_select,   // one-hot or zero
  input  logic                   release_bypass,   // release write_entry itself
  input  logic                   release_load,
  input  logic                   release_valid,
  input  logic                   release_forced,
  output logic [ENTRY_BITS-1:0]  read_entry,
  output logic                   read_valid,
  output logic                   read_forced
);

  logic [ALIGN_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [ENTRY_BITS-1:0]                  selected;
  logic [ENTRY_BITS-1:0]                  release_q;

  // ENTRIES
  // Each entry has its own enable, so synthesis gives it its own clock gate.
  for (genvar index = 0; index < ALIGN_DEPTH; index++) begin : g_entry
    always_ff @(posedge clk_phy) begin
      if (write_enable[index]) begin
        entry_q[index] <= write_entry;
      end
    end
  end

  // RELEASE REGISTER
  // Loaded at odd clk_phy edges only, so the clk_d2 read register below takes
  // a value that does not change at its own edge.
  always_comb begin
    selected = write_entry & {ENTRY_BITS{release_bypass}};
    for (int index = 0; index < ALIGN_DEPTH; index++) begin
      selected = selected | (entry_q[index] & {ENTRY_BITS{release_select[index]}});
    end
  end

  always_ff @(posedge clk_phy) begin
    if (release_load) begin
      release_q <= selected;
    end
  end

  // READ REGISTER
  // A forced release loads no data; the decoder returns zero for it.
  always_ff @(posedge clk_d2) begin
    if (release_valid && !release_forced) begin
      read_entry <= release_q;
    end
  end

  // The release signals are low in reset, so a burst released before a
  // transaction reset is still decoded and counted. The DFI valid register,
  // reset by dfi_rst_n itself, keeps it off DFI.
  always_ff @(posedge clk_d2) begin
    read_valid <= release_valid;
    read_forced <= release_forced;
  end

endmodule
