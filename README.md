# Shannon-GBX

Shannon-GBX is the HBM3 PHY-side data gearbox of one 64-DQ channel: two
pseudo-channels at 4.0 Gb/s per pin, DFI 5.1 in 1:4 ratio on the controller
side, SEC-DED (72,64) check bits on the ECC pins, data-bus parity for every UI,
and a 256-burst replay buffer that reissues a write the device reports on DERR.
It is one flat block, `shannon_gbx`, in ASAP7 at 1.0 GHz, with 50,857
cells after routing and eight `fakeram_256x64` macros. The RTL is SystemVerilog, synthesis
runs through OpenROAD-flow-scripts, and our own Tcl stages do the rest.

![routed layout, run r23](runs/r23_final.png)

The picture is the routed design of run r23 (release 1.5): the eight replay buffer macros
in one row at mid-height, PC0 in the west half and PC1 in the east half, DFI
pins on the north edge and PHY pins on the south edge, signal wires on M2 to
M7.

**Status: release 1.5 (21142b9), `SIGNOFF PASS` with all 24 own checks in
run r23.** Run r23, a fresh clone with an empty `build/` and an empty HOME,
ran `make signoff` on 8 threads. It built the stages to the detailed route
from 8d11dff, was stopped in the ECO stage by a session end, and went on at
ecd98b3 and then at 21142b9, neither of which changes an input of any stage,
so every finished stage stayed up to date. Sign-off and our own checks ran
at 21142b9. Record `runs/r23_release.rst`. Release 1.4 (078079b, runs r20
and r21) is recorded in `runs/r20_release.rst` and `runs/r21_signoff.rst`,
1.3 (8a74aaa, r19) in `runs/r19_release.rst`, 1.2 (33ca7a7, r17) in
`runs/r17_release.rst`, 1.1 (fb2be60, r16) in `runs/r16_release.rst` and
1.0 (a3d0b6f, r14) in `runs/r14_release.rst`.

**Resets and the register block.** `rst_phy_n` clears an aclk record of the
PHY reset at once, and the record reaches the bus logic through a plain
synchronizer, so a PHY reset that begins and ends while aclk is stopped
still reaches the aclk side once aclk runs and the configuration is sent
again, while the aclk copy of the reset falls at one aclk edge. The copy
also crosses to clk_d2: after its reset the clk_d2 side serves counter
requests again only once it has seen the copy asserted and released and the
request low, and the aclk side starts no counter operation in the four aclk
cycles after the copy is released. A counter read that a PHY reset cuts
short, with aclk running or stopped, is answered with the value from before
the reset or SLVERR, and a clear taken before the reset does not act after
it (design review rows D4 to D6). The reset_phy bench run
stops aclk through two PHY resets, the two reset race runs stop it through
one in 10,368 trials each, at eight phases against clk_phy, and `make formal-counters` proves the counter
handshake across resets.

**The flow.** Our own Tcl stages follow ORFS synthesis: floorplan, power
grid, scan, global placement, chain stitching, placement, our own clock
trunks, global route, detailed route, an ECO and a fix stage on the
extracted wires, and a trim stage. The trim stage removes the hold cells
that every mode and corner can spare on the routed wires, repairs hold again
at SS and FF in both modes with a 5.5 ps margin, and gives each endpoint
still under 5 ps one hold cell at its pin. In r23 it removed 310 cells and
left 5.1 ps of hold. Shift sessions pick the port reference register as
sign-off does. On 8 threads two clean builds of one commit gave identical
databases, netlist and DEF (record `runs/r18_repeatability.rst`).

