r17: the release run
====================

r17 is one ``make signoff`` of commit f42b5cf in a fresh clone, with an
empty ``build/`` (a link to an empty folder), an empty HOME and
``NUM_CORES`` 8, from synthesis to the hand-off views, the sign-off run with
``--record`` and our own checks, without a resume. Its flow differs from
r16's (f835597) in the fix stage only: before the fix stage's detailed
route, the kept nets whose wire ends on a router tile edge inside a pin,
away from the pin's access point, are routed again with the repaired nets
(record ``r17_tile_edge.rst``).

Start 17:23:27 UTC, end 19:59:10 UTC, 9,343 s, exit 0.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - note
   * - synth, floorplan, pdn, scan
     - 68, 16, 44, 16
     -
   * - global_place, stitch, place
     - 157, 45, 100
     -
   * - cts, global_route
     - 257, 240
     -
   * - route
     - 1,988
     -
   * - eco
     - 2,121
     - every wire routed again from the guides, as the stage does
   * - fix
     - 1,279
     - 219 repaired nets and 182 kept nets at 195 tile edge pins routed at
       the first attempt, in 14.7 minutes of detailed routing, 0
       violations; no ``ROUTE RETRY``
   * - final, handoff
     - 98, about 440
     -
   * - sign-off run with ``--record``, own checks
     - 1,245, about 1,200
     - ``SIGNOFF PASS``; own checks 19 of 19

Every stage database up to the fix stage's route input
(``5_4_2_hold.odb``) is identical, byte for byte, to r16's, since r17's
place stage mirrored the same cells as r16's (record ``r17_tile_edge.rst``,
section Repeatability). The figures below therefore differ from r16's only
through the fix stage's route.

The sign-off run
----------------

In ``make signoff``::

    SIGNOFF PASS shannon_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was renewed by its ``--record`` and committed as
33ca7a7, whose flow, RTL, bench and constraints are those of f42b5cf (the
commit between adds nothing else). ``signoff run signoff/shannon_gbx.toml
-j 8 --release`` at 33ca7a7 on r17's build:

::

    SIGNOFF PASS shannon_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,153 s, the lock and the record included.

Our own checks (``scripts/own_checks.sh``): 19 passed, 0 failed, each with
its bad input failing as expected, the bench with its bound checks, the
bench's bad inputs and the hand-off check included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r17
   * - setup at SS (func), signoff
     - +32.8 ps
     - +32.6 ps
   * - hold, signoff
     - +4.7 ps (func and shift FF), +14.2 ps (func SS)
     - +2.8 ps (func and shift FF), +14.8 ps (func SS)
   * - cells, cell area
     - 51,132, 9,287.7 um2
     - 51,132, 9,287.7 um2
   * - hold cells (HB4xp67)
     - 4,474
     - 4,474
   * - utilization, power, IR drop
     - 60.8%, 54.9 mW, 0.65% (4.5 mV)
     - 60.8%, 54.9 mW, 0.65% (4.5 mV)
   * - clock insertion at SS, clk_phy func / shift, clk_d2, clk_d4
     - 327.0 / 340.3, 336.8, 354.0 ps
     - 326.8 / 340.1, 336.8, 353.8 ps
   * - widest crossing skew (clk_d4 to clk_phy, func, SS)
     - -60.9 ps, 19.1 ps inside 80 ps
     - -60.7 ps, 19.3 ps inside 80 ps
   * - skew within a domain at SS
     - 43.3 ps
     - 43.0 ps
   * - hand-off Liberty against flat timing, largest difference
     - 2.4 ps
     - 2.4 ps (PHY outputs, SS)

Every crossing, at SS and FF in both modes, lies between -60.7 and
+34.0 ps (``make clock-skew``). Hold ends 2.2 ps under the 5 ps margin to
which the fix sessions repaired on the ECO's wires. None of the ten worst
hold endpoints at FF lies on a net that the tile edge list routed again;
they are scan hops inside PC1's read FIFO, whose repaired nets took other
routes among the 182 extra nets than in r16.

Hold cells by class
-------------------

``make hold-classes`` on r17's stage databases gives the same 4,474 cells in
the same classes and sessions as r16 (record ``r16_release.rst``), since the
stages that insert them are identical. The slack and skew columns move by
at most 2.1 ps, in the PHY input class (worst 8.6 against 10.7 ps at FF in
func).

Worst paths
-----------

From ``make worst-paths`` on the final database and its SPEF (ten
endpoints a list in ``build/checks/worst-paths``)::

    setup func SS
       32.6    -8.8 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[0]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[0]_reg/D
       51.0    13.1 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc1.buffer_poison_reg/D
    hold func SS
        5.9       - clk_phy  clk_d4   scan_in[13] -> u_pc1.dfi_rddata[338]_reg/SI
       21.1     0.7 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc0.u_read_path.u_timer.latency_q[0]_reg/SI
    hold func FF
        2.8    13.2 clk_phy  clk_phy  u_pc1.u_read_path.arrival_data[33]_reg/QN -> u_pc1.u_read_path.u_fifo.entry_q[1313]_reg/SI
        3.1    10.1 clk_phy  clk_phy  u_pc1.u_read_path.u_fifo.entry_q[99]_reg/QN -> u_pc1.u_read_path.u_fifo.entry_q[739]_reg/SI
    hold shift FF
        2.8    13.2 scan_clk scan_clk u_pc1.u_read_path.arrival_data[33]_reg/QN -> u_pc1.u_read_path.u_fifo.entry_q[1313]_reg/SI
        3.1    10.1 scan_clk scan_clk u_pc1.u_read_path.u_fifo.entry_q[99]_reg/QN -> u_pc1.u_read_path.u_fifo.entry_q[739]_reg/SI

The worst setup path is the read path timer's, as in r14 and r16. The ten
worst hold endpoints at FF are scan hops within clk_phy in PC1's read FIFO,
between 2.8 and 4.0 ps.

Macro pins
----------

Worst path into and out of the eight ``fakeram_256x64`` at each corner, in
an OpenSTA session a corner of our own (not a make target) on
``6_final.odb``, the hand-off SPEF and the resolved functional SDC:

.. list-table::
   :header-rows: 1

   * - corner
     - setup into, out of (ps)
     - hold into, out of (ps)
   * - SS
     - +190.8, +638.5
     - +73.9, +191.4
   * - FF
     - +517.3, +678.9
     - +5.0, +180.8

The macro's view is typical only, derated by 10%, so these are estimates.

Not done
--------

* Hold at +2.8 ps, 2.2 ps under the repair margin. The fix stage repairs
  hold before it routes the tile edge nets and the repaired nets, and
  nothing times hold again before the final stage. Taking the tile edge
  list before the fix sessions (test X1 in record ``r17_tile_edge.rst``)
  ended at +2.1 ps. One more hold session on the routed result (test
  X2 there, outside the flow) inserted 35 buffers and ended at +5.0 ps
  (func) and +4.7 ps (shift) at FF; it is not in the flow yet.
* The flow does not repeat itself from run to run: ``optimize_mirroring``
  in the place stage decides between outcomes (record ``r17_tile_edge.rst``).
  Leaving it out was judged at the global route only.
* The spare DFI input hold cells and the aclk tree's lead on scan_clk were
  left, as in r13 to r16.
