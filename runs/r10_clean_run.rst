r10: wires in routed timing, and make signoff from a clean checkout
===================================================================

Parasitics in our own timing
----------------------------

Our final timing report on the r09 database read +101.7 ps of setup at SS
where signoff read +1.9 ps. The cause: ``extract_parasitics`` fills the
database's parasitic network but does not annotate the timer, so every
session that only extracted timed all wires as ideal. With the SPEF written
and read back in the same session, our report on the r09 database read
+1.9 ps of setup at SS and +4.9 ps of hold at FF (func), and the SPEF was
byte for byte the one that signoff extracts (date line aside). Setting the
cut layers' resistance from the platform's RC file changed no value of the
SPEF, so it was left out.

The sessions that timed ideal wires were the routed-stage reports (route,
eco, fix, final), the ECO stage's hold repair, the clock-skew check on a
routed design and the hand-off timing models. The fix stage already read a
SPEF. Commit 2afa1a8 changed the reports, the clock-skew check and the
hand-off; the ECO stage followed in d30d405 (run r11).

On the r09 database, with the wires:

* clock insertion at SS is 310.5 ps (clk_phy, limit 350), 341.9 ps (clk_d2)
  and 360.7 ps (clk_d4, both limit 420); it read 216.6, 252.3 and 251.9 ps
  without wires;
* skew at the registers of a domain is at most 43.4 ps (14.9 without);
* skew at the registers of a crossing spans -78.5 to +66.8 ps against 80
  (-47.4 to +47.8 without); the closest is clk_d4 to clk_phy at SS, 1.5 ps
  inside the limit;
* the hand-off Liberty at SS has output arcs 15 to 60 ps later than before,
  and the pins' capacitance now includes their wires.

All of these pass their limits, so r09's verdicts stand; the figures that
the r09 record and ``r09_clock_skew.txt`` give for the clock tree were taken
without wires and are superseded by ``r10_clock_skew.txt``.

The clean run
-------------

``make signoff`` ran in one piece in a fresh clone of commit 2afa1a8 with
an empty ``build/`` and an empty HOME (8 threads). It ended with
``SIGNOFF PASS`` and our 14 checks passing, in 10,228 s (170 min). For most
of that time a second 8-thread flow (r11) ran beside it, at a lower
priority for this one, so a lone run is shorter. Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synth, floorplan, pdn, scan
     - 85, 19, 52, 13
   * - global_place, stitch, place
     - 120, 20, 94
   * - cts, global_route
     - 266, 281
   * - route
     - 2,382
   * - eco
     - 2,829
   * - fix
     - 1,589
   * - final
     - 109
   * - handoff, signoff run, own checks
     - the rest (about 74 minutes)

The sign-off ended::

    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone only because the locked limits
are not beside it; in the project's checkout the command compares them.
Every figure that ``--record`` wrote equals r09's (setup +1.863 ps at SS,
hold +2.719 ps, 9,493.9 um2 of cells, 54.96 mW), and the detailed-route
database ``5_2_route.odb`` is byte for byte the one of the r09 line, so the
flow repeats exactly at 8 threads and r10 is r09 rebuilt. Our final timing
report now agrees with signoff: setup +1.9 ps at SS, hold +4.9 ps at FF in
the functional mode. In shift it reads +0.8 ps of hold at FF, since it
leaves scan_en free; signoff, with scan_en held by case analysis, reads
+2.7 ps.

Open after r10: the ECO stage repaired hold on ideal wires, where func
hold at FF read -29.6 ps and 2,500 nets were touched; on the extracted
wires the same routed database reads +1.0 ps. The final netlist holds
6,584 HB4xp67 hold cells, from the repairs after the clock tree, at
global route and in the ECO. Run r11 repairs hold in the ECO stage on
the extracted wires.