**Open.** The proof of the counter handshake
(`make formal-counters`) models time in 0.5 ns steps, aclk at 2.0 ns or
slower, clk_d2 at exactly 2.0 ns stopping low only in its reset, a
metastable first stage within 0.5 ns of an input change and never a
metastable second one, and the register file by an abstract model. It does
not check which counter a clear or read acts on. `signoff/pending` lists
the one target set for release 1.3 that is still missed: at most 3,500 hold
cells (r23 has 3,911). One control mutant of the sign-off draw survives the
bench, `rtl/gbx_event_counters.sv:53` (`~request_q` stuck at 1 in `ready`),
reachable only through an `axi_rst_n` shorter than its 16-cycle minimum
(records r04 and r15 mutant tests); r23 drew and missed it again. The
counter handshake's gate on the clk_d2 reset guards a case that no bench
reaches, since clk_d2 stops within two clk_phy edges of the reset. The
stopped-aclk trials of the reset race runs restart aclk at eight phases
against clk_phy, 1 to 300 ns after the release, at 2.0 and 2.6 ns. They
give no `dfi_rst_n` during the stop, hold no IRQ_MASK or DERR_LATENCY write
in flight, release `axi_rst_n` only at the sixteenth aclk edge after the
start, space two PHY resets only 6 ns apart or past the logic release, and,
with no delays in the simulation, never see the copy released at the fifth
aclk edge. The full bench's reset_phy run restarts aclk at one phase and at 2.0
ns only. The
hand-off Liberty's functional arcs read the SPEF once per session, which
leaves up to 6.9 ps at 40 fF (integration notes), and the hand-off shift SDC
still refers its ports to an ungated register. The clock tree and global
route sessions read their constraints before the parasitics, since the
estimates need the clocks. The macros have a typical-only view, so every
figure at their pins is an estimate.

**RTL:** frozen at 3648e80, with five changes since: b2b516a loads the
configuration word at odd clk_phy edges only, release 1.3 changes the owed
count and the aclk copy of the datapath reset, release 1.4 adds the aclk
record of the PHY reset, and release 1.5 makes the counter handshake wait,
after a reset, until clk_d2 has seen the aclk copy of it and the request
low. The outline is the
frozen one: a die of 400.14 x 66.69 um (26,685 um2) and a core of 395.82 x
62.37 um (24,687 um2).

## Targets and results

Figures are from run r23 (release 1.5) on the routed design unless a row
says otherwise; paths and power that touch the macros rest on their
typical-only view and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, lowest of four streams | 128 Gb/s | 128.0 Gb/s | bench workload, r23 |
| replay loop, DERR register to PHY output | at most 12 clk_phy | 8 | bench replay, `make latency`, r23 |
| read path beyond the trained latency | at most 18 clk_phy | 8 | bench readpath, `make latency`, r23 |
| coverage, mutants | 90% lines and branches | 100%, 100%; mutants 30 of 30, control 19 of 20 | signoff, r23 |
| cells | about 50,000 | 45,182 synthesized, 50,857 routed (3,911 hold cells) | r23 |
| ALIGN_DEPTH | 6 to 10 | 10 | r01 |
| outline | 6:1, 52% at the start | die 400.14 x 66.69 um, 60.7% routed | r23 |
| setup at SS, 5% OCV, extracted | no violation | +37.9 ps (func), +1613.2 ps (shift) | signoff, r23 |
| hold at SS and FF, extracted | no violation | +5.1 ps worst (FF, func and shift) | signoff, r23 |
| slew | Liberty limits | none over | signoff, r23 |
| SLVT share | at most 28% | 2.39% | `make slvt-share`, r23 |
| scan | 16 chains within 2%, every chain flushed | 917 to 918 flops per chain; every chain flushed on the final netlist | `make check-floorplan`, `make scan-flush`, r23 |
| clock skew per domain | 80 ps | at most 42.7 ps (clk_d2, SS); aclk 3.2 ps | `make clock-skew`, r23 |
| clock skew at the crossings, SS and FF, both modes | 80 ps | -56.9 to +33.8 ps; closest clk_d4 to clk_phy at SS, 23.1 ps inside; aclk with the other trees in shift -17.8 to +15.5 ps | `make clock-skew`, r23 |
| clock insertion delay at SS | 350 ps (clk_phy), 420 ps (divided) | clk_phy 324.9 (func), 339.4 (shift); clk_d2 339.4, clk_d4 351.1 | `make clock-skew`, r23 |
| static IR drop | 3% per rail | 1.03% (7.2 mV, VSS), fed at the M7 pins | signoff, r23 |
| power, bench workload | at most 54.91 mW (set for release 1.3) | 54.91 mW (54.907) | signoff, r23 |
| DRC, LVS, routing | clean | 0 router markers, 0 judged DRC markers, LVS passes | signoff, r23 |
| divider phase after every reset | same phase, no short pulse | RTL: 485 of 485 restarts aligned; final netlist: 242 of 242; dfi_clk pulses at least 2.0 ns | `make divider-phase`, `make divider-phase-netlist`, r23 |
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
same port budgets: in r23 every functional port group is within 3.1 ps of
flat timing on the SPEF at SS and FF, and the scan arcs within 2.8 ps in
shift, tolerance 5 ps (records `runs/r12_handoff_views.rst`,
`runs/r14_handoff_liberty.rst`). The pin order of r23 is the committed one.
The two hand-off results are `doc/crossing_skew.rst` (`make
crossing-skew-doc RUN=r23 COMMIT=21142b9`) and `doc/divider_phase.rst`
(`scripts/divider_phase_doc.py` on the run log of r23's divider-phase-netlist
check, the last step of `make divider-phase-doc`), both generated from run
r23. The constraints and
their reasons are in the Shannon-GBX constraints document, and the
integration notes give what the chip must balance to.

