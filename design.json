{
  "top": "shannon_gbx",
  "files": ["rtl/gbx_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_phy", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_phy_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dfi_rst_n", "active": "low", "sync": true},
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "tb/gbx_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
