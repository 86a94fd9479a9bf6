r14: the hand-off Liberty measured at the ports
===============================================

In r13 the hand-off check failed on the Liberty views, and it was the only
own check that failed. This record gives the cause, the new views, how they
were judged before the release run, and what they cannot state.

The r13 failure
---------------

``write_timing_model`` wrote one delay per output arc, the late one, into
both corners' views, and no arcs for any port timed against ``dfi_clk``, the
clock that leaves the block on an output port. The hand-off check on r13's
views against flat timing on the SPEF (tolerance 5 ps) read at SS:

.. list-table::
   :header-rows: 1

   * - ports
     - largest difference, Liberty against flat
   * - DFI, 2,112 ports
     - no arcs
   * - PHY inputs
     - 27.4 ps
   * - PHY outputs, hold
     - 74.2 ps (optimistic)
   * - AXI4-Lite outputs, hold
     - 130.4 ps (optimistic)
   * - ``rst_phy_n``
     - 150.3 ps

The hold figures are the late clock-to-output used where the early one
belongs. At the AXI4-Lite inputs the model read setup 10.8 to 24.1 ps and
hold 10.0 to 15.3 ps better than flat timing at SS. Our reading is that the
model, written with ideal input edges and without slew tables, misses the
slower edges of the ``BUFx4_ASAP7_75t_R`` that drives every input in the
flat design; the views below, with slew tables, remove the difference.

The views now
-------------

``flow/handoff_model.tcl`` runs in each corner's model session (one corner
loaded, the final netlist and its SPEF, the functional constraints without
driving cells). It sets every port budget to zero against the clock of the
port's interface, clears the uncertainty, and reads each port's worst setup
and hold slack, which is then the block's own part of the path with the
derates, the clock tree and the reconvergence credit inside the block. It
does so at three input transitions (5, 20, 80 ps, the same at every input,
clocks too) and three output loads (2, 10, 40 fF), and reads the rise and
fall arrival of ``dfi_clk`` at its port, late and early.
``flow/handoff_liberty.py`` keeps the pins, buses and capacitances of
``write_timing_model``'s output and replaces every timing group:

.. list-table::
   :header-rows: 1

   * - ports
     - related pin
     - arcs
   * - PHY
     - ``clk_phy``
     - setup and hold over the input transition; clock-to-output over the
       clock's transition and the load
   * - AXI4-Lite
     - ``aclk``
     - the same
   * - DFI
     - ``dfi_clk`` (an output)
     - the same; ``dfi_clk`` has a rising-edge arc from ``clk_phy``
   * - ``rst_phy_n``
     - ``clk_phy``
     - setup only, 2 ns less its slack against its 2 ns bound; no hold
   * - scan
     - none
     - no functional budget (below)

Each corner has two views, ``shannon_gbx_<corner>_max.lib`` with the late
delays and ``shannon_gbx_<corner>_min.lib`` with the early ones, for
``read_liberty -max`` and ``-min``; both carry the same constraints. The
derates are inside the arcs, so the wrapper that the check times gives the
block's cell a derate of 1.0. OpenSTA reads an arc whose related pin is an
output with warning STA-1212 and times it (checked on a two-cell test
first, with a generated clock on the output pin).

Two faults were found on the way and fixed before the release run:

* OpenSTA kept a generated clock's source latency from the first timing
  update: on the two-cell test it read 300 ps at a load where the arc gives
  310 ps, until the delays were invalidated. In the first version of the
  session ``dfi_clk``'s arrival read the same at all 25 points, and the
  divided clocks' latencies, also generated clocks, are taken to have been
  held the same way (not measured). Every point now starts with
  ``sta::delays_invalid`` (about 35 s a point, 11 minutes for views and
  check).
* With ``dfi_clk``'s load swept together with the data outputs, a DFI
  input's constraint moved with the output load (``dfi0_rpl_ready``: setup
  slack 3,336.6 to 3,404.6 ps over 2 to 40 fF). The forwarded clock moves
  with its load and the registers inside do not, and a Liberty constraint
  cannot follow another pin's load. The DFI ports are now measured with
  ``dfi_clk`` at the 10 fF of the functional constraints, and ``dfi_clk``'s
  own arc over its load.

Judged before the release run
-----------------------------

