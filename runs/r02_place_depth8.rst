r02: placement at depth 8
=========================

``make place`` took the depth-8 netlist through floorplan (392.0 x 65.3 um,
6:1, 52.1% at the start), power grid, scan swap, global placement, 16 chains
and repair in 5 minutes 15 seconds on eight threads.

.. list-table::
   :header-rows: 1

   * - capturing clock
     - worst setup slack (ps)
   * - clk_phy
     - +5.9
   * - clk_d2
     - +4.3
   * - clk_d4
     - +241.3
   * - dfi_clk
     - +1724.3
   * - aclk
     - +562.9

The worst paths were one counter, in both pseudo-channels::

       4.3  30 u_pc0.u_write_gearbox.replay_q_reg/QN -> u_regs.u_event_counters.g_channel[0].g_event[4].count_q[7]_reg/D
       5.7  23 u_pc0.u_read_path.u_timer.owed_q[1]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[6]_reg/D

The event counts cross from clk_phy registers to the clk_d2 counters along
the strip, and the 16-bit saturating increment sat on that 1 ns crossing
(30 cells). We registered both pseudo-channels' event vectors on clk_d2 at
the counters' input, so the increment now has a whole clk_d2 cycle. The
counters count one cycle later, which no port can see. Hold was +19.1 ps at
FF before any hold repair. Shift mode read +1291.5 ps setup and +8.0 ps hold.
