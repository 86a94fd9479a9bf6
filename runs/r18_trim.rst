r18: the trim stage, spare hold cells out and hold back to its margin after the last route
==========================================================================================

Release 1.2 (run r17) ended with hold at +2.8 ps at FF in both modes, 2.2 ps
under the 5 ps margin to which the fix stage repairs on the ECO's wires, and
with 4,474 hold cells. The fix stage repairs hold, then routes the repaired
and tile edge nets, and nothing timed hold again before the final stage.
Test X2 (record ``r17_tile_edge.rst``) showed that one more FF hold session
on the routed result brought hold back to +5.0 ps in func and +4.7 ps in
shift. Since b661875 a trim stage (``flow/trim.sh``) runs between the fix
stage and the final stage. Its steps were tried on r17's routed fix result
(``5_4_fix.odb`` with its SPEF, outside the flow, 8 threads) before the
release run.

Spare hold cells
----------------

Each mode and corner is timed in a session of its own on the input's
extracted wires (``flow/spare_hold.tcl``), with the flow's shift view
(scan_en free, so that the gated registers are clocked and capture paths
are timed as well). For every hold cell the session writes the worst hold
slack through its output, its own delay (the larger of the rising and
falling one) and the timing endpoints it reaches. ``flow/spare_hold.py``
then keeps a cell only when, in every mode and corner, its slack less its
own delay and less the delays of every other chosen cell that reaches one
of its endpoints stays at least the repair margin (5 ps) plus a guard
(``SPARE_GUARD``, 2 ps) above zero. Sharing an endpoint is taken as sharing
a path, which is pessimistic. ``flow/remove_hold.tcl`` removes the chosen
cells, joins each cell's loads to its input net again as before the cell
was added (an output port keeps its own net) and routes the joined nets
globally.

On r17's fix result:

.. list-table::
   :header-rows: 1

   * - guard (ps)
     - spare alone
     - spare together
   * - 0
     - 268
     - 175
   * - 2 (flow)
     - 175
     - 102
   * - 3
     - 139
     - 78
   * - 5
     - 95
     - 51

The 102 cells at a 2 ps guard come mostly from the shift session after the
tree on paths from aclk (36), clk_d4 scan hops inside one column (27) and
clk_phy scan hops repaired at the global route and the ECO (16). r12's
record counted 820 spare cells in r11, each judged alone at FF in its own
session's mode; judged at SS and FF in both modes, few remain. The DFI
input cells of the func session after the tree, spare at FF in func, are
needed in shift.

Hold on the routed wires
------------------------

The first pass repairs slew and hold at SS in func, then hold at FF in func
and shift and at SS in shift (``flow/eco.tcl``, one session each, every
input extracted first, the nets without wires estimated from the
placement), with a hold margin of 5.5 ps (``TRIM_HOLD_MARGIN``), and routes
the changed nets beside the kept wires with the tile edge nets
(``flow/incremental_route.tcl``). The result is extracted and timed in all
four modes and corners. A margin of 7 ps was tried first: the func FF
session found 591 endpoints under it and inserted 481 buffers, so it was
stopped.

On r17's fix result the first pass (102 cells removed, 25 inserted) ended
at:

::

    TIMING trim1 func slow setup wns 0.0 tns 0.0 failing 0 worst_slack 32.6
    TIMING trim1 func fast hold wns 0.0 tns 0.0 failing 0 worst_slack 5.4
    TIMING trim1 shift fast hold wns 0.0 tns 0.0 failing 0 worst_slack 4.9
    TRIM PASS 1: worst hold 4.9 ps, target 5 ps

A second pass of the same kind left 4.9 ps, and the stage stopped there
(``TRIM STOP: pass 2 brought no gain``). The endpoint was
``u_pc0.u_read_path.read_entry[239]_reg/D`` in shift at FF (4.94 ps). The
second pass's func session had changed a load of the launching register's
QN net, and the shift session then timed that net on its placement
estimate, 4.3 ps slower at the QN pin than its routed wire (49.26 against
44.93 ps), so it saw 10.4 ps at the endpoint and left it. The same path
read 4.94 ps before and after that pass, in the sessions' own view and in
the report's (both checked on ``5_5_1_route``).

Since b661875 the passes after the first therefore list the endpoints still
under the 5 ps target on the extracted wires (each mode and corner in a
session of its own, ``flow/hold_patch.tcl``) and give each one hold cell
(``PATCH_CELL``, HB4xp67) at its own pin, where the routed wires cannot
undo it, provided its setup slack at SS is at least 150 ps
(``PATCH_SETUP_ROOM``). On r17's first-pass result that found the one
endpoint and inserted one cell; the route (165 nets and 107 tile edge
nets, 15.2 minutes, 0 violations) ended at:

::

    TIMING trim9 func slow setup wns 0.0 tns 0.0 failing 0 worst_slack 32.6
    TIMING trim9 func slow hold wns 0.0 tns 0.0 failing 0 worst_slack 5.9
    TIMING trim9 func fast hold wns 0.0 tns 0.0 failing 0 worst_slack 5.5
    TIMING trim9 shift slow hold wns 0.0 tns 0.0 failing 0 worst_slack 21.1
    TIMING trim9 shift fast hold wns 0.0 tns 0.0 failing 0 worst_slack 5.5

The loop stops at the target, after ``TRIM_PASSES`` (3) passes, or when a
pass brings no gain; each pass logs ``TRIM PASS``, and a stop ``TRIM STOP``.
The stage keeps the best routed database as ``5_5_trim.odb`` and lists the
sessions that lead to it in ``reports/trim_stages.txt``, which ``make
hold-classes`` reads.

Both routes of the tests ran at their first attempt (15.7 and 15.2 minutes
of detailed routing, 21.1 GB peak).

Not done or found on the way
----------------------------

* The trim stage's timing reports write ``logs/trimN_MODE_CORNER.log``, the
  names of that pass's repair sessions' logs, so the repair logs of the
  release run are overwritten; the stage log keeps each session's summary
  line (``eco MODE CORNER ...``).
* The stage costs two detailed routes of about 15 minutes each when the
  patch pass is needed.
* Every stage's timing reports decided the stage's status even when the
  stage's own command had failed, through a ``;`` in the report macro, so a
  failed stage could pass on an earlier run's report files. Fixed in eba5022
  (the reports are braced into the stage's chain and their old files
  removed first).
