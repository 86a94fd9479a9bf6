# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with 52,040
cells after routing and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![routed layout, run r11](runs/r11_final.png)

The picture is the routed design of run r11: the eight replay buffer macros
in one row at mid-height, PC0 in the west half and PC1 in the east half, DFI
pins on the north edge and PHY pins on the south edge, signal wires on M2 to
M7.

**Status: signed off.** Run r11 gave SIGNOFF PASS (27 checks passed, the
rest not applicable), and all 14 of our own checks passed on the same
database. Setup at SS has 20.5 ps to spare and hold 4.7 ps (shift, FF);
paths that touch the macros rest on their typical-only view, so those
margins are estimates. The closest of our own figures is the skew at the
registers of the clk_d4 to clk_phy crossing at SS, -79.8 ps against 80.

**Clean rebuild.** `make signoff` ran in one piece from a clean checkout of
commit 2afa1a8 (empty `build/` and HOME, 8 threads) in 10,228 s (170 min,
with a second flow running beside it) and ended SIGNOFF PASS with 14 of 14
own checks (run r10, which rebuilt r09 exactly). The ECO and fix stages
then changed (commits d30d405 to 8765332: hold repair on extracted wires,
a setup repair at SS, routing past DRT-1231). Run r11 is `make signoff` in
a clean clone: synthesis to the ECO stage ran at d30d405, and the fix stage
on at 8765332, after two attempts at b83c298 and 45b15a0 had stopped in its
detailed route. The current flow has therefore not run in one piece.
r11's stages took 154 min on 8 threads, most of it beside a second flow,
then the sign-off run 28 min and our checks about 10 min.

**RTL freeze:** the RTL is frozen at commit 3648e80 (rtl/ has not changed
since). The outline that 52% starting utilization gives at 6:1 from the
frozen netlist is a die of 400.14 x 66.69 um (26,685 um2) and a core of
395.82 x 62.37 um (24,687 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures from the sign-off command are from run r11 on the routed design;
paths and power that touch the macros rest on their typical-only view and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, r11 |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 | bench replay, `make latency`, r11 |
| read path beyond the trained latency | at most 18 clk_phy | 8 | bench readpath, `make latency`, r11 |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants 100% | signoff, r11 |
| cells | about 50,000 | 44,946 synthesized, 52,040 routed | r11 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um, 52.1% at the start, 61.2% routed | r03, r11 |
| setup at SS, 5% OCV, extracted | no violation | +20.5 ps (func), +1621.6 ps (shift) | signoff, r11 |
| hold at SS and FF, extracted | no violation | +4.7 ps worst (shift, FF), +5.0 ps (func, FF) | signoff, r11 |
| slew | Liberty limits | none over (the fix stage repairs slew at SS) | signoff, r11 |
| SLVT share | at most 28% | 2.30% | `make slvt-share`, r11 |
| scan | 16 chains within 2%, every chain flushed | 916 to 917 flops per chain; shift simulation of all 16 chains passes on the final netlist | `make check-floorplan`, `make scan-flush`, r11 |
| clock skew per domain and across crossings, SS and FF, both modes | 80 ps | at most 42.7 ps per domain; crossings -79.8 to +67.1 ps (clk_d4 to clk_phy at SS is 0.2 ps inside) | `make clock-skew`, r11 |
| clock insertion delay at SS | 350 ps (clk_phy), 420 ps (divided) | 310.9, 341.4, 360.0 ps (func) | `make clock-skew`, r11 |
| static IR drop, 1.5 mW a macro | 3% per rail | 0.79% (5.6 mV), fed at the M7 pins | signoff, r11 |
| power, bench workload | | 54.9 mW | signoff, r11 |
| DRC, LVS, routing | clean | 0 router markers, 0 judged DRC markers, LVS passes | signoff, r11 |
| divider phase after every reset | same phase, no short pulse | 483 of 483 restarts aligned, dfi_clk pulses at least 2.0 ns | `make divider-phase` |
| control outputs after reset, four-state | none unknown | 16 of 16 known | `make xcheck` |

## Tools

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command, configured in `signoff/shannon_gbx.toml`), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout, and `rumur` (Debian package, for `make model` only).

The block is flat, so no flat-timing script across levels is needed.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | documents, sign-off function checks (lock, design, bench, coverage, mutants), own checks, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the ten bench runs in Verilator |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make final` | every stage to the GDS and final netlist, about 2.5 hours on 8 threads |
| `make handoff` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at SS and FF, SDC |
| `make signoff` | rebuilds everything, runs `signoff run --record` and `scripts/own_checks.sh` |
| `make model` | the two Murphi models of the replay protocol |
| `make xcheck`, `make divider-phase`, `make slvt-share`, `make latency`, `make clock-skew`, `make scan-flush` | own checks, each with a `-bad` target that must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a working folder and is never committed.

## Documents

The specification and the interface are in `doc/` (reStructuredText), with
the integration notes and the design review table. Run records are in
`runs/`.
