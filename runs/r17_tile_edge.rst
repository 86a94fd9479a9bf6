r17: why the fix route stopped (DRT-1231), and the fix
======================================================

The fix stage routes its repaired nets beside the kept wires of the ECO
stage's route. Four times so far the detailed router stopped there with::

    [ERROR DRT-1231] Pin <pin> does not have access point

on a pin of a kept net (record ``r15_fix_route.rst``). That record showed
that placement plays no part. This one finds the cause in the kept wires'
geometry, removes it before the route, and gives the runs that test it.
All routes below ran on 8 threads with the committed
``flow/incremental_route.sh`` unless a line says otherwise.

Where the stopping pins lie
---------------------------

The detailed router works in tiles of 7 x 7 gcells (570 nm a gcell here).
As we understand the router, its first three passes shift the tiles by 0,
-2 and -5 gcells, so that their edges lie on gcell edges 0, 5 and 2 modulo
7, and later passes work on tiles around the remaining violations. We did
not read this in the router's source here; the four stops below agree
with it. We read each stopping pin's shapes, its
preferred access point and the kept wire's vertices on the pin from the
database that went into the route (``odb`` in an OpenROAD session):

.. list-table::
   :header-rows: 1

   * - route, pass
     - pin
     - pin box, x (nm)
     - kept wire's vertex on the pin
     - preferred access point
   * - r14 fix, 1st
     - ``u_pc0...u_fifo.entry_q[3037]_reg/SE``
     - 179545 to 180584
     - (179550, 22725), on the edge of gcell 315, a tile edge in pass 1
     - (180549, 22725), M1, 1.0 um to the east
   * - r15 fix input, 1st attempt
     - ``u_pc1.slot_data[281]_reg/SE``
     - 359095 to 360134
     - (359100, 63225), on the edge of gcell 630, a tile edge in pass 1
     - (359109, 63225), 9 nm to the east
   * - r11 fix, 3rd
     - ``u_pc1.enc_data[148]_reg/SE``
     - 328315 to 329354
     - (328320, 31905), on the edge of gcell 576, a tile edge in pass 3
     - (328329, 31905), 9 nm to the east
   * - r15 record test 2, 3rd
     - ``u_pc0...u_tracker.launch_index_q[15][6]_reg/SI``
     - 152633 to 152762
     - (152760, 57663), on the edge of gcell 268, a tile edge in pass 3
     - (152685, 57627), 75 nm to the west

In every case the kept wire has a vertex exactly on a gcell edge that is a
tile edge in the pass that stopped, the vertex lies on the stopping pin,
and the pin's preferred access point lies off that edge line. The vertex
is where an earlier route split the wire between two of its tiles. The
pin's shapes reach a few nanometres into the tile on the far side (5 nm
for the SE pins, whose M2 shape starts 5 nm west of their M1 shape, and
2 nm for the SI pin), so that tile sees the pin through the wire, while
the preferred access point lies in the next tile. Our reading is that the
router uses only the preferred access point of a standard cell pin inside
a tile, so once that tile rips the net up it has a pin without an access
point in its box and stops. The reading rests on the four stops and the
tests below, not on the router's source. This also explains what the r15 record
could not: the pins with an M2 shape in SDFHx1 are long (1.0 um) and are
reached by wires away from their access point, and moving the placement or
rerunning pin access changes nothing, since the wire's vertex and the
access point stay where they are. Test 2 of the r15 record removed kept
nets across the tile edges of the first pass only, so the third pass
stopped on an edge of its own. The databases of r13's three stops (D pins
in the ECO route) are no longer kept, so those three were not checked.

How many pins are like this
---------------------------

``flow/tile_edge_nets.tcl`` lists every pin of a kept signal net that a
vertex of the net's wire touches on a gcell edge (any edge, since later
passes use other offsets) while the pin's preferred access point lies off
that edge line:

