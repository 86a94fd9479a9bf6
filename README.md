# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with 53,183
cells after routing and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![routed layout, run r09](runs/r09_final.png)

The picture is the routed design of run r09: the eight replay buffer macros
in one row at mid-height, PC0 in the west half and PC1 in the east half, DFI
pins on the north edge and PHY pins on the south edge, signal wires on M2 to
M7.

**Status: signed off.** Run r09 gave SIGNOFF PASS (28 checks passed, the
rest not applicable), and all 14 of our own checks passed on the same
database. Setup at SS has 1.9 ps to spare and hold 2.7 ps; paths that touch
the macros rest on their typical-only view, so those margins are estimates.
`make signoff` has not yet been run in one piece from a clean checkout.

**RTL freeze:** the RTL is frozen at commit 3648e80 (rtl/ has not changed
since). The outline that 52% starting utilization gives at 6:1 from the
frozen netlist is a die of 400.14 x 66.69 um (26,685 um2) and a core of
395.82 x 62.37 um (24,687 um2). Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures from the sign-off command are from run r09 on the routed design;
paths and power that touch the macros rest on their typical-only view and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, r09 |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 | bench replay, `make latency`, r09 |
| read path beyond the trained latency | at most 18 clk_phy | 8 | bench readpath, `make latency`, r09 |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants 100% | signoff, r09 |
| cells | about 50,000 | 44,946 synthesized, 53,183 routed | r09 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um, 52.1% at the start, 61.7% routed | r03, r09 |
| setup at SS, 5% OCV, extracted | no violation | +1.9 ps (func), +1621 ps (shift) | signoff, r09 |
| hold at SS and FF, extracted | no violation | +2.7 ps worst (shift, FF), +4.9 ps (func, FF) | signoff, r09 |
| slew | Liberty limits | none over (4 pins over in r08, repaired at SS in r09) | signoff, r09 |
| SLVT share | at most 28% | 2.25% | `make slvt-share`, r08, r09 |
| scan | 16 chains within 2%, every chain flushed | 916 to 917 flops per chain; shift simulation of all 16 chains passes on the final netlist | `make check-floorplan`, `make scan-flush`, r09 |
| clock skew per domain and across crossings, SS and FF, both modes | 80 ps | at most 14.9 ps per domain and 47.8 ps across crossings | `make clock-skew`, r09 |
| clock insertion delay at SS | 350 ps (clk_phy), 420 ps (divided) | 216.6, 252.3, 251.9 ps | `make clock-skew`, r09 |
| static IR drop, 1.5 mW a macro | 3% per rail | 0.79% (5.6 mV), fed at the M7 pins | signoff, r09 |
| power, bench workload | | 55.0 mW (macros 34.7 mW) | signoff, r09 |
| DRC, LVS, routing | clean | 0 router markers, 0 judged DRC markers, LVS passes | signoff, r09 |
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
| `make final` | every stage to the GDS and final netlist; the stages, timed one by one, add up to about two hours on 8 threads |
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
