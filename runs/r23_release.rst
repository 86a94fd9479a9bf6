r23: release 1.5, the counter handshake across a PHY reset with aclk stopped
============================================================================

r23 is one ``make signoff`` on 8 threads in a fresh clone with an empty
``build/`` and an empty HOME. It started at 07:22 UTC on 2026-12-27 from
8d11dff, the first commit with both repairs below, and built every stage up
to the detailed route (3,039 s), which ended at 08:33 UTC. The session ended
during the ECO stage and stopped it. At 09:22 UTC the clone was moved to
ecd98b3, which changes no file that a stage reads and no stage setting, and
``make signoff`` ran again: each stage's stamp hashes the content of its
inputs and settings, so synthesis to the detailed route were up to date and
the ECO stage ran again from the routed database.

::

    synth: done in 112 s
    floorplan: done in 23 s
    pdn: done in 74 s
    scan: done in 23 s
    global_place: done in 197 s
    stitch: done in 55 s
    place: done in 129 s
    cts: done in 381 s
    global_route: done in 411 s
    route: done in 3039 s
    (session end, clone moved to ecd98b3)
    eco: done in 3405 s
    fix: done in 2022 s
    trim: done in 2235 s
    final: done in 135 s

The stages took 3 h 24 min together (r20: 4 h 9 min), not counting the
first ECO attempt that the session end stopped. The trim stage needed
one pass this time (r20: three).

Sign-off at ecd98b3 failed one check, 26 of 27 passed:

::

    FAIL  crossings    7 of 8 items passed
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
          u_regs.u_axi_slave.write_address_q[9]_reg (aclk) to scan_out[7] (clk_phy)

The chains are stitched by location and each takes its slice's aclk flops
last, so chains 7 and 8 end on aclk registers. The repair adds flops, the
chains were stitched anew, and chain 7 now ends on a write address flop
instead of a write data flop, and the sign-off configuration listed only the write data flops
for this crossing to ``scan_out``. 21142b9 lists the write address flops
beside them with the same reason (``scan_out`` is read only in shift, where
every flop runs on scan_clk); the constraints document names both chain-end
flops. ``signoff run --only crossings`` on r23's database with that entry
passed, 8 of 8. The own checks that had started at ecd98b3 were stopped, the
clone was moved to 21142b9, and ``make signoff`` ran from 12:22 UTC: every
stage up to date, the hand-off views written again, then sign-off and our
own checks.

::

    figures: ... synth_cells=45182 ... cell_area_um2=9263.5 ... power_mw=54.907 period_ns=1
             setup_slack_ns=0.037933 hold_slack_ns=0.005122 timed_endpoints=63101
    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock beside it, so sign-off compared none there. ``signoff
run --only lock`` in the main checkout, whose limits are those of 21142b9,
passed (2 of 2 items). ``make signoff``
at 21142b9 took 2 h 3 min, all of it the hand-off views, sign-off and our
own checks, which all passed:

::

    PASS  xcheck (1 s)
    PASS  xcheck-bad (0 s)
    PASS  divider-phase (13 s)
    PASS  divider-phase-bad (18 s)
    PASS  latency (116 s)
    PASS  latency-bad (0 s)
    PASS  bench (95 s)
    PASS  bench-bad (1025 s)
    PASS  formal-counters (137 s)
    PASS  formal-counters-bad (65 s)
    PASS  slvt-share (6 s)
    PASS  slvt-share-bad (1 s)
    PASS  floorplan (40 s)
    PASS  floorplan-bad (0 s)
    PASS  clock-skew (226 s)
    PASS  clock-skew-bad (214 s)
    PASS  clock-skew-aclk-bad (203 s)
    PASS  scan-flush (162 s)
    PASS  scan-flush-bad (189 s)
    PASS  divider-phase-netlist (434 s)
    PASS  divider-phase-netlist-bad (1121 s)
    PASS  handoff (108 s)
    PASS  power-groups (98 s)
    PASS  power-groups-bad (24 s)
    own checks: 24 passed, 0 failed

What changed since release 1.4
------------------------------

The reset race runs gained trials that stop aclk through a minimum PHY reset
(10,368 a run: aclk at 2.0 and 2.6 ns, stopped low or high, started 1, 10, 40
or 300 ns after the release at eight phases against clk_phy, with STATUS,
COUNT_0, STICKY and RD_LATENCY accesses taken at the first aclk edges after
the start, presented during the stop or in flight at it, a fall 40 ns after
the stop, two PHY resets in one stop and ``axi_rst_n`` through the stop).
They found two faults of the event counters' handshake in release 1.4
(design review rows D5 and D6):

* D5: a counter read whose acknowledge had crossed to aclk but had not yet
  been taken when aclk stopped was answered OKAY with the counter's value
  from after the reset. On 078079b the runs fail with "read of COUNT_0 with
  6 aclk edges from its address to the stop: response 00, data 00000000,
  expected SLVERR or OKAY with 00000003" (32 and 31 trials at 2.0 and
  2.6 ns).
* D6: a counter or sticky clear taken just before the stop, or presented
  during it, acted after the reset and wiped the events counted since, while
  it was answered SLVERR. With the D5 repair alone the runs fail with "write
  of STICKY with 1 aclk edges from its address to the stop ... read of 110:
  data 00000000, expected 00000001" (288 trials in each run).

The repair is in ``rtl/gbx_event_counters.sv`` only (449d441 and 06f9701):

