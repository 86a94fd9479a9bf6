Shannon-GBX
===========

Shannon-GBX is the HBM3 PHY-side data gearbox with SEC-DED ECC, per-UI parity
and write-parity replay, for two pseudo-channels, in ASAP7 at 1.0 GHz.

The documents are plain reStructuredText and read in this order:

* ``specification.rst``: the specification, with floorplan and clocking
* ``interface.rst``: what is seen at every port and register
* ``constraints.rst``: the constraints of both modes and their reasons
* ``integration.rst``: integration notes for the chip team
* ``crossing_skew.rst``: clock skew at the registers of every crossing, at SS and FF
* ``divider_phase.rst``: the divider phase after every reset, on the final netlist
* ``design_review.rst``: findings of the design review and what covers them
* ``replay_model.rst``: the Murphi models of the replay protocol
