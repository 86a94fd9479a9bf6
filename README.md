# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with about 45,000
cells and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![placed layout, run r03](runs/r03_place.png)

The picture is the placed design of run r03: the eight replay buffer macros
(white) in one row at mid-height, PC0 in the west half and PC1 in the east
half, DFI pins on the north edge and PHY pins on the south edge.

**Status: not signed off.** The design is placed and its clock trees are
built (run r06). Routing, GDS, the hand-off views and the full sign-off run
are the next work, and RTL freeze has not been declared.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, 99f20fe |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 (first slot served at X+7 or X+8 by phase; every slot from X+12 carries the replay) | bench replay, 99f20fe |
| read path beyond the trained latency | at most 18 clk_phy | 8 (5 to 8 by phase) | bench readpath, 99f20fe |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 18 of 20 | signoff --only, 99f20fe |
| cells | about 50,000 | 44,841 synthesized, 45,360 placed | r01, r03 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um (6:1), 52.1% at the start | r03 |
| setup at SS, placed, ideal clocks | clk_phy slack not worse than -50 ps | +9.2 ps | r03, 00f7a35 |
| hold at FF, placed | 0 ps | +19.4 ps before hold repair | r03 |
| SLVT share | at most 28% | 0.0% | r03 |
| scan | 16 chains within 2%, every chain flushed | 916 to 917 flops per chain; shift simulation of all 16 chains passes on the clock-tree netlist | r03, r06 |
| clock skew and insertion, SS and FF, both modes | skew 80 ps, insertion 350 ps (clk_phy) and 420 ps (divided) | skew at most 35.3 ps per domain and 68.4 ps across crossings; insertion 337.8 / 357.3 / 370.2 ps at SS (estimate, placement parasitics) | r06, `make clock-skew` |
| static IR drop | 3% per rail | not measured yet | |
| timing at SS and FF after routing | no violation | not run yet | |
| divider phase after every reset | same phase, no short pulse | 483 of 483 restarts aligned, dfi_clk pulses at least 2.0 ns | `make divider-phase`, 9e264d8 |
| control outputs after reset, four-state | none unknown | 16 of 16 known | `make xcheck`, 9e264d8 |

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
| `make model` | the two Murphi models of the replay protocol |
| `make xcheck`, `make divider-phase`, `make slvt-share` | own checks, each with a `-bad` target that must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a working folder and is never committed.

## Documents

The specification and the interface are in `doc/` (reStructuredText), with
the integration notes and the design review table. Run records are in
`runs/`.
