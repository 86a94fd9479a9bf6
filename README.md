# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with 52,040
cells after routing and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![routed layout, run r13](runs/r13_final.png)

The picture is the routed design of run r13: the eight replay buffer macros
in one row at mid-height, PC0 in the west half and PC1 in the east half, DFI
pins on the north edge and PHY pins on the south edge, signal wires on M2 to
M7.

**Status: signed off by the command, not released.** On run r13's routed
design, `signoff run --release` at commit 17fdd3d gave `SIGNOFF PASS` (29
checks passed, the rest not applicable). Setup at SS has 32.8 ps to spare
and hold 4.7 ps (FF, both modes); paths that touch the macros rest on their
typical-only view, so those margins are estimates. Every clock crossing is
at least 19.1 ps inside 80 ps at SS and FF in both modes. Release 1.0 is not
declared: r13 did not run in one piece at one commit (below), its
`make signoff` at 4d6d059 ended with `SIGNOFF FAIL` on gatesim and crossings
(a bench monitor and a crossing entry, both fixed in bc59130), and of our
own checks the hand-off check fails, since the Liberty timing model has no
arcs for the DFI ports and differs from flat timing at the other ports by
more than its 5 ps tolerance (`signoff/pending`). 16 of our 17 own checks
pass.

**The run.** r13 did not run in one piece: synthesis to detailed routing ran
at d6c8203 (2 h 36 min from the start, on 8 threads), the ECO stage at
0852a2c after its incremental route had stopped twice with DRT-1231, and the
fix stage onward at 4d6d059 after the fix session had stopped on RSZ-0074.
Each resume reused the earlier stages, whose inputs had not changed. The
record is `runs/r13_release.rst`.

**RTL:** frozen at 3648e80 until b2b516a, which loads the configuration word
at odd clk_phy edges only, for a bench run that failed on the netlists. The
outline is the frozen one: a die of 400.14 x 66.69 um (26,685 um2) and a
core of 395.82 x 62.37 um (24,687 um2).

## Targets and results

Figures are from run r13 on the routed design unless a row says otherwise;
paths and power that touch the macros rest on their typical-only view and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, r13 |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 | bench replay, `make latency`, r13 |
| read path beyond the trained latency | at most 18 clk_phy | 8 | bench readpath, `make latency`, r13 |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants 30 of 30, control 19 of 20 | signoff, r13 |
| cells | about 50,000 | 44,914 synthesized, 51,132 routed (4,474 hold cells) | r13 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um, 60.8% routed | r13 |
| setup at SS, 5% OCV, extracted | no violation | +32.8 ps (func), +1611.0 ps (shift) | signoff, r13 |
| hold at SS and FF, extracted | no violation | +4.7 ps worst (FF, func and shift) | signoff, r13 |
| slew | Liberty limits | none over | signoff, r13 |
| SLVT share | at most 28% | 2.32% | `make slvt-share`, r13 |
| scan | 16 chains within 2%, every chain flushed | 916 to 917 flops per chain; every chain flushed on the final netlist | `make check-floorplan`, `make scan-flush`, r13 |
| clock skew per domain | 80 ps | at most 43.3 ps (clk_d4, SS) | `make clock-skew`, r13 |
| clock skew at the crossings, SS and FF, both modes | 80 ps | -60.9 to +32.7 ps; closest clk_d4 to clk_phy at SS, 19.1 ps inside | `make clock-skew`, r13 |
| clock insertion delay at SS | 350 ps (clk_phy), 420 ps (divided) | clk_phy 327.0 (func), 340.3 (shift); clk_d2 336.8, clk_d4 354.0 | `make clock-skew`, r13 |
| static IR drop | 3% per rail | 0.65% (4.5 mV), fed at the M7 pins | signoff, r13 |
| power, bench workload | | 54.9 mW | signoff, r13 |
| DRC, LVS, routing | clean | 0 router markers, 0 judged DRC markers, LVS passes | signoff, r13 |
| divider phase after every reset | same phase, no short pulse | RTL: 485 of 485 restarts aligned; final netlist: 242 of 242; dfi_clk pulses at least 2.0 ns | `make divider-phase`, `make divider-phase-netlist`, r13 |
| control outputs after reset, four-state | none unknown | 16 of 16 known | `make xcheck` |

## Hand-off

`make handoff` writes into `build/handoff/`: the GDS, the LEF abstract,
Liberty and SPEF at SS and FF, the final netlist and one with supply pins,
the SDC of each mode resolved on the extracted SPEF, and the pin order of
both long edges (committed as `doc/handoff/pin_order.txt` by `make
pin-order`). `make handoff-check` reads each view once as an integrator
would (record `runs/r12_handoff_views.rst`). The two hand-off results are
`doc/crossing_skew.rst` (`make crossing-skew-doc`) and
`doc/divider_phase.rst` (`make divider-phase-doc`), both generated from
run r13. The constraints and their reasons are in the Shannon-GBX
constraints document, and the integration notes give what the chip must
balance to.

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
| `make bench` | the twelve bench runs in Verilator |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make final` | every stage to the GDS and final netlist, about 2.5 hours on 8 threads |
| `make hold-classes`, `make worst-paths` | hold cells by session and class, and the worst setup and hold endpoints of a run |
| `make handoff` | the hand-off views: GDS, netlist, LEF, Liberty and SPEF at SS and FF, SDC |
| `make signoff` | rebuilds everything, runs `signoff run --record` and `scripts/own_checks.sh` |
| `make model` | the two Murphi models of the replay protocol |
| `make xcheck`, `make divider-phase`, `make divider-phase-netlist`, `make slvt-share`, `make latency`, `make clock-skew`, `make scan-flush`, `make handoff-check` | own checks, each with a `-bad` target that must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a working folder and is never committed.

## Documents

The specification and the interface are in `doc/` (reStructuredText), with
the integration notes and the design review table. Run records are in
`runs/`.
