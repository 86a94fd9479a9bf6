# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with 51,132
cells after routing and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![routed layout, run r17](runs/r17_final.png)

The picture is the routed design of run r17 (release 1.2): the eight replay buffer macros
in one row at mid-height, PC0 in the west half and PC1 in the east half, DFI
pins on the north edge and PHY pins on the south edge, signal wires on M2 to
M7.

**Status: release 1.2 (33ca7a7) stands; release 1.3 is not declared.**
Run r18, one clean `make signoff` of 7cfa450 in a fresh clone with an
empty `build/` and an empty HOME on 8 threads, ended `SIGNOFF FAIL` (27
passed, failed: slack): hold in shift at FF missed by 1.7 ps at four AXI
outputs (`axi_rdata[2]` the worst), against a port reference register that
the flow's sessions had not picked. Setup at SS has 32.5 ps to spare, hold
in func at FF 5.5 ps, and every other sign-off check passed; 20 of 21 own
checks passed, and `power-groups-bad` failed on its bad input with another
message than it expected, fixed in 696371e (record `runs/r18_release.rst`). Since 6631b4c the flow picks the shift reference
as sign-off does. Run on r18's fix result (a resumed stage, not a clean
run), its trim stage left the slack check passing, with hold at +5.1 ps
(func, FF) and +5.5 ps (shift, FF), setup at +32.5 ps and 4,310 hold
cells. No clean run of that flow has been made yet. Release 1.2 (33ca7a7, run
r17, hold 2.8 ps) stays as recorded in `runs/r17_release.rst`, release 1.1
(fb2be60, run r16) in `runs/r16_release.rst`, and release 1.0 (a3d0b6f, run
r14) in `runs/r14_release.rst`. `signoff/pending` lists the open items of
release 1.3.

**The trim stage.** Since b661875 a stage between the fix stage and the
final one (`flow/trim.sh`) takes out the hold cells that every mode and
corner can spare on the routed wires, judged together where they reach a
common endpoint, repairs hold again at SS and FF in both modes on the
extracted wires with a 5.5 ps margin, routes what changed, and gives each
endpoint still under 5 ps one hold cell at its pin; at most three passes,
each logged. In r18 it removed 86 cells, and after its second pass the
flow's own reports read 5.4 ps of hold at FF, where the fix stage had left
0.2 ps in the same view; sign-off's view differed in shift, as the status
above says (record `runs/r18_trim.rst`).

**Repeatability.** `optimize_mirroring` in the place stage mirrored a
different set of flops from run to run on the same input, and every later
stage followed; on a saved database it repeated, so the difference came
from the session's history. Since 51b9856 the place stage leaves it out.
Two clean builds of 7cfa450 on 8 threads side by side, r18 and r18b, gave
identical stage databases, DEF and netlist, SPEF but for its date line,
and GDS but for the dates in its 156 library and structure headers (record
`runs/r18_repeatability.rst`).

**Open.** Release 1.3 needs a clean run of the current flow. Its hold cell
target (at most 3,500) is not met: r18 has 4,523 (r17 4,474), and the
test above 4,310. Three attempts at the tree offsets behind the largest
classes, judged at the clock tree stage, were not adopted (record
`runs/r18_tree_offsets.rst`); the DFI input class follows the shift port
reference, which the sessions on estimated wires (the clock tree and
global route stages) still pick before the parasitics. Power on the bench
workload was 54.92 mW in r18, 0.01 mW over r17. One mutant survives the
bench, `rtl/gbx_event_counters.sv:45`, reachable only through an
`axi_rst_n` shorter than its 16-cycle minimum (records r04 and r15 mutant
tests). The hand-off Liberty's functional arcs read the SPEF once per
session, which leaves up to 6.9 ps at 40 fF (integration notes), and the
hand-off shift SDC still refers its ports to an ungated register. The
macros have a typical-only view, so every figure at their pins is an
estimate.

**RTL:** frozen at 3648e80 until b2b516a, which loads the configuration word
at odd clk_phy edges only, for a bench run that failed on the netlists. The
outline is the frozen one: a die of 400.14 x 66.69 um (26,685 um2) and a
core of 395.82 x 62.37 um (24,687 um2).

## Targets and results