## Tools

The project needs the tools installed on this machine: `signoff` (the
project's sign-off command, configured in `signoff/shannon_gbx.toml`), Yosys
with read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout, SymbiYosys (`sby`, with the abc and yices
engines, for the formal proof), and `rumur` (Debian package, for `make model` only).

The block is flat, so no flat-timing script across levels is needed.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` |
| `make ci` | documents, sign-off function checks (lock, design, bench, coverage, mutants), own checks, the formal proof, the flow through placement, the floorplan check and `signoff run --early` |
| `make bench` | the twelve bench runs in Verilator, with two bound checks inside the design, and the two reset race runs of the register block, which also stop aclk through a PHY reset (`make bench-reset_race`, `make bench-reset_race_aclk385`) |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make final` | every stage to the GDS and final netlist, 3 h 24 min of stage time on 8 threads in r23 (r20: 4 h 9 min) |
| `make hold-classes`, `make worst-paths` | hold cells by session and class, and the worst setup and hold endpoints of a run |
| `make handoff` | the hand-off views: GDS, netlist, LEF, Liberty (late and early) and SPEF at SS and FF, SDC; about 15 minutes after `final` |
| `make signoff` | rebuilds everything, runs `signoff run --record` and `scripts/own_checks.sh`; in r23 on 8 threads 3 h 24 min of stage time to the final database; with every stage up to date, 2 h 3 min for the hand-off views, sign-off and our own checks |
| `make power-groups` | sign-off's power on the bench workload by group: macros, clock network, registers, hold cells and other logic (after `make signoff`) |
| `make model` | the two Murphi models of the replay protocol |
| `make formal-counters` | the formal proof of the counter handshake across resets, with `formal-counters-bad` (each old form must fail its property); in CI and the own checks |
| `make xcheck`, `make divider-phase`, `make divider-phase-netlist`, `make slvt-share`, `make latency`, `make bench`, `make scan-flush`, `make handoff-check`, `make power-groups` | own checks, each with a `-bad` target that must fail (`handoff-check` has a second, `handoff-check-scan-bad`) |
| `make clock-skew` | insertion delay and skew of clk_phy, clk_d2, clk_d4 and aclk, and skew at the registers of every crossing, at SS and FF in both modes. aclk is asynchronous in func, so its registers are compared with the other trees in shift only. `clock-skew-bad` (a late clk_phy tap) and `clock-skew-aclk-bad` (a late aclk leaf) must fail |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a working folder and is never committed.

## Documents

The specification and the interface are in `doc/` (reStructuredText), with
the integration notes and the design review table. Run records are in
`runs/`.
