r20: release 1.4, a PHY reset taken while aclk is stopped
=========================================================

r20 is one clean run on 8 threads in a fresh clone with an empty
``build/`` and an empty HOME. ``make handoff`` started at 20:23 UTC from
bbf69f0 and built every stage to the GDS and the hand-off views in 4 h 25
min. The clone was then moved to f5d5b80, which adds tests (the aclk stop
step of reset_phy, the single-error sweep of ecc and two bad inputs) and
documents but changes no file that a stage reads and no stage setting, and
``make signoff`` ran there from 00:48 UTC. It found every stage from
synthesis to the hand-off views up to date, since each stage's stamp hashes
the content of its inputs and its settings, and ran sign-off and our own
checks at f5d5b80. Sign-off ended:

::

    figures: ... synth_cells=45004 ... cell_area_um2=9277.3 ... power_mw=54.962 period_ns=1
             setup_slack_ns=0.045556 hold_slack_ns=0.005421 timed_endpoints=63069
    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and our own checks:

::

    PASS  xcheck (0 s)
    PASS  xcheck-bad (1 s)
    PASS  divider-phase (9 s)
    PASS  divider-phase-bad (19 s)
    PASS  latency (119 s)
    PASS  latency-bad (0 s)
    PASS  bench (18 s)
    PASS  bench-bad (813 s)
    PASS  slvt-share (5 s)
    PASS  slvt-share-bad (0 s)
    PASS  floorplan (43 s)
    PASS  floorplan-bad (1 s)
    PASS  clock-skew (209 s)
    PASS  clock-skew-bad (211 s)
    PASS  clock-skew-aclk-bad (213 s)
    PASS  scan-flush (166 s)
    PASS  scan-flush-bad (178 s)
    PASS  divider-phase-netlist (437 s)
    FAIL  divider-phase-netlist-bad (914 s)
    PASS  handoff (131 s)
    PASS  power-groups (138 s)
    PASS  power-groups-bad (32 s)
    own checks: 21 passed, 1 failed

The one failure is a time-out. ``divider-phase-netlist-bad`` simulates 250
resets on a netlist with clk_d4 taken one clk_phy cycle late and must fail
with its message at the end of the run. In r19 that run took 670 s; in r20
the simulator was stopped at the 900 s time-out before it reported, so the
check failed without its message. The good netlist's run took 422 s, against
301 s in r19, and r19's netlist simulated again on this host afterwards took
389 s, so the host ran the simulator about a third slower than during r19.
5d4da8f raised the time-out to 1,800 s, which is meant to stop a hung
simulation only, and ``make divider-phase-netlist-bad`` was then run alone
in r20's clone at 5d4da8f:

::

    CHECK divider-phase-netlist-bad PASS (failed as expected: after release 1 the first
      rising edges of clk_d2 and clk_d4 are on clk_phy edges 5 and 6 after the release)
    DIVIDER_PHASE run time 1464 s

The bad netlist's run took 1,464 s, 2.2 times its r19 time, against 1.4
times for the good netlist; we did not find why. d165fff then sets the
time-out to 3,000 s, twice that run. The other 21 checks were not run again
at 5d4da8f or d165fff, which change only that time-out.

What changed since release 1.3
------------------------------

Release 1.3 made the register block's aclk copy of the PHY reset a plain
two-flop synchronizer of d2_rst. A ``rst_phy_n`` pulse that began and ended
while aclk was stopped then never reached the copy, the configuration
senders never sent the configuration again, and ``dfi_init_complete``
stayed low after aclk started. ``rst_phy_n`` now clears an aclk record of
the reset at once (``u_regs.u_phy_reset_record``, a ``gbx_sync`` with
``ASYNC_CLEAR`` that takes ``d2_ready``), and the record reaches the bus
logic through the plain synchronizer, so the copy still falls at one aclk
edge, two or three edges after ``rst_phy_n``, and rises two edges later
than before after the clk_d2 reset ends.

* reset_phy now takes two PHY resets of 20 clk_phy cycles while aclk is
  held low, with aclk started 50 and 300 ns after the release, and needs
  ``dfi_init_complete`` within 100 ns of the start of aclk. On the RTL of
  release 1.3 it fails with ``ERROR 2510.8 ns edge 2511: dfi_init_complete
  did not rise within 100 ns of the start of aclk (rst_phy_n with aclk
  stopped, aclk started 50 ns after the release)``; on release 1.4
  ``dfi_init_complete`` rises 14.4 and 12.4 ns after aclk starts. ``make
  bench-aclk-stop-bad`` keeps the old copy in view.