Figures are from run r17 (release 1.2) on the routed design unless a row
says otherwise; r18's are in its record;
paths and power that touch the macros rest on their typical-only view and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, r17 |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 | bench replay, `make latency`, r17 |
| read path beyond the trained latency | at most 18 clk_phy | 8 | bench readpath, `make latency`, r17 |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants 30 of 30, control 19 of 20 | signoff, r17 (r14: 29 of 30) |
| cells | about 50,000 | 44,914 synthesized, 51,132 routed (4,474 hold cells) | r17 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um, 60.8% routed | r17 |
| setup at SS, 5% OCV, extracted | no violation | +32.6 ps (func), +1611.0 ps (shift) | signoff, r17 |
| hold at SS and FF, extracted | no violation | +2.8 ps worst (FF, func and shift) | signoff, r17 |
| slew | Liberty limits | none over | signoff, r17 |
| SLVT share | at most 28% | 2.32% | `make slvt-share`, r17 |
| scan | 16 chains within 2%, every chain flushed | 916 to 917 flops per chain; every chain flushed on the final netlist | `make check-floorplan`, `make scan-flush`, r17 |
| clock skew per domain | 80 ps | at most 43.0 ps (clk_d4, SS) | `make clock-skew`, r17 |
| clock skew at the crossings, SS and FF, both modes | 80 ps | -60.7 to +34.0 ps; closest clk_d4 to clk_phy at SS, 19.3 ps inside | `make clock-skew`, r17 |
| clock insertion delay at SS | 350 ps (clk_phy), 420 ps (divided) | clk_phy 326.8 (func), 340.1 (shift); clk_d2 336.8, clk_d4 353.8 | `make clock-skew`, r17 |
| static IR drop | 3% per rail | 0.65% (4.5 mV), fed at the M7 pins | signoff, r17 |
| power, bench workload | | 54.9 mW | signoff, r17 |
| DRC, LVS, routing | clean | 0 router markers, 0 judged DRC markers, LVS passes | signoff, r17 |
| divider phase after every reset | same phase, no short pulse | RTL: 485 of 485 restarts aligned; final netlist: 242 of 242; dfi_clk pulses at least 2.0 ns | `make divider-phase`, `make divider-phase-netlist`, r17 |
| control outputs after reset, four-state | none unknown | 16 of 16 known | `make xcheck` |

## Hand-off

`make handoff` writes into `build/handoff/`: the GDS, the LEF abstract,
Liberty views at SS and FF (late and early, `shannon_gbx_slow_max.lib`,
`_slow_min.lib`, `_fast_max.lib`, `_fast_min.lib`, for `read_liberty -max`
and `-min`), SPEF at SS and FF, the final netlist and one with supply pins,
the SDC of each mode resolved on the extracted SPEF, and the pin order of
both long edges (committed as `doc/handoff/pin_order.txt` by `make
pin-order`). The Liberty views are measured at the ports of the routed
design (`flow/handoff_model.tcl`, `flow/handoff_liberty.py`); they carry
DFI arcs on the `dfi_clk` output, which hold within 5 ps for 7.6 to 12.7 fF
on `dfi_clk` at SS, and scan arcs on `scan_clk` measured in shift
(`scan_in` setup and hold, `scan_out` clock to output). `make handoff-check` reads each view once as an
integrator would and times a wrapper through the LEF and Liberty against the
same port budgets: in r17 every port group is within 2.4 ps of flat timing
on the SPEF at SS and FF, and the scan arcs within 2.9 ps in shift,
tolerance 5 ps (records `runs/r12_handoff_views.rst`,
`runs/r14_handoff_liberty.rst`). The two hand-off results are
`doc/crossing_skew.rst` (`make crossing-skew-doc RUN=r17 COMMIT=f42b5cf`)
and `doc/divider_phase.rst` (`make divider-phase-doc DIVIDER_RUN=r17
DIVIDER_COMMIT=f42b5cf`), both generated from run r17. The constraints and
their reasons are in the Shannon-GBX constraints document, and the
integration notes give what the chip must balance to.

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
| `make bench` | the twelve bench runs in Verilator, with two bound checks inside the design |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make final` | every stage to the GDS and final netlist, 2 h 39 min on 8 threads in r18b (side by side with r18) |
| `make hold-classes`, `make worst-paths` | hold cells by session and class, and the worst setup and hold endpoints of a run |
| `make handoff` | the hand-off views: GDS, netlist, LEF, Liberty (late and early) and SPEF at SS and FF, SDC; about 15 minutes after `final` |
| `make signoff` | rebuilds everything, runs `signoff run --record` and `scripts/own_checks.sh`; 3 h 32 min on 8 threads in r18 |
| `make power-groups` | sign-off's power on the bench workload by group: macros, clock network, registers, hold cells and other logic (after `make signoff`) |
| `make model` | the two Murphi models of the replay protocol |
| `make xcheck`, `make divider-phase`, `make divider-phase-netlist`, `make slvt-share`, `make latency`, `make bench`, `make scan-flush`, `make handoff-check`, `make power-groups` | own checks, each with a `-bad` target that must fail (`handoff-check` has a second, `handoff-check-scan-bad`) |
| `make clock-skew` | insertion delay and skew of clk_phy, clk_d2, clk_d4 and aclk, and skew at the registers of every crossing, at SS and FF in both modes. aclk is asynchronous in func, so its registers are compared with the other trees in shift only. `clock-skew-bad` (a late clk_phy tap) and `clock-skew-aclk-bad` (a late aclk leaf) must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a working folder and is never committed.

## Documents

The specification and the interface are in `doc/` (reStructuredText), with
the integration notes and the design review table. Run records are in
`runs/`.