.. list-table::
   :header-rows: 1

   * - fix route input
     - kept nets
     - such pins
     - their nets
     - stopping pin among them
   * - r11
     - 54,284
     - 182
     - 173
     - yes
   * - r14
     - 53,384
     - 204
     - 192
     - yes
   * - r15
     - 53,356
     - 187
     - 175
     - yes
   * - r16
     - 
     - 195
     - 182
     - (r16 did not stop)

About 80,000 pins of kept nets cross a gcell edge; about 200 meet the
condition, and all four stopping pins are among them. In r14, 115 of the 204 are
D, SE and SI pins of SDFHx1 (47 SE, 45 SI, 23 D), 14 are its CLK pins and
6 its QN pins; the other 69 are pins of 31 other masters.

Fix
---

f42b5cf: before the fix stage's detailed route, ``flow/incremental_route.tcl``
removes the wires of those nets as well, so that they are routed from
their guides with the repaired nets, writes them to
``reports/fix_tile_edge_nets.txt`` and logs their number. The retry of
f835597 stays as a guard and logs ``ROUTE RETRY`` when it is used.

Tests on earlier inputs
-----------------------

T1, r14's fix input (the input that stopped after 2 minutes in the first
pass): 204 pins of 192 kept nets removed, 491 nets routed, no stop, 0
violations after six passes, no antenna violation, 20.4 minutes of detailed
routing with a peak of 22.6 GB. On the flow's own extraction of the result:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func SS
     - hold func FF
     - hold shift FF
   * - T1, f42b5cf
     - +31.7
     - +5.0
     - +4.1
     - +3.8
   * - r14, stopped, then every net routed again
     - +31.9
     - 
     - +3.1
     - +3.1
   * - r15 record test 1, the stopping net removed by hand
     - +31.6
     - 
     - +4.9
     - +3.8

T2, r15's fix input (which stopped in its first attempt on
``slot_data[281]_reg/SE``): 187 pins of 175 kept nets removed, 424 nets
routed, no stop, 0 violations after six passes, no antenna violation, 17.7
minutes of detailed routing with a peak of 21.1 GB:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func SS
     - hold func FF
     - hold shift FF
   * - T2, f42b5cf
     - +32.1
     - +3.9
     - +4.6
     - +3.4
   * - r15 record, one retry (f835597)
     - +32.2
     - +3.8
     - +4.9
     - +3.4
   * - r15, every net routed again (a1cb6b4)
     - +33.0
     - +4.0
     - -4.5
     - -4.5

Routing the listed nets again costs about two to four minutes of detailed
routing against a route that does not stop, and saves the five-minute
attempt that a stop costs; hold moves by less than 1 ps against routing
the stopping net again by hand. Both tests show only that these two inputs
no longer stop: a pin that stops the router for another reason would
still need the guard.

The clean run r17
-----------------

r17 is one clean ``make signoff`` of f42b5cf (record ``r17_release.rst``).
Its fix stage's input was identical to r16's, and the route went as
follows::

    fix routing: 195 pins of 182 kept nets on a router tile edge away from their access point; these nets are routed again
    fix routing: 401 nets without wires
    fix routing: 0 violations
    fix routing: 0 nets with antenna violations

at its first attempt, in 14.7 minutes of detailed routing (peak 20.9 GB),
without ``ROUTE RETRY``. r16's route of the same input, without the tile
edge nets, had also run at its first attempt, so r17 does not show a stop
avoided; T1 and T2 do. On the flow's own extraction the fix stage ended at:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func SS
     - hold func FF
     - hold shift FF
   * - r16 (f835597)
     - +32.8
     - +5.9
     - +4.7
     - +4.7
   * - r17 (f42b5cf)
     - +32.6
     - +5.9
     - +2.8
     - +2.8

Sign-off read the same +2.8 ps. The ten worst hold endpoints at FF in r17
are scan hops in PC1's read FIFO, and none of them is on a net of the tile
edge list: the repaired nets took other routes beside the 182 extra nets.
The fix sessions repair hold to 5 ps on the ECO's wires before the route,
and nothing repairs after it, so the route's changes come straight out
of the margin.

