r18: two clean builds of one commit, and the step that parted runs
===================================================================

Runs r14 to r17 showed that the place stage decided how a run turned out:
its DEF differed between runs only in the orientation of one or two flops,
and every later stage followed (record ``r17_tile_edge.rst``). The stage's
input, the scan chain stitch's database, was identical in every run, and so
was its DEF before ``optimize_mirroring``; after it, two outcomes occurred
(17,250 or 17,252 cells mirrored).

The step alone
--------------

We saved the place stage's database right before ``optimize_mirroring``
(r16's input, 4 threads) and ran ``optimize_mirroring`` alone on it six
times in fresh sessions, three of them with address space randomization
switched off (``setarch -R``). All six mirrored 17,250 cells and wrote
identical orientations for every instance. On a saved database the step
repeats; inside the place stage, after ``repair_design``, ``repair_timing``
and ``detailed_placement`` in the same session, it did not. We read this as
a dependence on the session's history (the order in which the earlier
steps left the design's objects in memory), since the database written
before the step was identical; the tool's source is not on this machine,
so that was not read.

The change
----------

Since 51b9856 the place stage leaves ``optimize_mirroring`` out. Judged at
the global route in a scratch run (record ``r17_tile_edge.rst``): usage
571,780 against 571,656 tracks, no overflow, setup at SS +1.9 against -1.3
ps and hold at FF -0.6 against -1.1 ps before the later repairs. Running
the step in a session of its own, on the saved database, would also have
repeated; we left it out because the layout does not need it.

Two clean builds
----------------

r18 (the release run, ``make signoff``) and r18b (``make final``) were two
clean clones of 7cfa450, each with its own empty ``build/`` and HOME, on 8
threads, started 41 s apart on this machine and run side by side (03:25 to
06:04 UTC for r18b). We compared every file in each ``build/flow/`` by
checksum:

.. list-table::
   :header-rows: 1

   * - files
     - r18 against r18b
   * - ``1_synth.v``, every stage database from ``2_1_floorplan.odb`` to
       ``6_final.odb`` (39 files), ``3_place.def``, ``6_final.def``,
       ``6_final.v``
     - identical
   * - every SPEF (``5_2_route.spef`` to ``6_final.spef``)
     - identical but for the ``*DATE`` line
   * - ``6_final.gds``
     - identical once the modification and access times of its 156
       BGNLIB and BGNSTR records are zeroed (624 bytes differ, all in those
       fields)
   * - ``reports/``
     - identical but for ``trim_spare.txt``, whose first line names the
       clone's folder

The two runs therefore give the same layout. Run times differed by seconds
per stage (detailed route 2,139 against 2,130 s). Run to run, the only
difference left is a date in the SPEF and GDS headers and a path in one
report's header.
