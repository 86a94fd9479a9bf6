r12: hand-off views of the r11 database
=======================================

The views were written by ``make handoff-views`` from the r11 database
(``6_final.odb``, ``6_final.spef`` and ``6_final.gds`` of the r11 run, made
by the flow at 8765332) into a folder of their own. The database itself was
not rebuilt.


Constraints resolved on the extracted wires
-------------------------------------------

The port budgets in both SDC files count from the mean clock arrival at the
registers, and ``at_mean_arrival`` turns that into a reference register for
each clock. The hand-off SDC used to be resolved on ``estimate_parasitics
-placement`` with the SS libraries alone, while sign-off resolves it on the
extracted SPEF at each corner. On the routed r11 database the placement
estimate puts the mean arrivals far from the SPEF's:

.. list-table::
   :header-rows: 1

   * - clock (mode)
     - mean arrival, placement estimate, SS / FF (ps)
     - mean arrival, SPEF, SS / FF (ps)
   * - clk_phy (func)
     - 325.1 / 228.4
     - 265.6 / 172.0
   * - aclk (func)
     - 146.7 / 86.9
     - 145.2 / 86.0
   * - scan_clk (shift)
     - 320.3 / 232.4
     - 255.7 / 170.6

The written SDC carries no latency figure, only the reference register's
clock pin, and a timer that reads it with the SPEF takes that register's own
latency. So what changes for the integrator is the distance of the chosen
register from the SPEF mean. The constraint sessions of ``flow/handoff.tcl``
now load SS and FF, read the SPEF that is handed over once per corner
(``read_spef -corner``), and then read the SDC, so that one register is
chosen that is nearest the mean at both corners. Read without ``-corner`` in
a two-corner session, the SPEF gave clk_phy a mean of 161.8 ps at FF where a
session with FF alone reads 172.0 ps, so each corner is read explicitly.

Offsets from the SPEF mean, each measured in a session with one corner on
the r11 SPEF:

.. list-table::
   :header-rows: 1

   * - port group
     - old reference, SS / FF (ps)
     - new reference, SS / FF (ps)
   * - PHY and scan ports, clk_phy (func)
     - ``u_pc0.u_read_path.u_fifo.entry_q[1293]_reg``, -0.92 / -2.72
     - ``u_pc1.u_read_path.u_fifo.entry_q[2983]_reg``, -0.01 / +0.05
   * - AXI4-Lite ports, aclk (func)
     - ``u_regs.u_event_counters.mask_q[4]_reg``, +0.62 / +0.59
     - ``u_regs.access_wstrb[1]_reg``, -0.09 / -0.03
   * - every port, scan_clk (shift)
     - ``u_pc0.u_read_path.read_forced_reg``, -3.77 / +0.71
     - ``u_pc0.u_read_path.u_gearbox.first_valid_q_reg``, -2.64 / +1.79

The change is under 3 ps at every port, against budgets of 350 ps and more.
The DFI ports count from the ``dfi_clk`` pin and have no reference register,
so they did not change. Apart from the reference pins, the only difference
between the old and new SDC is that the macro derate lines appear twice,
once for each corner's copy of the ``fakeram_256x64`` library.

In sign-off's sessions, one per corner, the func references are
``entry_q[1510]`` at SS and ``entry_q[2427]`` at FF for clk_phy, and
``axi_rdata[4]`` at SS and ``word_q[4]`` at FF for aclk. Our sessions with one
corner pick the same registers, and the hand-off's single choice is within
0.1 ps of each.

Shift mode does not agree. In our shift sessions the mean that
``at_mean_arrival`` uses covers 2,371 of the 14,675 register clock pins,
with one corner or two. The 12,296 ``SDFHx1`` flops left out (and the 8
macros, which it skips by design) do have a scan_clk arrival, for example
275.9 ps at SS at ``u_pc0.u_replay_buffer.poison_q[240]_reg``. Sign-off picks
that register at SS, +20.2 ps from our mean (+11.5 ps at FF), so its mean
covers a different set of registers. We have not found the cause. The shift
budget is 3 ns on a 10 ns clock, so the offset does not threaten the shift
ports, but the hand-off shift SDC does not yet state exactly what sign-off
timed.