.. list-table::
   :header-rows: 1

   * - views
     - database
     - largest difference at SS, FF
     - check
   * - ``write_timing_model``
     - r13
     - 150.3 ps, DFI unmodelled
     - FAIL
   * - measured, 5 x 5 points, latencies of the first point
     - r13
     - 2.4 ps, 2.0 ps
     - PASS
   * - measured, 3 x 3 points, delays invalidated, ``dfi_clk`` at 10 fF
     - r11
     - 2.7 ps, 2.1 ps
     - PASS

The r13 build was removed by the release run's clean start, so the last
version was judged on r11's final database, the newest one left.

What the views cannot state
---------------------------

* **Scan ports.** In functional mode the specification gives them no
  budget, and two chains end on aclk registers, whose path to ``scan_out``
  is an asynchronous crossing bounded by ``set_max_delay``, which no arc
  states. They get no arcs, and the check prints the arcs that it leaves out
  (62 at each corner) without comparing them. Shift is handed over as the
  netlist, the SPEF and the shift SDC.
* **The dfi_clk load.** The DFI constraints and delays hold for 10 fF on
  ``dfi_clk``. A heavier load delays the forwarded clock by what its arc
  gives (1.7 ps per fF at SS from 10 to 40 fF on r11's database), and the DFI arcs,
  counted from that pin, move with it, while the registers inside do not:
  a DFI input then reads that much too optimistic in setup.
* **Mixed transitions.** Each point puts one transition on every input,
  so a constraint is exact only where the data and the clock arrive with
  about the same transition.
* **Rise and fall.** Every arc carries the worse of the two for both.

Shift SDC reference, tried again
--------------------------------

r12 found that in shift the mean arrival in our sessions covers 2,371 of
14,675 registers, and named a clock gate with SE held at 1 as the likely
cause. Reading the shift constraints with ``scan_en`` free and setting its
case analysis after the reference was chosen (r11 database) confirmed it:
the mean then covers every register, and the reference became
``u_pc0.u_read_path.u_fifo.entry_q[192]``, a register behind a clock gate.
But in a session that holds ``scan_en`` at 1, as the hand-off shift SDC
does, that register has no rising clock edge, so OpenSTA times no port
against it: the check's shift session read a worst setup of 8,655.1 ps
instead of 1,585.3 ps. The change was taken out. The hand-off shift SDC
keeps a reference among the ungated registers, which an integrator's
OpenSTA session can time, about 20 ps from sign-off's (r12).

Release run
-----------

In r14, the clean run of 3c45277 (record ``r14_release.rst``), the views
took 7 minutes and the hand-off check passed (66 s). Worst slack at the
ports, flat on the SPEF and through the Liberty views, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - SS flat (setup, hold)
     - SS Liberty
     - SS difference
     - FF flat
     - FF Liberty
     - FF difference
   * - AXI4-Lite inputs (66)
     - +522.3, +30.4
     - +522.6, +30.2
     - 1.2
     - +709.0, +5.8
     - +709.1, +6.0
     - 0.4
   * - AXI4-Lite outputs (42)
     - +494.2, +268.9
     - +494.8, +268.9
     - 1.8
     - +733.5, +124.8
     - +734.1, +124.4
     - 1.8
   * - DFI inputs (1,047)
     - +1,319.0, +134.4
     - +1,319.6, +134.4
     - 0.7
     - +1,691.1, +51.3
     - +1,691.5, +51.0
     - 0.5
   * - DFI outputs (1,073)
     - +1,754.3, +66.1
     - +1,754.1, +66.0
     - 2.3
     - +1,911.7, +26.2
     - +1,911.6, +26.3
     - 2.0
   * - PHY inputs (324)
     - +273.6, +58.0
     - +273.8, +59.8
     - 2.2
     - +461.7, +11.0
     - +461.6, +11.8
     - 0.8
   * - PHY outputs (306)
     - +277.4, +105.6
     - +277.9, +106.2
     - 2.4
     - +448.2, +42.5
     - +448.8, +42.5
     - 2.2
   * - ``rst_phy_n``
     - +1,797.7, none
     - +1,797.1, none
     - 0.6
     - +1,905.9, none
     - +1,905.5, none
     - 0.4

The difference column is the largest at any one port of the group, against
the tolerance of 5 ps. The scan ports' 62 arcs timed flat at each corner
(32 at the inputs, 30 at the outputs) are left out and printed as such. Whole-block slack through the views: setup +273.8 ps and hold
+30.2 ps at SS, +448.8 ps and +6.1 ps at FF; the wrapper's worst paths are
port paths, so these are not the block's internal slacks.