* The mended RTL gave the sign-off mutant draw a new mutant in the SEC-DED
  decoder (pc1 codeword 2, the column compare of data bit 17), which the
  ecc run missed, since it put single errors at a few bit positions only.
  The ecc run now puts a single-bit error at every data and check bit of
  every codeword of both pseudo-channels, and ``make bench-ecc-column-bad``
  holds the mutant as a source patch.
* The reset race runs pass with the mended RTL (680 of 680 trials), and
  ``make bench-reset-race-bad`` was rewritten for it and still fails.
* The sign-off crossing check passed on the placed database of r20 before
  the detailed route, with the record as the first stage of the
  ``d2_ready`` synchronizer and ``rst_phy_n`` on its clear.

Figures
-------

From sign-off unless named; paths that touch the macros rest on their
typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.3)
     - r20 (release 1.4)
   * - setup func SS
     - +26.3 ps
     - +45.6 ps
   * - hold func FF, func SS, shift FF, shift SS
     - +5.5, +8.6, +5.5, +15.4 ps
     - +5.4, +15.7, +5.4, +16.7 ps
   * - cells synthesized, after routing, hold cells
     - 44,978, 50,886, 4,121
     - 45,004, 50,781, 4,078
   * - cell area, utilization
     - 9,264.6 um2, 60.7%
     - 9,277.3 um2, 60.8%
   * - power on the bench workload
     - 54.92 mW
     - 54.96 mW
   * - static IR drop, VDD and VSS
     - 0.50% (3.52 mV), 0.49% (3.46 mV)
     - 0.55% (3.88 mV), 0.81% (5.66 mV)
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The worst setup path runs from ``u_pc0.u_replay_ctrl.read_index[1]_reg`` to
``u_pc0.buffer_poison_reg``, and the worst hold at FF is a scan hop in the
pc1 DFI read data register (``dfi_rddata[461]`` to ``dfi_rddata[205]``),
both modes. The worst VSS drop moved to a clk_phy trunk buffer
(``clk_phy_trunk_0`` at 101.5, 10.8 um); we did not look further, since it
stays far inside the 3% limit.

By group on the bench workload (``make power-groups``; macros, clock
network, registers and total are sign-off's figures, the hold cells a
session of our own): macros 34.731 mW, clock network 5.377 (r19 5.371),
registers 8.722 (8.713), hold cells 0.302 (0.306), other logic 5.830
(5.802), total 54.962 mW (r19 54.923).

Hold cells
----------

The repair sessions of the clock tree stage inserted 3,322 hold cells (r19:
3,307), those of the global route 478 (399), the ECO stage 161 (24) and the
fix stage 51 (115). The trim stage then counted 4,256 hold cells, found 226
of them spare in every mode and corner together and removed them. Its
repair pass inserted 45 on the routed wires, which left 1.1 ps at FF after
the route, and its patch passes 2 and 1, which left 4.7 and then 5.4 ps. The
third pass, one hold cell ahead of ``u_regs.u_axi_slave.active_q_reg`` in
shift at FF, took the trim stage to 1 h 42 min (r19: 1 h 4 min, two
passes). The final netlist has 4,078, against 4,121 in r19 and over
the 3,500 set for release 1.3 (``signoff/pending``).

Clock skew
----------

From ``make clock-skew`` on r20's final database (ps; arrival midway between
early and late):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - aclk insertion, func and shift
     - 146.3, 315.9
     - 87.8, 198.6
   * - aclk skew
     - 3.3
     - 2.5
   * - mean register arrival in shift, clk_phy and aclk
     - 292.5, 294.7
     - 192.1, 185.7
   * - aclk pairs with clk_phy and clk_d2 in shift, lowest to highest
     - -15.0 to +13.6
     - -13.3 to +14.5
   * - every other crossing, both modes
     - -54.4 to +34.3
     - -40.7 to +26.7

The closest crossing to the limit is still clk_d4 to clk_phy in func at SS,
now 25.6 ps inside 80 ps (r19: 18.1). clk_phy's insertion in shift at SS is
343.0 ps against its 350 ps limit (r19: 341.7). The crossing skew document
was generated from this report (``make crossing-skew-doc RUN=r20
COMMIT=f5d5b80``).

What was not run
----------------

``signoff run --release`` was not run, since ``signoff/pending`` still
lists the hold cell and power targets. ``make hold-classes`` and ``make
worst-paths`` were not run on r20. The aclk stop step restarts aclk at one
offset to clk_phy and at 2.0 ns only, and does not read
``STATUS.PHY_RESET`` in the two aclk cycles in which the copy is asserted
after aclk starts.