Test X1 took the tile edge list before the fix sessions instead (outside
the flow, on r17's ``5_3_eco.odb``, 182 nets stripped of their wires, then
the fix stage's two sessions, route and reports on 8 threads), so that the
sessions repaired hold with those nets on estimated wires. The route then
had 677 nets without wires and ran at its first attempt (14.3 minutes, 0
violations), but hold at FF ended at +2.1 ps in both modes (setup +32.6,
hold func SS +6.0). Repairing on estimates of the extra nets does not
keep the margin; the loss comes from routing the repaired nets.

Test X2 ran one more hold session at FF on r17's routed fix result
(``5_4_fix.odb``, extracted; outside the flow, the flow's own session
script and route script on 8 threads). It found 35 endpoints under the
5 ps margin and inserted 35 hold buffers (70 nets to route). The route
added 111 kept nets at 120 tile edge pins, routed 237 nets at its first
attempt in 13.9 minutes with 0 violations, and the flow's reports on its
extraction read:

.. list-table::
   :header-rows: 1

   * - (ps)
     - setup func SS
     - hold func SS
     - hold func FF
     - hold shift FF
   * - r17 fix stage
     - +32.6
     - +5.9
     - +2.8
     - +2.8
   * - X2, one more hold session after the route
     - +32.6
     - +5.9
     - +5.0
     - +4.7

A second repair on the routed result therefore brings hold back to the
margin at the cost of 35 cells and a 14-minute route. It is not in the
flow: a stage change needs a clean run of its own.

Repeatability: where runs part
------------------------------

r15's reports equalled r14's through the global route, yet the routed
databases differed, and r16 equalled r13 (record ``r16_release.rst``). We
compared each stage's database by checksum across r14, r15, r16 and r17
(r17 up to the stage it had reached): synthesis, floorplan, scan insertion,
global placement and the scan chain stitch give identical files in all
four runs; the place stage's output differs. Its DEF differs in the
orientation of one or two flops only:

.. list-table::
   :header-rows: 1

   * - run
     - ``u_pc0.slot_data[318]_reg``
     - ``u_pc1.slot_data[158]_reg``
   * - r14
     - S
     - FS
   * - r15
     - S
     - S
   * - r16, r17
     - FS
     - FS

The place stage ran three times more on r16's input outside the flow (4
threads, ``flow/place.tcl`` with a DEF written before and after
``optimize_mirroring``). The three DEFs before ``optimize_mirroring`` were
identical; after it, two equalled r16's and one r15's, and the log gave
17,250 mirrored cells twice and 17,252 once. ``optimize_mirroring``
therefore decides how a run turns out: two flops on which mirroring gains
nothing either way (our reading; the gain of each orientation was not
printed) come out either way, and every stage after it follows. The
global route, run twice on r16's clock tree database on 8 threads, gave
identical files, equal to r16's, and r17, whose place stage came out as
r16's, gave databases identical to r16's through the detailed route and
the ECO stage (``5_3_eco.odb``) and the fix stage's repair sessions
(``5_4_2_hold.odb``).

Without ``optimize_mirroring`` (a scratch copy of f42b5cf, synthesis to
global route on 4 threads; the inputs up to the scan chain stitch were
identical to r16's), the legalized wire length stays 2.2% above r16's
(239,928.5 against 234,535.1 um by the placer's estimate), and at the
global route:

.. list-table::
   :header-rows: 1

   * - global route
     - usage (tracks)
     - overflow
     - setup func SS (ps)
     - hold func FF (ps)
     - hold shift FF (ps)
   * - r16 (with mirroring)
     - 571,656
     - 0
     - -1.3
     - -1.1
     - -1.1
   * - without mirroring
     - 571,780
     - 0
     - +1.9
     - -0.6
     - -0.6

Leaving ``optimize_mirroring`` out therefore costs nothing measurable at
the global route and removes the only step found that parts two runs. It
is not in r17's flow: r17 had started, and the change needs a run of its
own from a clean clone, and a second one to show that the two agree.
