r11: hold ECO and fix on extracted wires, sign-off run
======================================================

Changes after r10, each from a report of the runs named:

* ECO stage (d30d405): the hold repair reads the SPEF back. On the routed
  database, func hold at FF read +1.0 ps (40 hold buffers to the 5 ps
  margin), shift at FF -44.0 ps (135 buffers), shift at SS +5.3 ps (none);
  with ideal wires r10's ECO had read -29.6 ps and touched 2,500 nets.
* Fix stage, setup (b83c298): after the re-route the path
  ``u_reset_ctrl.phy_phase[0]`` to ``u_pc0.buffer_poison`` read -7.2 ps at
  SS (+1.9 ps in r10, the same path). The slow fix session now runs
  ``repair_timing -setup`` with a 5 ps margin after the slew repair; here
  one pin swap took that endpoint to +11.2 ps.
* Fix stage, routing (45b15a0, 8765332): the incremental detailed route
  stopped with DRT-1231 (no access point on
  ``u_pc1.enc_data\[148\]_reg/SE``, a pin of an untouched scan-enable net
  beside the new cells). ``flow/fix_route.sh`` now runs the route in a
  session of its own and, for each such pin, removes its net's wires and
  routes again; the second attempt routed clean (0 markers). The attempt at
  45b15a0 stopped because the pin name lost its escapes in a Tcl list.

The run: a clean clone, ``make signoff``; synthesis to the ECO stage at
d30d405 (stage inputs equal to 2afa1a8's up to routing, and the routed
database byte for byte r10's), the fix stage on at 8765332.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - cells (own SLVT count), cell area (um2)
     - 53,183, 9,493.9
     - 52,040, 9,377.1
   * - HB4xp67 hold cells in the final netlist
     - 6,584
     - 5,453
   * - setup at SS (func), signoff
     - +1.9 ps
     - +20.5 ps
   * - worst hold, signoff
     - +2.7 ps (shift, FF)
     - +4.7 ps (shift, FF); func FF +5.0 ps
   * - power on the bench workload, IR drop
     - 54.96 mW, 0.79%
     - 54.88 mW, 0.79% (VSS; VDD 0.52%)
   * - clock insertion at SS (func), clk_phy, clk_d2, clk_d4
     - 310.5, 341.9, 360.7 ps
     - 310.9, 341.4, 360.0 ps
   * - worst skew at a crossing (clk_d4 to clk_phy, SS), limit 80
     - -78.5 ps
     - -79.8 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The sign-off ended::

    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable only because the clone has no locked limits
beside it; in the project's checkout ``signoff run --only lock`` passed
(2 of 2). All 14 of our own checks passed (``scripts/own_checks.sh``), each
beside its bad input, which failed as expected. Our final timing report
reads the same setup (+20.5 ps) and func hold at FF (+5.0 ps) as signoff.
The skew table is ``r11_clock_skew.txt``, the picture ``r11_final.png``.

The bench's AXI master now also checks that ``axi_rdata`` holds the last
read response's data while ``axi_rvalid`` is low, as the interface note
now says. ``signoff run --only lock,design,bench,coverage,mutants`` then
passed all five, and the mutant ``gbx_axi_slave.sv:142`` (the write flag in
the read data path), a survivor since r04, is caught by the reset_dfi run.
One control survivor remains, ``gbx_event_counters.sv:45``, reachable only
through an ``axi_rst_n`` shorter than its 16-cycle minimum (r04).

Open: the crossing skew from clk_d4 to clk_phy at SS is 0.2 ps inside our
80 ps limit; the ECO sessions after the first time nets that an earlier
session rerouted only globally without wire parasitics; the current flow
has not run in one piece from a clean checkout.
