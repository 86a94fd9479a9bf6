include = "signoff/shannon_gbx.limits.toml"
design = "design.json"
patience = 4

# The flow's folder; a copy of a run's results can be judged with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

# PORTS
# The specification gives the scan ports a budget in shift only. In func they
# take the PHY ports' budget on clk_phy.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# GOALS
# The replay loop and the read path latency, as the bench measures them
[[goal]]
figure = "bench_replay_loop_cycles"
max = 12.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 18.0
