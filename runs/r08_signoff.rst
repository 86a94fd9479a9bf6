r08: fix stage and the whole sign-off run
=========================================

The fix stage (``make fix``) took the ECO database of r07, read a SPEF
written by a session of its own, repaired slew with scan_en free and a 20%
margin and hold at FF with a 5 ps margin (12 slew misses, 8 buffers; 156
hold endpoints, 156 buffers), and routed the 328 touched nets
incrementally. Kept wires with their patches routed cleanly: 0 markers after
18 minutes on 8 threads, where r07's attempt on extracted wires had given
over a million.

``signoff run signoff/shannon_gbx.toml --record -D flow=build/r08`` then
passed 27 checks (lock, design, size, structure, equiv, rtl, crossings,
bench, gatesim, coverage, mutants, placement, macros, grid, routing, power,
ir, drc, lvs, parasitics, corners, slack, clocks, sdc, constrained,
exceptions, and the goals) and failed one::

    FAIL  electrical   11 of 13 items passed, 199 s
        fail slew/func/SS: 4 pins over; worst _63779_/ENA 0.3251 ns (at most 0.32), _63779__tap4/ENA 0.3239 ns (at most 0.32)
    SIGNOFF FAIL shannon_gbx (not signed off): 27 passed; failed: electrical

The four pins are the enables of one clock gate and its copies at the taps,
driven by a single AND2x2 across the strip. The fix stage repaired slew at
FF only, where these pins are under the limit. Slew is now repaired in an
SS session ahead of the hold session (run r09).

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - r08
   * - setup slack, SS
     - +2.8 ps
   * - hold slack, worst of SS and FF in both modes
     - +3.0 ps (shift, FF)
   * - slew misses at SS
     - 4 pins, worst 0.3251 ns (0.32)
   * - router markers, DRC markers judged
     - 0, 0 (22,418 in rules that stock blocks break too)
   * - IR drop
     - 0.79% (5.6 mV), supplies fed at their M7 pins
   * - power, bench workload
     - 55.0 mW, of which macros 34.7 mW
   * - cells, cell area, utilization
     - 53,161, 9,492 um2, 61.6%

Setup at SS is +2.8 ps in signoff, on the clk_phy path from
``u_reset_ctrl.phy_phase[0]_reg`` to ``u_pc0.buffer_poison_reg``, against
+101.7 ps in our own report of the same database. We have not found the
cause of that difference, so our report's setup figure is not used to judge
a run. Paths that touch the macros rest on their typical-only view and are
estimates.

Own checks (``scripts/own_checks.sh``) on the same database: x-check,
divider phase, latency, SLVT share (each with its bad input), clock skew
(within limits in both modes at SS and FF) and the scan flush through all 16
chains passed. The floorplan check and the bad scan netlist failed to
trace the chains through hold buffers; both were fixed and passed on r08's
database.
