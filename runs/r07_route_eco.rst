r07: first routing, hold ECO and GDS
====================================

The clock tree database of r06 was routed globally (0 overflow, 17.4% of the
M2 to M7 resources), repaired there one corner a session, and routed in
detail in 32 minutes on 8 threads with 0 markers and no antenna violation
(the kit has no antenna rules). Extracted, the routed design had setup to
spare at SS and missed hold at FF::

    TIMING route func slow setup wns 0.0 tns 0.0 failing 0 worst_slack 101.7
    TIMING route func fast hold wns -29.6 tns -1714.5 failing 909 worst_slack -29.6
      clk_phy->clk_phy/wd_in[*] ...   (the macros' write data, 4 to 8 each)
      clk_d4->dfi_clk/port 470

Global routing had shown +1.2 ps at FF. The extracted local trees are
faster than their estimates, so the macros, which hang below a buffer of
their own, and dfi_clk, which leaves through a fixed chain of six buffers,
arrive late against their data.

ECO
---

The ECO stage (``flow/eco.tcl``) repairs hold on extracted wires, one mode
and corner a session, with a 5 ps margin: 1,665 endpoints at FF in func
(+0.8% area, 2,500 nets touched), 152 in shift (147 buffers), none left at
SS. The touched nets were first routed in detail next to the kept wires.
That gave 597,294 markers at 30% of the first pass, and a second attempt
that routed only the unwired nets gave 1,580,693 markers and a segmentation
fault. Each session extracts its parasitics, and extraction drops the
router's patches from the wires in memory, which the session then wrote
back. The stage therefore removes every signal wire and routes again from
the guides (``flow/eco_route.tcl``): 34 minutes on 8 threads, 0 markers.
This run was made with the same commands from a scratch script, and
``make eco`` runs them as one stage.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - failing hold endpoints
     - markers
   * - detailed route
     - +101.7
     - -29.6
     - 909
     - 0
   * - ECO, our report
     - +101.7
     - -10.9
     - 88 (68 dfi_clk ports, 17 clk_phy to clk_d2)
     - 0
   * - ECO, signoff
     - met
     - -0.5
     - 2
     - 0

Fill and GDS (``make final``) then stopped on DPL-0050, no filler for
SLVTN: repair had used SLVT cells, and the filler list named only RVT
fillers. Fillers of all three flavours fixed it. The final database has
52,997 cells (9,474 um2), 3,779 taps and 8 macros, 61.6% of the core.

Sign-off
--------

``signoff run --record`` on this database (``-D flow=build/r07``) passed
routing, DRC, LVS, grid, IR drop, power, placement, macros, equivalence,
gate simulation, bench, coverage and mutants. It failed on:

* slew: 18 pins over 0.32 ns at SS, the worst
  ``_51593__tap0/SE`` at 0.3616 ns. These are the SE pins of the clock gates
  that the tree stage copies for each tap, on scan_en nets of 74 to 78 loads
  behind one buffer. scan_en is under case analysis in func, so no repair
  step had touched those nets.
* hold at FF: 2 endpoints, worst -0.5 ps
  (``u_pc0.phy_wr_ecc[1]_reg`` to an SI pin).
* crossings: 3,435 crossings with no entry, in ten groups, all in the
  register block's handshakes, the reset and one scan output.
* structure: 12 constant outputs and 32 unread inputs not listed.

Our own report and signoff differ by about 10 ps of hold on the dfi_clk
ports and the clk_phy to clk_d2 crossings. Signoff is the judge, and a
second pass at a 15 ps margin found 8,939 endpoints and was stopped.

Fix
---

A fix stage (``flow/eco_fix.tcl``, run r08) works on the ECO's database,
which keeps its wires: a session of its own writes the SPEF, and the fix
session reads it, repairs slew with scan_en free and a 20% margin and hold
at FF, and routes the touched nets incrementally. The crossing and
structure entries went into ``signoff/shannon_gbx.toml``.
