r15: the fix stage's route stop (DRT-1231)
==========================================

In r14 the fix stage routed its 299 changed nets beside the kept wires and
the router stopped in its first pass::

    Completing 30% with 127 violations.
    [ERROR DRT-1231] Pin u_pc0.u_read_path.u_fifo.entry_q\[3037\]_reg/SE does not have access point

The guard then routed every net from its guides (28.5 minutes of detailed
routing, no violation left). The tests below ran on r14's own databases,
outside the stage flow and on 8 threads, with the committed
``flow/incremental_route.tcl`` or a copy of it.

Placement around the pin
------------------------

The same input stopped at the same pin after the same 2 minutes of
detailed routing, so the stop repeats at a fixed thread count.

* The flop, its five nets and the 18 cells within 2 um are at the same
  place, of the same master and in the same orientation in the ECO's
  result and in both fix sessions' outputs. The nearest of the 122 cells
  that the fix added or moved (``hold10853``) is 10.5 um away.
* Every signal net of the flop kept its wire, and the SE net (``net6110``,
  48 pins) kept its guides.
* The pin's preferred access point, (1215, 45) on M1, is the same in every
  database from the first route on. Pin access run again on the fix
  stage's input gave it the same point; the 246 pins whose point changed
  include the 244 pins of the cells that the fix had added, which had none.

Padding and the legalizer's settings therefore play no part. The kept wire
of ``net6110`` reaches the pin on M2 at (179577, 22725), on the left end of
the pin's own M2 shape (179545 to 180563), while the access point sits at
the right end on M1.

Every pin that stopped the router so far is a D, SE or SI pin of
``SDFHx1``, the three pins of that cell whose layout includes an M2 shape:

.. list-table::
   :header-rows: 1

   * - route
     - pass
     - pin
   * - r11 fix
     - 3rd
     - ``u_pc1.enc_data[148]_reg/SE``
   * - r13 ECO, three attempts
     - 3rd (first attempt)
     - ``release_q[38]_reg/D``, ``entry_q[2721]_reg/D``, ``enc_data[167]_reg/D``
   * - r14 fix
     - 1st
     - ``u_fifo.entry_q[3037]_reg/SE``
   * - test 2 below
     - 3rd
     - ``u_tracker.launch_index_q[15][6]_reg/SI``

Tests
-----

1. The SE net's wire removed as well: 300 nets
   without wires, routed clean (0 violations, no antenna violation) in 17.0
   minutes of detailed routing, 20.7 in all, with a peak of 21.6 GB.
2. Both failing pins in r11 and r14 lie across the edge of a 7 x 7 gcell
   tile, which we took for the router's first-pass tiles. All 1,446 kept nets with
   such a pin across such an edge, in tiles near repaired nets, were
   removed before the route. With 1,745 nets to route the first pass left
   7,298 violations, the second 802, and the third stopped on an SI pin
   that lies across no such edge. That hypothesis is wrong.

The cause lies inside the router, and we could not isolate it there. The
failing pins share only their cell's in-pin M2 shape and a kept wire.
Routed beside the kept wires, the repaired nets save about 11 minutes, and
test 1's timing, on the flow's own extraction, compares with r14's full
route as follows:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func FF
     - hold shift FF
   * - test 1, kept wires
     - +31.6
     - +4.9
     - +3.8
   * - r14, every net routed again
     - +31.9
     - +3.1
     - +3.1

First change: a full route, run r15
------------------------------------

No full route in r10 to r14 had stopped with DRT-1231, so a1cb6b4 made the
fix stage route every signal wire again from its guides, as the ECO stage
has done since r13, at the cost of about 11 minutes and 1 to 2 ps of hold
against test 1.

r15 was one ``make signoff`` of a1cb6b4 in a fresh clone (empty build and
HOME, ``NUM_CORES`` 8, start 10:19:49 UTC). Its fix route ran once, without
a retry, in 34.1 minutes (0 violations, no antenna violation), but the
flow's own report on the extracted result then read::

    TIMING fix func fast hold wns -4.5 tns -68.3 failing 29 worst_slack -4.5
    TIMING fix shift fast hold wns -4.5 tns -68.3 failing 29 worst_slack -4.5

The fix sessions had repaired hold to +5 ps on the ECO's wires, and the
full route moved every wire under them; in r14 the same step happened to
end at +3.1 ps. A full route can therefore not be the last step of the
last repair. The sign-off run of r15 did not complete: its build folder
was moved away while the run started its sign-off checks, and every check
failed to find its files. r15 is not a candidate.

r15 also shows that the flow does not repeat itself on 8 threads. The
timing reports after the clock tree and after the global route equal r14's
byte for byte, but the global route's final usage differs (571,653 against
571,656 tracks), and from the detailed route on the databases differ (hold
endpoints found by the ECO's first session: 594 against 617).

Change
------

f835597 routes the fix stage's changed nets beside the kept wires again.
After a stop with DRT-1231 ``incremental_route.sh`` removes the wires of
the net on each named pin as well and starts again, three times at most,
logging ``ROUTE RETRY`` each time, and only then routes every net. On
r15's own fix input (249 changed nets) the first attempt stopped in the
first pass on another SE pin::

    [ERROR DRT-1231] Pin u_pc1.slot_data\[281\]_reg/SE does not have access point
    ROUTE RETRY fix: attempt 1 stopped at u_pc1.slot_data\[281\]_reg/SE  without an access point; routing their nets again as well
    fix routing: net5969 at u_pc1.slot_data\[281\]_reg/SE routed again after a stop there

The second attempt routed the 250 nets clean (0 violations, no antenna
violation) in 15.4 minutes of detailed routing. On the same input the two
routes compare as follows, in the flow's own reports on each result's
extraction:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func FF
     - hold shift FF
     - hold func SS
   * - r15, every net routed again
     - +33.0
     - -4.5
     - -4.5
     - +4.0
   * - kept wires, one retry
     - +32.2
     - +4.9
     - +3.4
     - +3.8

In the clean run r16 of f835597 the fix stage routed its 219 nets at the
first attempt (15.4 minutes, no ``ROUTE RETRY``), and sign-off read hold
at +4.7 ps at FF (record ``r16_release.rst``). The stop is not gone,
though, since the same code needed a retry on r15's input: a stop now
costs one attempt of about five minutes instead of a full route, and the
repaired hold survives the route.
