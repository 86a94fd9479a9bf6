r13: the release run
====================

r13 is ``make signoff`` in a fresh clone with an empty ``build/`` (a link to
an empty folder) and an empty HOME, on 8 threads. It carries the changes of
the r12 records: the clock tree offsets, scan chains by domain, slew repair
before routing, ECO and fix sessions on extracted and estimated wires, the
up-sized phase registers, and the configuration word loaded at odd edges.

It did not run in one piece. The clone was brought forward twice, each time
from a stage that had stopped, and ``make`` reused the earlier stages, whose
inputs had not changed:

.. list-table::
   :header-rows: 1

   * - commit
     - stages
     - seconds
     - what happened
   * - d6c8203
     - synth, floorplan, pdn, scan, global_place, stitch, place, cts,
       global_route, route
     - 77, 16, 48, 13, 142, 50, 102, 287, 289, 2,342
     - the ECO's incremental route stopped twice with DRT-1231 on D pins of
       kept nets (20 minutes an attempt); the run was ended in the third
   * - 0852a2c
     - eco (full reroute)
     - 2,572
     - the fix stage's slow session stopped with ``RSZ-0074`` (the global
       routes of ``net5951`` reached 54 of its 60 pins)
   * - 4d6d059
     - fix, final, handoff, sign-off run, own checks
     - 1,474, 126, then about 50 minutes
     - the fix route finished at its first attempt, with no ``ROUTE RETRY``

The sign-off run
----------------

At 4d6d059::

    SIGNOFF FAIL shannon_gbx (not signed off): 26 passed; failed: gatesim, crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``crossings``: with the chains ordered by domain, chains 7 and 8 end on
  aclk registers (``u_regs.access_wdata[10]_reg``, ``[6]``), and the
  crossing entry for the chain end named the old one,
  ``read_address_q[7]``. The entry now names the ``access_wdata``
  registers.
* ``gatesim``: 12 of 24 items, every run on the final netlist from the
  random start seed2::

      ERROR 4.4 ns axi: axi_rdata changed to 00000000 from 47420e18 while axi_rvalid is low

  The monitor had taken the power-up value of ``axi_rdata``, shown with
  ``axi_rvalid`` at its random 1, as a read response. It now starts at the
  first ``axi_rst_n``.

Both fixes are in bc59130; ``signoff run --only gatesim,crossings`` on r13's
build then passed (24 of 24, 8 of 8). ``signoff run --release`` at 17fdd3d
(the record below, on the same build) gave::

    SIGNOFF PASS shannon_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - setup at SS (func), signoff
     - +20.5 ps
     - +32.8 ps
   * - hold, signoff
     - +4.7 ps (shift FF), +5.0 ps (func FF)
     - +4.7 ps (func and shift FF), +14.2 ps (func SS)
   * - cells, cell area
     - 52,040, 9,377.1 um2
     - 51,132, 9,287.7 um2
   * - hold cells (HB4xp67)
     - 5,453
     - 4,474
   * - utilization, power, IR drop
     - 61.2%, 54.9 mW, 0.79%
     - 60.8%, 54.9 mW, 0.65% (4.5 mV)
   * - clock insertion at SS, clk_phy func / shift, clk_d2, clk_d4
     - 310.9 / 324.3, 341.4, 360.0 ps
     - 327.0 / 340.3, 336.8, 354.0 ps
   * - widest crossing skew (clk_d4 to clk_phy, func, SS)
     - -79.8 ps
     - -60.9 ps
   * - skew within a domain at SS
     - 42.7 ps
     - 43.3 ps

Every crossing, at SS and FF in both modes, lies between -60.9 and
+32.7 ps; in shift the widest is -46.4 ps. ``runs/signoff.csv`` was
renewed by the ``--record`` of the sign-off run at 4d6d059.

Own checks: every check and its bad input passed except the hand-off
check, which fails on the Liberty timing model (no arcs for the DFI ports
and port timing up to 87 ps from flat timing in r12; see
``signoff/pending``).

Hold cells by class
-------------------

From ``make hold-classes`` on r13's stage databases (cells by the session
that inserted them, classed by the worst hold path through each at FF)::

    class                                 4_2    4_3    4_4  5_1_3  5_1_4  5_3_1  5_3_2  5_4_2  total
    input port, DFI                         0    889    846      0    197      0     90      0   2022
    scan hop clk_phy, same column           0     23      0     49      0    435      0     49    556
    data clk_d2->clk_d4                     0    488      0      1      0      1      0      0    490
    data clk_phy->clk_d2                    0    356     53     14     17      4      2      0    446
    input port, PHY                       319      1      8      0      7      1     35      0    371
    macro input                             0     40      0      4      0     81      4     21    150
    scan hop clk_d4, same column            0    106      0     20      0     16      0      3    145
    total                                 335   1936   1124     98    228    548    131     74   4474

No hold cell is left on a scan link between domain trees (1,687 in r11).
The DFI inputs are now the largest class: their 889 cells from the func
session after the tree all keep 5 ps of slack at FF without them on the
final wires, and the 1,133 from shift sessions serve the D pins, which the
shift view times.

Worst paths
-----------

From ``make worst-paths`` on the final database and its SPEF::

    setup func SS
       32.8    -8.9 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[0]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[0]_reg/D
       51.0    13.0 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc1.buffer_poison_reg/D
    hold func FF
        4.7     6.1 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[3106]_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[226]_reg/SI
        5.0     0.7 clk_phy  clk_phy  u_pc0.burst_data[105]_reg/QN -> u_pc0.u_replay_buffer.u_lane1.u_ram/wd_in[25]
    hold shift FF
        4.7     6.1 scan_clk scan_clk u_pc0.u_read_path.u_fifo.entry_q[3106]_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[226]_reg/SI
        4.8       - scan_clk scan_clk dfi1_wrdata[419] -> u_pc1.slot_data[419]_reg/D

The phase register path moved from +20.5 to +51.0 ps; the worst setup path
is now in the read path timer. Hold ends at the 5 ps repair margin.

Not done
--------

* The run did not run in one piece at one commit (above).
* The DFI input hold cells of the func session, the spare cells that r12
  counted, and the aclk tree's lead on scan_clk were left.
* The hand-off Liberty view does not meet its check.
