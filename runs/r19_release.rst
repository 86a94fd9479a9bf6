r19: release 1.3, the owed-burst limit, the aclk copy of rst_phy_n and the aclk stand-ins
=========================================================================================

r19 is one clean ``make signoff`` on 8 threads in a fresh clone with an
empty ``build/`` and an empty HOME, started at 14:03 UTC from 53d5ff4. The
flow ran every stage to the GDS and the hand-off views. Before sign-off
began, the clone was moved to 695256f. Between the two commits only tests
(the reset race runs and bad inputs), the clock skew script, CI and
documents changed; no file that a stage reads and no stage setting did, so
sign-off, its bench and our own checks ran at 695256f on the layout of
53d5ff4. After the run, ``make final`` at 695256f in the same clone found
every stage from synthesis to final up to date, since each stage's stamp
hashes the content of its inputs and its settings. Sign-off ended:

::

    figures: ... synth_cells=44978 ... cell_area_um2=9264.6 ... power_mw=54.923 period_ns=1
             setup_slack_ns=0.026317 hold_slack_ns=0.00553 timed_endpoints=63061
    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and our own checks:

::

    PASS  xcheck (1 s)
    PASS  xcheck-bad (1 s)
    PASS  divider-phase (7 s)
    PASS  divider-phase-bad (20 s)
    PASS  latency (86 s)
    PASS  latency-bad (0 s)
    PASS  bench (15 s)
    PASS  bench-bad (382 s)
    PASS  slvt-share (7 s)
    PASS  slvt-share-bad (0 s)
    PASS  floorplan (34 s)
    PASS  floorplan-bad (0 s)
    PASS  clock-skew (204 s)
    PASS  clock-skew-bad (205 s)
    PASS  clock-skew-aclk-bad (194 s)
    PASS  scan-flush (164 s)
    PASS  scan-flush-bad (180 s)
    PASS  divider-phase-netlist (318 s)
    PASS  divider-phase-netlist-bad (683 s)
    PASS  handoff (112 s)
    PASS  power-groups (112 s)
    PASS  power-groups-bad (29 s)
    own checks: 22 passed, 0 failed

What changed since release 1.2
------------------------------

* The release timer's owed count has 12 bits, and a late read beyond 4,095
  owed bursts sets a state in which every read returns poison and every
  arriving burst is discarded until the transaction reset. Before, the
  8-bit count stopped at 255, and the 256th late burst was released to the
  next new read. The readpath run gives 256 and 300 late reads, alone and
  followed by reads on time. On the RTL of release 1.2 it fails:
  ``ERROR 12464.6 ns edge 12465: 256 late reads alone: pc0 FIFO_UNSOLICITED
  counter reads 1, expected 0``; ``make bench-late-owed-bad`` keeps that
  failure in view.
* The register block's aclk copy of the datapath reset is a plain two-flop
  synchronizer of d2_rst. Before, its clear came from ``rst_phy_n`` without
  aclk and reached 31 aclk flops of the bus logic as data. The reset race
  runs (``make bench-reset_race``, aclk at 2.0 and 2.6 ns) let each such
  flop take the old or the new value at the edge of the fall. On the RTL of
  release 1.2, 294 of 4,760 trials fail (two R beats, none, or a stray B
  beat); on release 1.3 the derivation finds one flop (the synchronizer's
  first stage) and 680 of 680 trials pass. ``make bench-reset-race-bad``
  restores the old copy and fails as expected.
* The clock tree stage puts eight ``BUFx4_ASAP7_75t_SL`` on scan_clk ahead
  of the aclk mux (``SCAN_CLOCK_ACLK_STAGES``). At the clock tree stage of
  0cb6c46 the aclk registers arrived 124.5 ps (FF) and 183.8 ps (SS) ahead
  of clk_phy's in shift; with the stand-ins 13.7 and 7.8 ps.
* ``make clock-skew`` reports aclk's insertion and skew in both modes and
  its register pairs with the other trees in shift; ``clock-skew-aclk-bad``
  (six slow buffers ahead of one aclk leaf) must fail.

Figures
-------

From sign-off unless named; paths that touch the macros rest on their
typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (release 1.2)
     - r19 (release 1.3)
   * - setup func SS
     - +32.6 ps
     - +26.3 ps
   * - hold func FF, func SS, shift FF, shift SS
     - +2.8, +14.8, +2.8, +21.1 ps
     - +5.5, +8.6, +5.5, +15.4 ps
   * - cells after routing, hold cells
     - 51,132, 4,474
     - 50,886, 4,121
   * - cell area, utilization
     - 9,287.7 um2, 60.8%
     - 9,264.6 um2, 60.7%
   * - power on the bench workload
     - 54.91 mW
     - 54.92 mW
   * - static IR drop, VDD and VSS
     - 0.65% (4.54 mV)
     - 0.50% (3.52 mV), 0.49% (3.46 mV)
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

By group on the bench workload (``make power-groups``; macros, clock
network, registers and total are sign-off's figures, the hold cells a
session of our own): macros 34.731 mW, clock network 5.371 (r17 5.334, the
aclk stand-ins and the trunks' loads), registers 8.713, hold cells 0.306
(r17 0.318), other logic 5.802, total 54.923 mW (r17 54.912).

The worst setup path runs from ``u_reset_ctrl.dfi_reset_q_reg`` to
``u_pc0.u_read_path.u_timer.unmatched_q[0]_reg`` and the worst hold at FF is
a scan hop inside the read FIFO (``entry_q[3]`` to ``entry_q[643]``), both
modes. Setup is 6.3 ps under release 1.2's; the flow's reports read +26.9 ps
after the detailed route and +26.3 ps from the ECO stage on.

Hold cells
----------

The repair sessions of the clock tree stage inserted 3,307 hold cells (r18:
3,415), those of the global route 399, the ECO stage 24 and the fix stage
115. The trim stage then counted 4,110 hold cells, found 157 of them spare
in every mode and corner together and removed them. Its repair pass
inserted 167 on the routed wires and its patch pass one, which left 5.5 ps
of hold at FF in the flow's view and in sign-off's. The final netlist has
4,121, under release 1.2's 4,474 and r18's 4,523, and over the 3,500 set for
this release (``signoff/pending``).

Clock skew
----------

From ``make clock-skew`` on r19's final database (ps; arrival midway between
early and late):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - aclk insertion, func and shift
     - 149.5, 317.8
     - 89.5, 199.5
   * - aclk skew
     - 2.5
     - 2.5
   * - mean register arrival in shift, clk_phy and aclk
     - 295.1, 296.8
     - 194.5, 186.7
   * - aclk pairs with clk_phy and clk_d2 in shift, lowest to highest
     - -14.0 to +8.9
     - -14.6 to +14.4
   * - every other crossing, both modes
     - -61.9 to +33.7
     - -47.1 to +25.7

No path joins aclk and clk_d4 in shift. The closest crossing to the limit is
still clk_d4 to clk_phy in func at SS, 18.1 ps inside 80 ps. The crossing
skew document was generated from this report (``make crossing-skew-doc
RUN=r19 COMMIT=695256f``).

What was not run
----------------

``signoff run --release`` was not run, since ``signoff/pending`` still
lists the hold cell and power targets. ``make hold-classes`` and ``make
worst-paths`` were not run on r19.
