r09: slew repaired at SS, sign-off run
======================================

The fix stage now has two sessions on the ECO database: slew at SS with
scan_en free and a 20% margin (34 misses, 30 buffers in 24 nets), then hold
at FF with a 5 ps margin (156 endpoints, 156 hold buffers), each reading the
SPEF that a session of its own writes. The 365 touched nets were routed
incrementally in 26 minutes on 8 threads, 0 markers. Fill and GDS followed
(``make final``), then the hand-off views (``make handoff``) and
``signoff run signoff/shannon_gbx.toml --record -D flow=build/r10``, a copy
of this run's final database, GDS and synthesized netlist. The first run
on it, with the slew row still pending, showed the slew check passing (13
of 14 electrical items, the fourteenth being the stale pending row), and was
stopped so that the run could be repeated with no pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - cells, cell area (um2)
     - 53,161, 9,492
     - 53,183, 9,494
   * - utilization
     - 61.6%
     - 61.7%
   * - slew misses at SS
     - 4, worst 0.3251 ns
     - 0
   * - setup slack at SS (func), signoff
     - +2.8 ps
     - +1.9 ps
   * - worst hold slack, signoff
     - +3.0 ps
     - +2.7 ps (shift, FF)
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The repeated run ended::

    SIGNOFF PASS shannon_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks (``scripts/own_checks.sh``) passed all 14 on this database:
x-check, divider phase, latency, SLVT share (2.25%), floorplan and scan
targets, clock skew and scan flush, each beside its bad input, which
failed as expected. The skew table is ``r09_clock_skew.txt``. IR drop is
0.79% with the supplies fed at their M7 pins, power 55.0 mW on the bench
workload, and 22,445 DRC markers lie in the rules that stock blocks break
too, which signoff does not judge.

Setup at SS has 1.9 ps to spare and hold 2.7 ps, and paths that touch the
macros rest on their typical-only view, so those margins are estimates.
``make signoff`` has not yet been run in one piece from a clean checkout;
the stages were run one by one across runs r03 to r09.