* the aclk copy of the PHY reset crosses to clk_d2 through a two-flop
  synchronizer (``u_ready_sync``; sign-off's synchronizer list names its
  source ``u_regs.datapath_ready_reg``, and the aclk to clk_d2 exceptions of
  ``constraints/func.sdc`` already cover it)
* after its reset the clk_d2 side serves counter requests again only once it
  has seen the copy asserted and released, and the request low with the copy
  released
* the aclk side starts no counter operation in the four aclk cycles after
  the copy is released, so that the low request is seen first.

With the repair both reset race runs pass (0 of 11,048 trials failed, 0 of
10,368 with aclk stopped), and the bench-bad cases ``aclk-stop-race``,
``counter-refire`` and ``late-clear`` keep the old forms failing. ``make
formal-counters`` proves with abc pdr, unbounded, that clk_d2 never serves a
request raised before the aclk copy of the latest reset fell, never serves
one request twice, and serves a fresh request by the fourth clk_d2 edge;
``make formal-counters-bad`` shows each old form failing its property. Both
are own checks now, 24 in all. The outline, pin order, port budgets and
constraints are those of release 1.4.

Figures
-------

From sign-off unless named; paths that touch the macros rest on their
typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.4)
     - r23 (release 1.5)
   * - setup func SS, shift SS
     - +45.6, +1610.0 ps
     - +37.9, +1613.2 ps
   * - hold func FF, func SS, shift FF, shift SS
     - +5.4, +15.7, +5.4, +16.7 ps
     - +5.1, +11.1, +5.1, +14.6 ps
   * - cells synthesized, after routing, hold cells
     - 45,004, 50,781, 4,078
     - 45,182, 50,857, 3,911
   * - cell area, utilization
     - 9,277.3 um2, 60.8%
     - 9,263.5 um2, 60.7%
   * - power on the bench workload
     - 54.96 mW
     - 54.91 mW (54.907)
   * - static IR drop, VDD and VSS
     - 0.55% (3.88 mV), 0.81% (5.66 mV)
     - 0.50% (3.49 mV), 1.03% (7.19 mV)
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup path runs from ``u_reset_ctrl.dfi_reset_q_reg`` to
``u_pc1.u_read_path.u_timer.unmatched_q[6]_reg``, and the worst hold at FF
is a scan hop in the pc1 read timer
(``u_pc1.u_read_path.u_timer.unsolicited_q_reg`` to ``unsolicited_count[1]``),
both modes. The worst VSS drop is at a clk_phy trunk buffer
(``clk_phy_trunk_01`` at 151.1, 10.8 um), as in r20; it stays far inside
the 3% limit and we did not look further. The control mutant that survives
is the one of r20's draw, now number 92 at ``rtl/gbx_event_counters.sv:53``
(``~request_q`` stuck at 1 in ``ready``).

By group on the bench workload (``make power-groups``; macros, clock
network, registers and total are sign-off's figures, the hold cells a
session of our own): macros 34.731 mW, clock network 5.353 (r20 5.377),
registers 8.718 (8.722), hold cells 0.288 (0.302), other logic 5.817
(5.830), total 54.907 mW (r20 54.962).

Hold cells
----------

The repair sessions of the clock tree stage inserted 3,274 hold cells (r20:
3,322), those of the global route 388 (478), the ECO stage 382 (161) and the
fix stage 91 (51). The trim stage counted 4,135, found 310 of them spare in
every mode and corner together and removed them. Its first pass inserted 86
on the routed wires (82 in func and 4 in shift at FF), which left 5.1 ps at
FF, above the 5 ps target, so no patch pass followed. The final netlist has 3,911, still over the 3,500 set for release
1.3 (``signoff/pending``). Power on the bench workload, 54.907 mW, now meets
the 54.91 mW set for release 1.3, and its pending row was removed.

Clock skew
----------

From ``make clock-skew`` on r23's final database (ps; arrival midway between
early and late):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - aclk insertion, func and shift
     - 157.3, 320.2
     - 93.7, 201.7
   * - aclk skew
     - 2.9
     - 3.2
   * - clk_phy insertion, func and shift
     - 324.9, 339.4
     - 217.0, 228.9
   * - mean register arrival in shift, clk_phy and aclk
     - 293.7, 298.8
     - 193.3, 188.3
   * - aclk pairs with the other trees in shift, lowest to highest
     - -17.8 to +15.5
     - -9.4 to +10.2
   * - every other crossing, both modes
     - -56.9 to +33.8
     - -42.7 to +25.8

The closest crossing to the limit is still clk_d4 to clk_phy in func at SS,
now 23.1 ps inside 80 ps (r20: 25.6). clk_phy's insertion in shift at SS is
339.4 ps against its 350 ps limit (r20: 343.0). The crossing skew document
was generated from this report (``make crossing-skew-doc RUN=r23
COMMIT=21142b9``), and the divider phase document from the run log of the
``divider-phase-netlist`` own check by ``scripts/divider_phase_doc.py`` (the
last step of ``make divider-phase-doc``, without its second simulation). The
integration notes' clock, IR drop, power, scan arc and hand-off check
figures are now r23's.

Layout picture
--------------

``runs/r23_final.png`` was drawn by ``make final-image`` in the clone from
r23's final DEF.

What was not run
----------------

``signoff run --release`` was not run, since ``signoff/pending`` still lists
the hold cell target. ``make hold-classes``, ``make worst-paths`` and ``make
model`` were not run on r23.
