{
  "top": "shannon_gbx",
  "files": [
    "rtl/gbx_pkg.sv",
    "rtl/gbx_align_fifo.sv",
    "rtl/gbx_axi_slave.sv",
    "rtl/gbx_clock_buf.sv",
    "rtl/gbx_clock_gen.sv",
    "rtl/gbx_clock_mux.sv",
    "rtl/gbx_config_sender.sv",
    "rtl/gbx_decoder.sv",
    "rtl/gbx_encoder.sv",
    "rtl/gbx_event_counters.sv",
    "rtl/gbx_pseudo_channel.sv",
    "rtl/gbx_read_gearbox.sv",
    "rtl/gbx_read_input.sv",
    "rtl/gbx_read_path.sv",
    "rtl/gbx_register_block.sv",
    "rtl/gbx_register_file.sv",
    "rtl/gbx_release_timer.sv",
    "rtl/gbx_replay_buffer.sv",
    "rtl/gbx_replay_ctrl.sv",
    "rtl/gbx_replay_queue.sv",
    "rtl/gbx_replay_sideband.sv",
    "rtl/gbx_replay_tracker.sv",
    "rtl/gbx_reset_ctrl.sv",
    "rtl/gbx_secded_decoder.sv",
    "rtl/gbx_serializer.sv",
    "rtl/gbx_sram.sv",
    "rtl/gbx_sync.sv",
    "rtl/gbx_write_gearbox.sv",
    "rtl/gbx_write_input.sv",
    "rtl/shannon_gbx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_phy",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_phy_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gbx_tb",
    "files": [
      "tb/gbx_ref_pkg.sv",
      "tb/gbx_axi_master.sv",
      "tb/gbx_channel_agent.sv",
      "tb/gbx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=replay",
      "+test=readpath",
      "+test=reset_phy",
      "+test=reset_dfi",
      "+test=reset_axi",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=reset_sweep",
      "+test=registers",
      "+test=register_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gbx_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}