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


Views and their check
---------------------

``make handoff`` now depends on ``final`` and then runs ``handoff-views``,
which writes every view into ``build/handoff`` (or ``HANDOFF_DIR``):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - GDS
     - ``6_final.gds``
     - the final stage, copied
   * - netlist
     - ``6_final.v``
     - the final stage, copied
   * - netlist with supplies
     - ``shannon_gbx_pg.v``
     - ``write_verilog -include_pwr_gnd``, fill cells removed
   * - LEF abstract
     - ``shannon_gbx.lef``
     - ``write_abstract_lef``
   * - Liberty at SS and FF
     - ``shannon_gbx_slow.lib``, ``shannon_gbx_fast.lib``
     - ``write_timing_model``, one corner a session
   * - SPEF at SS and FF
     - ``shannon_gbx_slow.spef``, ``shannon_gbx_fast.spef``
     - ``extract_parasitics``, one corner a session
   * - SDC per mode, resolved
     - ``shannon_gbx_func.sdc``, ``shannon_gbx_shift.sdc``
     - ``write_sdc`` on the SPEF, both corners
   * - pin order
     - ``pin_order.txt``
     - read from the pins of the final database

The pin order in the documents had been copied by hand from the floorplan
stage's report, with a header that named that stage. It is now made from the
final database, and ``make pin-order`` copies it into the documents with a
header that names the run and the flow's commit. On r11 the two lists are
equal line for line (2,897 pins). ASAP7 has one set of extraction rules, so
the SS and FF SPEF files are the same extraction.

``make handoff-check`` (``scripts/handoff_check.sh``) reads every view once,
in sessions of its own, and took 67 s on r11 with two threads:

* The netlist, the netlist with supplies, the LEF and both Liberty files
  must name the same 2,897 signal ports, and the LEF must be 400.14 by
  66.69 um with VDD and VSS.
* KLayout reads the GDS, which must have ``shannon_gbx`` as its only top
  cell and the die as its bounding box.
* The committed pin order must equal the database's.
* A flat session reads the netlist, the SPEF and the resolved func SDC at
  each corner, and a shift session the shift SDC at SS. An SDC object that
  is not found stops the session.
* A top with the block's ports wired to its own (written from the netlist)
  is linked against the LEF and the Liberty and timed with
  ``tests/cases/handoff_top.sdc``, the func budgets with two outside clocks
  per interface at the reference register's early and late arrival from the
  flat session. The worst setup and hold slack at every port, through the
  Liberty, is compared with the flat slack at a tolerance of 5 ps.

The run on the r11 views::

    CHECK lef shannon_gbx.lef: SIZE 400.14 BY 66.69 um, 2897 signal pins, supplies VDD VSS
    CHECK ports: 2897 names over the LEF, the netlist, the slow Liberty, the fast Liberty
    CHECK pin order: 2897 pins, the committed list matches the database
    CHECK gds: top cells shannon_gbx, dbu 0.00025 um
    CHECK gds: bounding box (0.000, 0.000) to (400.140, 66.690), 400.140 x 66.690 um
    CHECK flat func slow: setup 20.5 ps, hold 27.1 ps
    CHECK flat func fast: setup 364.2 ps, hold 5.0 ps
    CHECK flat shift slow: setup 1593.7 ps, hold 5.6 ps
    CHECK abstract slow: setup 222.2 ps, hold 42.9 ps
    CHECK abstract fast: setup 410.7 ps, hold 12.7 ps
    CHECK handoff FAIL (see the MISS lines)

The GDS has 36 layer and datatype pairs. The flat sessions read the same
setup at SS (+20.5 ps) and func hold at FF (+5.0 ps) as the r11 sign-off.
The comparison at the ports, worst slack in ps (setup, hold):

.. list-table::
   :header-rows: 1

   * - ports
     - SS flat
     - SS Liberty
     - FF flat
     - FF Liberty
     - largest difference SS / FF
   * - PHY inputs (324)
     - +285.7, +55.3
     - +311.5, +74.6
     - +465.3, +12.7
     - +479.8, +25.0
     - 26.5 / 14.8
   * - PHY outputs (306)
     - +227.0, +104.5
     - +222.2, +133.2
     - +413.3, +41.6
     - +410.7, +55.8
     - 87.0 / 48.8
   * - AXI4-Lite inputs (66)
     - +527.4, +30.6
     - +550.0, +43.0
     - +724.7, +6.0
     - +737.1, +12.7
     - 22.6 / 12.4
   * - AXI4-Lite outputs (42)
     - +452.4, +235.2
     - +440.6, +271.0
     - +711.9, +109.9
     - +705.8, +126.9
     - 146.1 / 70.9
   * - scan inputs (16)
     - +238.5, +27.1
     - +264.9, +44.2
     - +407.5, +14.4
     - +423.4, +25.2
     - 27.2 / 15.9
   * - DFI inputs and outputs (2,120)
     - +1357.3, +64.0
     - no arcs
     - +1696.3, +24.6
     - no arcs
     - not compared

The check fails, and each miss is a property of the Liberty view:

* The DFI ports (1,039 inputs and 1,073 outputs that the flat design times)
  and 15 of the 16 ``scan_out`` bits have no timing arc in the Liberty. The
  DFI ports are timed against dfi_clk, a clock generated on an output port,
  and ``write_timing_model`` wrote arcs only against the clock input pins.
  We have not traced which clock launches the 15 ``scan_out`` bits.
  ``scan_out[8]`` has an arc, and its setup slack differs by 909 ps. The
  integrator must time the DFI interface flat, on our netlist, SPEF and SDC,
  until the view carries it.
* The Liberty is optimistic at the inputs by up to 26.5 ps at SS, in setup
  and in hold. Its setup and hold arcs are checks, which the top's 5% derate
  does not touch, while the flat design derates the data path and the
  capturing clock.
* Setup at the PHY outputs agrees within 4.8 ps, but hold at the outputs is
  optimistic by up to 87 ps (PHY) and 146 ps (AXI4-Lite ready outputs) at
  SS. Each arc has one delay table, which the top uses for the early and the
  late path alike, so the fastest path to a port is not represented.
* ``rst_phy_n`` reads 153 ps more slack through the Liberty. Its bound
  ignores clock latency in the flat design. We have not traced how the
  model's arc for it is built.

The slacks through the Liberty are all positive. Because the view is
optimistic where it differs, the block's hold figures at the ports must be
taken from the flat timing (our SPEF and SDC), not from the Liberty, until
the view is improved.

``make handoff-check-bad`` links the same views with ``phy0_derr`` removed
from the slow Liberty. OpenROAD only warns at link (ORD-2001, STA-0201), and
the check fails as expected::

    CHECK handoff-check-bad PASS (failed as expected: MISS ports: phy0_derr is in the LEF, the netlist, the fast Liberty but not in the slow Liberty)

``scripts/own_checks.sh`` runs ``handoff-check`` after the scan flush, so
``make signoff`` builds the views and then checks them. Its bad input is run
by ``make handoff-check-bad`` alone, because it repeats the whole check.

Not checked: the netlist with supplies is compared by its ports only and
was not run through LVS. The shift SDC is read and timed at SS only, and
no view was read by a tool other than OpenROAD and KLayout.
