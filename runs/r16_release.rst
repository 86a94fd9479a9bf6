r16: the release run
====================

r16 is one ``make signoff`` of commit f835597 in a fresh clone, with an
empty ``build/`` (a link to an empty folder), an empty HOME and
``NUM_CORES`` 8, from synthesis to the hand-off views, the sign-off run with
``--record`` and our own checks, without a resume. Its fix stage routes the
repaired nets beside the kept wires and, after a DRT-1231 stop, routes the
stopping pin's net again (record ``r15_fix_route.rst``). The bench carries
the checks of record ``r15_mutant_tests.rst``.

Start 12:54:53 UTC, end 15:41:36 UTC, 10,003 s, exit 0.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - note
   * - synth, floorplan, pdn, scan
     - 65, 15, 42, 12
     -
   * - global_place, stitch, place
     - 127, 31, 72
     -
   * - cts, global_route
     - 217, 252
     -
   * - route
     - 2,150
     -
   * - eco
     - 2,282
     - every wire routed again from the guides, as the stage does
   * - fix
     - 1,350
     - 219 nets routed beside the kept wires at the first attempt, in 15.4
       minutes of detailed routing, 0 violations; no ``ROUTE RETRY``
   * - final, handoff
     - 108, about 600
     -
   * - sign-off run with ``--record``, own checks
     - 1,318, 1,464
     - ``SIGNOFF PASS``; own checks 19 of 19

The fix stage needed no retry here, while the same code stopped once on
r15's fix input (record ``r15_fix_route.rst``), so the stop is not gone,
only cheaper.

r16's results equal r13's to the last digit (51,132 cells, 9,287.7 um2,
clock insertion and the widest crossing below), while r15's reports equal
r14's up to its global route. Four runs of the same stages on 8 threads
thus gave two different results; we have not found which step decides
between them.

The sign-off run
----------------

In ``make signoff``::

    SIGNOFF PASS shannon_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was renewed by its ``--record`` and committed as
fb2be60, whose flow, RTL, bench and constraints are those of f835597 (the
commits between add records and documents only). ``signoff run
signoff/shannon_gbx.toml -j 8 --release`` at fb2be60 on r16's build:

::

    SIGNOFF PASS shannon_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,360 s, the lock and the record included.

Our own checks (``scripts/own_checks.sh``): 19 passed, 0 failed, each with its bad
input failing as expected, the bench with its bound checks, the bench's bad
inputs and the hand-off check included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r16
   * - setup at SS (func), signoff
     - +31.9 ps
     - +32.8 ps
   * - hold, signoff
     - +3.1 ps (func and shift FF), +13.8 ps (func SS)
     - +4.7 ps (func and shift FF), +14.2 ps (func SS)
   * - cells, cell area
     - 51,251, 9,299.8 um2
     - 51,132, 9,287.7 um2
   * - hold cells (HB4xp67)
     - 4,593
     - 4,474
   * - utilization, power, IR drop
     - 60.9%, 54.9 mW, 0.65% (4.6 mV)
     - 60.8%, 54.9 mW, 0.65% (4.5 mV)
   * - clock insertion at SS, clk_phy func / shift, clk_d2, clk_d4
     - 327.6 / 341.3, 338.2, 355.2 ps
     - 327.0 / 340.3, 336.8, 354.0 ps
   * - widest crossing skew (clk_d4 to clk_phy, func, SS)
     - -61.8 ps, 18.2 ps inside 80 ps
     - -60.9 ps, 19.1 ps inside 80 ps
   * - skew within a domain at SS
     - 43.8 ps
     - 43.3 ps
   * - hand-off Liberty against flat timing, largest difference
     - 2.4 ps
     - 2.4 ps (PHY outputs, SS)

Every crossing, at SS and FF in both modes, lies between -60.9 and
+32.7 ps (``make clock-skew``). Hold ends 0.3 ps under the 5 ps repair
margin, which the fix sessions met on the ECO's wires before the route.

Hold cells by class
-------------------

From ``make hold-classes`` on r16's stage databases (cells by the session
that inserted them, classed by the worst hold path through each at FF; the
classes under ten cells are left out here)::

    class                                 4_2    4_3    4_4  5_1_3  5_1_4  5_3_1  5_3_2  5_4_2  total
    input port, DFI                         0    889    846      0    197      0     90      0   2022
    scan hop clk_phy, same column           0     23      0     49      0    435      0     49    556
    data clk_d2->clk_d4                     0    488      0      1      0      1      0      0    490
    data clk_phy->clk_d2                    0    356     53     14     17      4      2      0    446
    input port, PHY                       319      1      8      0      7      1     35      0    371
    macro input                             0     40      0      4      0     81      4     21    150
    scan hop clk_d4, same column            0    106      0     20      0     16      0      3    145
    data aclk->clk_phy                      0      0     88      0      2      0      0      0     90
    data aclk->clk_d2                       0      0     69      0      4      0      0      0     73
    output port                             0      0     52      0      1      0      0      0     53
    scan hop clk_phy, other column          3     18      0      4      0      3      0      1     29
    input port, scan_in to SI              11      0      0      1      0      1      0      0     13
    scan hop clk_d4, other column           0     10      0      0      0      0      0      0     10
    total                                 335   1936   1124     98    228    548    131     74   4474

The classes follow r14's. The 29 cells on clk_phy scan hops between
columns sit on paths with up to 146.4 ps of skew; no hold cell is on a scan
link between domain trees. The 889 DFI input cells of the func session after
the tree are all spare at FF on the final wires, as in r13 and r14.

Worst paths
-----------

From ``make worst-paths`` on the final database and its SPEF (ten
endpoints a list in ``build/checks/worst-paths``)::

    setup func SS
       32.8    -8.9 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[0]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[0]_reg/D
       51.0    13.0 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc1.buffer_poison_reg/D
    hold func SS
        5.9       - clk_phy  clk_d4   scan_in[13] -> u_pc1.dfi_rddata[338]_reg/SI
       21.1     0.7 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc0.u_read_path.u_timer.latency_q[0]_reg/SI
    hold func FF
        4.7     6.1 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[3106]_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[226]_reg/SI
        4.7     6.7 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[3043]_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[224]_reg/SI
    hold shift FF
        4.7     6.1 scan_clk scan_clk u_pc0.u_read_path.u_fifo.entry_q[3106]_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[226]_reg/SI
        4.8       - scan_clk scan_clk dfi1_wrdata[419] -> u_pc1.slot_data[419]_reg/D

The worst setup path is still the read path timer's, as in r14. The ten
worst hold endpoints at FF are scan hops within clk_phy, one macro
write-data pin and read-entry loads, all between 4.7 and 5.1 ps. The
script's own session reads hold at func SS 8.3 ps lower than sign-off,
both on ``scan_in[13]`` (5.9 against 14.2 ps); we have not looked into the
difference, and sign-off's figure stands.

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
     - +190.7, +638.4
     - +73.9, +191.4
   * - FF
     - +517.3, +678.9
     - +5.0, +180.8

The macro's view is typical only, derated by 10%, so these are estimates.

Not done
--------

* DRT-1231: its cause is still not known; r16's fix route did not meet it.
* Hold at 4.7 ps, 0.3 ps under the repair margin (above).
* The spare DFI input hold cells and the aclk tree's lead on scan_clk were
  left, as in r13 and r14.
