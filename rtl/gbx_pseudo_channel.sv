// Write path, replay control, replay buffer and read path of one pseudo-channel.
module gbx_pseudo_channel #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic                   clk_phy,
  input  logic                   clk_d2,
  input  logic                   clk_d4,
  input  logic                   phy_rst,
  input  logic                   phy_txn_rst,
  input  logic                   d2_txn_rst,
  input  logic                   d4_txn_rst,
  input  logic [1:0]             phy_phase,
  input  logic                   d2_phase,
  input  logic                   d4_accept,
  input  logic                   d4_out_enable,
  input  logic                   phy_out_enable,
  input  gbx_pkg::channel_config_t cfg,

  // DFI
  input  logic [511:0]           dfi_wrdata,
  input  logic [3:0]             dfi_wrdata_en,
  input  logic [1:0]             dfi_wrdata_replay,
  input  logic [3:0]             dfi_rddata_en,
  output logic [511:0]           dfi_rddata,
  output logic [3:0]             dfi_rddata_valid,
  output logic [1:0]             dfi_rddata_poison,
  output logic [1:0]             dfi_rpl_valid,
  output logic [15:0]            dfi_rpl_index,
  input  logic                   dfi_rpl_ready,

  // PHY
  output logic [127:0]           phy_wr_dq,
  output logic [15:0]            phy_wr_ecc,
  output logic [7:0]             phy_wr_par,
  output logic                   phy_wr_valid,
  input  logic [127:0]           phy_rd_dq,
  input  logic [15:0]            phy_rd_ecc,
  input  logic [7:0]             phy_rd_par,
  input  logic [7:0]             phy_rd_sev,
  input  logic                   phy_rd_valid,
  input  logic                   phy_derr,

  output logic [2*gbx_pkg::EVENTS-1:0] event_count
);

  logic [511:0] slot_data;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_replay;
  logic         assign_valid;
  logic [7:0]   assign_index;
  logic [255:0] burst_data;
  logic         burst_valid;
  logic [7:0]   burst_index;
  logic         burst_poison;
  logic [255:0] enc_data;
  logic [31:0]  enc_ecc;
  logic [15:0]  enc_par;
  logic         enc_valid;
  logic [7:0]   enc_index;
  logic         read_hit;
  logic         buffer_read;
  logic         buffer_write;
  logic [7:0]   buffer_address;
  logic [255:0] buffer_data;
  logic         buffer_poison;

  logic [2*gbx_pkg::EVENTS-1:0] gearbox_events;
  logic [2*gbx_pkg::EVENTS-1:0] replay_events;
  logic [2*gbx_pkg::EVENTS-1:0] read_events;

  // WRITE PATH
  gbx_write_input u_write_input (
    .clk_d4            (clk_d4),
    .d4_txn_rst        (d4_txn_rst),
    .d4_accept         (d4_accept),
    .enable            (cfg.enable),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata_replay (dfi_wrdata_replay),
    .slot_data_q       (slot_data),
    .slot_valid_q      (slot_valid),
    .slot_replay_q     (slot_replay)
  );

  gbx_write_gearbox u_write_gearbox (
    .clk_phy        (clk_phy),
    .phy_txn_rst    (phy_txn_rst),
    .phy_phase      (phy_phase),
    .slot_data      (slot_data),
    .slot_valid     (slot_valid),
    .slot_replay    (slot_replay),
    .read_hit       (read_hit),
    .buffer_data    (buffer_data),
    .buffer_poison  (buffer_poison),
    .assign_valid   (assign_valid),
    .assign_index   (assign_index),
    .burst_data_q   (burst_data),
    .burst_valid_q  (burst_valid),
    .burst_index_q  (burst_index),
    .burst_poison_q (burst_poison),
    .event_count    (gearbox_events)
  );

  gbx_encoder u_encoder (
    .clk_phy      (clk_phy),
    .phy_txn_rst  (phy_txn_rst),
    .load_edge    (phy_phase[0]),
    .burst_data   (burst_data),
    .burst_valid  (burst_valid),
    .burst_index  (burst_index),
    .burst_poison (burst_poison),
    .enc_data_q   (enc_data),
    .enc_ecc_q    (enc_ecc),
    .enc_par_q    (enc_par),
    .enc_valid_q  (enc_valid),
    .enc_index_q  (enc_index)
  );

  gbx_serializer u_serializer (
    .clk_phy        (clk_phy),
    .phy_rst        (phy_rst),
    .phy_out_enable (phy_out_enable),
    .beat1_edge     (phy_phase[0]),
    .enc_data       (enc_data),
    .enc_ecc        (enc_ecc),
    .enc_par        (enc_par),
    .enc_valid      (enc_valid),
    .phy_wr_dq      (phy_wr_dq),
    .phy_wr_ecc     (phy_wr_ecc),
    .phy_wr_par     (phy_wr_par),
    .phy_wr_valid   (phy_wr_valid)
  );

  // REPLAY
  gbx_replay_ctrl u_replay_ctrl (
    .clk_phy        (clk_phy),
    .clk_d4         (clk_d4),
    .phy_txn_rst    (phy_txn_rst),
    .d4_txn_rst     (d4_txn_rst),
    .phy_phase      (phy_phase),
    .d4_out_enable  (d4_out_enable),
    .replay_enable  (cfg.replay_enable),
    .derr_latency   (cfg.derr_latency),
    .slot_replay    (slot_replay),
    .assign_valid   (assign_valid),
    .assign_index   (assign_index),
    .burst_valid    (burst_valid),
    .burst_index    (burst_index),
    .launch_valid   (enc_valid),
    .launch_index   (enc_index),
    .read_hit_q     (read_hit),
    .buffer_read    (buffer_read),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .phy_derr       (phy_derr),
    .rpl_ready      (dfi_rpl_ready),
    .rpl_valid      (dfi_rpl_valid),
    .rpl_index      (dfi_rpl_index),
    .event_count    (replay_events)
  );

  gbx_replay_buffer u_replay_buffer (
    .clk_phy       (clk_phy),
    .read          (buffer_read),
    .write         (buffer_write),
    .address       (buffer_address),
    .write_data    (burst_data),
    .write_poison  (burst_poison),
    .read_data     (buffer_data),
    .read_poison_q (buffer_poison)
  );

  // READ PATH
  gbx_read_path #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_read_path (
    .clk_phy           (clk_phy),
    .clk_d2            (clk_d2),
    .clk_d4            (clk_d4),
    .phy_txn_rst       (phy_txn_rst),
    .d2_txn_rst        (d2_txn_rst),
    .d4_txn_rst        (d4_txn_rst),
    .phy_phase         (phy_phase),
    .d2_phase          (d2_phase),
    .d4_accept         (d4_accept),
    .d4_out_enable     (d4_out_enable),
    .cfg               (cfg),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata_poison (dfi_rddata_poison),
    .phy_rd_dq         (phy_rd_dq),
    .phy_rd_ecc        (phy_rd_ecc),
    .phy_rd_par        (phy_rd_par),
    .phy_rd_sev        (phy_rd_sev),
    .phy_rd_valid      (phy_rd_valid),
    .event_count       (read_events)
  );

  assign event_count = gearbox_events | replay_events | read_events;

endmodule
