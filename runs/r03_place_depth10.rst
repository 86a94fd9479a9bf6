r03: placement at depth 10 with registered events
=================================================

The same flow on the depth-10 netlist with registered event counts took
7 minutes 14 seconds. The outline grew with the area, since the floorplan
sizes the core for 52% from the synthesized area.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (depth 8)
     - r03 (depth 10)
   * - cells after repair
     - 43,286
     - 45,458
   * - cell area (um2)
     - 7,906
     - 8,525
   * - clk_phy worst setup (ps)
     - +5.9
     - -3.9
   * - clk_d2 worst setup (ps)
     - +4.3
     - +563.7
   * - hold at FF (ps)
     - +19.1
     - +19.4
   * - SLVT share
     - 0.0%
     - 0.0%

The counter paths left the top of the list. The worst path is now inside the
release timer, 24 cells on clk_phy::

      -3.9  24 u_pc0.u_read_path.u_timer.owed_q[1]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[6]_reg/D

It is within the 5% of the period that the trial netlist allows (-50 ps).
The clock tree stage repairs timing again with the tree in place.

The floorplan check missed one item::

    MISS  PC1 DQ lane pins on the south edge under the lane's DFI pins

The 36 control pins of each pseudo-channel on the north edge were placed at
one point between DQ 15 and DQ 16 and pushed the next lanes east by the pin
legalizer, 4 um more than their PHY pins on the south edge. The pin script
now gives the controls a 6 um gap of their own at the centre of each
pseudo-channel on both edges, so the DQ lanes use the same columns above and
below.
