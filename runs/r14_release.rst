r14: the release run
====================

r14 is one ``make signoff`` of commit 3c45277 in a fresh clone, with an
empty ``build/`` (a link to an empty folder), an empty HOME and
``NUM_CORES`` 8, from synthesis to the hand-off views, the sign-off run with
``--record`` and our own checks, without a resume. It carries the hand-off
Liberty measured at the ports (record ``r14_handoff_liberty.rst``);
everything before the hand-off stage is as in r13.

Start 05:45:39 UTC, end 08:35:45 UTC, 10,205 s, exit 0.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - note
   * - synth, floorplan, pdn, scan
     - 75, 19, 53, 15
     -
   * - global_place, stitch, place
     - 137, 34, 94
     -
   * - cts, global_route
     - 255, 284
     -
   * - route
     - 2,001
     -
   * - eco
     - 2,175
     - every wire routed again from the guides, as the stage does
   * - fix
     - 2,464
     - the incremental route stopped with DRT-1231 on
       ``u_pc0.u_read_path.u_fifo.entry_q[3037]_reg/SE`` (07:20 UTC); the
       guard logged ``ROUTE RETRY`` and routed every net again, which took
       31 minutes
   * - final, handoff
     - 88, about 420
     - views: Liberty measured at 9 points a corner
   * - sign-off run with ``--record``, own checks
     - about 1,100, about 1,000
     - ``SIGNOFF PASS``; own checks 17 of 17

r13's fix route had finished at its first attempt. r14's ECO stage took
2,175 s where r13's took 2,572 s, so the two runs did not give the same
database after the ECO, although each stage runs on 8 threads; we have not
found which step differs.

The sign-off run
----------------

In ``make signoff``::

    SIGNOFF PASS shannon_gbx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was renewed by its ``--record`` and committed as
a3d0b6f, which changes nothing else. ``signoff run signoff/shannon_gbx.toml
-j 8 --release`` at a3d0b6f on r14's build:

::

    SIGNOFF PASS shannon_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,291 s, the lock and the record included (record: 19 of 19 items).

Our own checks (``scripts/own_checks.sh``): 17 passed, 0 failed, each with
its bad input failing as expected, the hand-off check included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup at SS (func), signoff
     - +32.8 ps
     - +31.9 ps
   * - hold, signoff
     - +4.7 ps (func and shift FF)
     - +3.1 ps (func and shift FF), +13.8 ps (func SS)
   * - cells, cell area
     - 51,132, 9,287.7 um2
     - 51,251, 9,299.8 um2
   * - hold cells (HB4xp67)
     - 4,474
     - 4,593
   * - utilization, power, IR drop
     - 60.8%, 54.9 mW, 0.65% (4.5 mV)
     - 60.9%, 54.9 mW, 0.65% (4.6 mV)
   * - clock insertion at SS, clk_phy func / shift, clk_d2, clk_d4
     - 327.0 / 340.3, 336.8, 354.0 ps
     - 327.6 / 341.3, 338.2, 355.2 ps
   * - widest crossing skew (clk_d4 to clk_phy, func, SS)
     - -60.9 ps
     - -61.8 ps, 18.2 ps inside 80 ps
   * - skew within a domain at SS
     - 43.3 ps
     - 43.8 ps
   * - hand-off Liberty against flat timing, largest difference
     - 150.3 ps, DFI unmodelled (check failed)
     - 2.4 ps (check passed)

Every crossing, at SS and FF in both modes, lies between -61.8 and
+34.2 ps (``doc/crossing_skew.rst``, generated from this run). Hold ends
1.9 ps under the 5 ps repair margin: the fix stage repaired hold on
estimated wires before its route, and the full reroute after DRT-1231 gave
the wires that sign-off reads.

Hold cells by class
-------------------

From ``make hold-classes`` on r14's stage databases (cells by the session
that inserted them, classed by the worst hold path through each at FF; the
classes under ten cells are left out here)::

    class                                 4_2    4_3    4_4  5_1_3  5_1_4  5_3_1  5_3_2  5_4_2  total
    input port, DFI                         0    889    846      0    196      0     97      0   2028
    scan hop clk_phy, same column           0     23      0     49      0    512      2     88    674
    data clk_d2->clk_d4                     0    488      0      1      0      1      0      1    491
    data clk_phy->clk_d2                    0    356     53     14     17      2      0      1    443
    input port, PHY                       319      1      8      0      7      1     43      0    379
    scan hop clk_d4, same column            0    106      0     20      0     18      0      2    146
    macro input                             0     40      0      4      0     74      0     21    139
    data aclk->clk_phy                      0      0     88      0      2      0      0      0     90
    data aclk->clk_d2                       0      0     72      0      4      0      0      0     76
    output port                             0      0     52      0      1      0      0      0     53
    scan hop clk_phy, other column          3     18      0      4      0      4      0      1     30
    input port, scan_in to SI              11      0      0      1      0      1      0      0     13
    scan hop clk_d4, other column           0     10      0      0      0      0      0      0     10
    total                                 335   1936   1124     98    227    617    142    114   4593

The classes follow r13's. The 30 cells on clk_phy scan hops between
columns sit on paths with up to 145.4 ps of skew; no hold cell is on a scan
link between domain trees. The 889 DFI input cells of the func session after
the tree are all spare at FF on the final wires, as in r13.

Worst paths
-----------

From ``make worst-paths`` on the final database and its SPEF (ten
endpoints a list in ``build/checks/worst-paths``)::

    setup func SS
       31.9    -9.4 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[0]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[0]_reg/D
       51.9   -11.7 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[0]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[6]_reg/D
    hold func FF
        3.1    14.2 clk_phy  clk_phy  u_pc1.u_replay_ctrl.u_tracker.launch_index_q[8][7]_reg/QN -> u_pc1.u_replay_ctrl.u_tracker.launch_index_q[7][7]_reg/SI
        3.3     8.6 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[16]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[1969]_reg/SI
    hold shift FF
        3.1    14.2 scan_clk scan_clk u_pc1.u_replay_ctrl.u_tracker.launch_index_q[8][7]_reg/QN -> u_pc1.u_replay_ctrl.u_tracker.launch_index_q[7][7]_reg/SI
        3.6       - scan_clk scan_clk dfi1_wrdata[385] -> u_pc1.slot_data[385]_reg/D

The ten worst hold endpoints at FF are scan hops within clk_phy and two
macro write-data pins, all between 3.1 and 3.7 ps.

Macro pins
----------

Worst path into and out of the eight ``fakeram_256x64`` at each corner, in
an OpenSTA session a corner of our own (not a make target) on
``6_final.odb``, the hand-off SPEF and the resolved functional SDC, with
``find_timing_paths -to`` the macros' input pins and ``-from`` the macros:

.. list-table::
   :header-rows: 1

   * - corner
     - setup into, out of (ps)
     - hold into, out of (ps)
   * - SS
     - +199.1, +635.7
     - +73.9, +191.3
   * - FF
     - +523.7, +676.3
     - +3.6, +180.5

The same session on r11's database gave +147.0 ps of setup into the macros
at SS, the figure that r11's notes gave, so the method matches. The macro's
view is typical only, derated by 10%, so these are estimates.

Not done
--------

* DRT-1231: its cause is still not known; the guard cost 31 minutes here.
* Hold at 3.1 ps, under the repair margin (above).
* The constraints document still gives r11's figures.
* The spare DFI input hold cells and the aclk tree's lead on scan_clk were
  left, as in r13.
