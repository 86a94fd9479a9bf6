r21: sign-off of release 1.4 with every own check
=================================================

r21 is a second ``make signoff`` in the clone of r20, on 8 threads with an
empty HOME, after the clone was moved to 078079b. Between f5d5b80, where
r20's sign-off ran, and 078079b only the divider phase netlist checks'
time-out (3,000 s), the README, the run records and ``signoff/pending``
changed, so every stage from synthesis to the final database was up to
date:

::

    signoff start 2026-12-27T03:39:02Z commit 078079b
    synth: up to date
    ...
    final: up to date

The hand-off views were written again, and sign-off and our own checks ran
from 03:39 to 05:40 UTC. Sign-off gave the same figures as r20, and
``runs/signoff.csv`` was written again unchanged:

::

    figures: ... synth_cells=45004 ... cell_area_um2=9277.3 ... power_mw=54.962 period_ns=1
             setup_slack_ns=0.045556 hold_slack_ns=0.005421 timed_endpoints=63069
    SIGNOFF PASS shannon_gbx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock beside it, so sign-off compared none there. ``signoff
run --only lock`` in the main checkout at 0a57d65, whose limits are those of
078079b, passed (2 of 2 items). Our own checks:

::

    PASS  xcheck (0 s)
    PASS  xcheck-bad (1 s)
    PASS  divider-phase (13 s)
    PASS  divider-phase-bad (21 s)
    PASS  latency (1 s)
    PASS  latency-bad (0 s)
    PASS  bench (7 s)
    PASS  bench-bad (872 s)
    PASS  slvt-share (6 s)
    PASS  slvt-share-bad (0 s)
    PASS  floorplan (39 s)
    PASS  floorplan-bad (0 s)
    PASS  clock-skew (211 s)
    PASS  clock-skew-bad (198 s)
    PASS  clock-skew-aclk-bad (218 s)
    PASS  scan-flush (182 s)
    PASS  scan-flush-bad (185 s)
    PASS  divider-phase-netlist (433 s)
    PASS  divider-phase-netlist-bad (1147 s)
    PASS  handoff (127 s)
    PASS  power-groups (109 s)
    PASS  power-groups-bad (27 s)
    own checks: 22 passed, 0 failed

The bad netlist's divider phase run took 1,147 s, against 1,464 s alone in
r20's clone and 670 s in r19. The hand-off check gave the same flat slack as
r20 (func SS setup +45.6 ps, hold +15.7 ps; func FF hold +5.4 ps), and the
pin order matched the committed one. The mutant draw was r20's: all 30 of
30 caught, control 19 of 20 with mutant 91 surviving as before.

Not run: ``signoff run --release``, ``make hold-classes`` and ``make
worst-paths``. The bench that r21 ran is that of 078079b, without the
stopped-aclk trials of the reset race runs, which came after it and found
design review row D5. The RTL of release 1.4 has that fault.
