r18: release candidate 1.3 (7cfa450), sign-off failed on output hold in shift
==============================================================================

r18 is one clean ``make signoff`` of 7cfa450 in a fresh clone, with an
empty ``build/`` and an empty HOME, on 8 threads, from 03:25 UTC. The flow
differs from release 1.2 (r17) in three ways: the place stage leaves
``optimize_mirroring`` out, a trim stage follows the fix stage (record
``r18_trim.rst``), and the hand-off Liberty has scan arcs. The flow ran to
the GDS in 9,523 s (2 h 39 min, side by side with r18b, record
``r18_repeatability.rst``) with every route at its first attempt, and
sign-off ended:

::

    FAIL  slack        44 of 45 items passed, 191 s
            fail output_hold/shift/FF: -0.001667 ns (at least 0), u_regs.axi_rdata[2]_reg/QN to axi_rdata[2]; 4 of 1426 endpoints miss, by 0.006357 ns in all
    SIGNOFF FAIL shannon_gbx (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Release 1.3 is therefore not declared, and
``runs/signoff.csv`` stays release 1.2's.

Why the flow did not see it
---------------------------

In shift every port budget counts from the register nearest the mean
scan_clk arrival (``at_mean_arrival``). Sign-off picks
``u_pc0.u_replay_buffer.poison_q[6]_reg`` at FF. The flow's sessions read
shift.sdc before the parasitics, with scan_en held at 1 by its case
analysis, so their mean is taken on unloaded wires over the ungated
registers only (OpenSTA passes no clock edge through a clock gate whose SE
is held), and they picked ``u_pc0.u_read_path.arrival_data[128]_reg``. On
r18's final database and SPEF at FF, in OpenSTA:

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - ``axi_rdata[2]`` output hold
     - worst hold, shift FF
   * - the flow's (shift.sdc before the SPEF, then scan_en freed)
     - ``arrival_data[128]_reg``
     - +5.61 ps
     - +5.44 ps
   * - shift.sdc without the scan_en line, read after the SPEF
     - ``poison_q[6]_reg`` (sign-off's)
     - -1.67 ps
     - -1.67 ps (sign-off: -1.667 ps)

The second session reproduces sign-off's figure exactly. The same cause
explains why the flow's own func SS hold figure read 8.3 ps under
sign-off's in r16 and r17 (the func port references were also picked
before the parasitics), and why the trim stage's shift session at FF
inserted 193 cells (145 on DFI inputs, 46 on PHY inputs) against the
flow's earlier reference.

The fix (6631b4c)
-----------------

Every shift session reads a copy of shift.sdc without its scan_en case
analysis (written by ``flow/flow.mk``; ``make shift-sdc-bad`` fails on
func.sdc, which has no such line), and sessions on extracted wires read
their constraints after the SPEF (``flow/mode_constraints.tcl``). Sessions
on estimated wires still read them first, since the estimate needs the
clocks. The hold patch of the trim stage now takes output ports too. The
result of a run with this flow is given below under "The fix on r18's fix
result"; a clean run of it has not been made.

Figures of r18
--------------

From sign-off unless named; paths that touch the macros rest on their
typical-only view.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (release 1.2)
     - r18
   * - setup func SS
     - +32.6 ps
     - +32.5 ps
   * - hold func FF, func SS, shift FF, shift SS
     - +2.8, +14.8, +2.8, +21.1 ps
     - +5.5, +17.4, -1.7, +21.3 ps
   * - cells after routing, hold cells
     - 51,132, 4,474
     - 51,185, 4,523
   * - cell area, utilization
     - 9,287.7 um2, 60.8%
     - 9,293.7 um2, 60.8%
   * - power on the bench workload
     - 54.91 mW
     - 54.92 mW
   * - macros, sequential, combinational, clock network
     - 34.73, 8.71, 6.14, 5.33 mW
     - 34.73, 8.71, 6.14, 5.34 mW
   * - static IR drop
     - 0.65% (4.54 mV)
     - 0.62% (4.36 mV)

Power rose by 0.01 mW, in the clock network (5.344 against 5.334 mW,
1,154 against 1,150 cells). By group on the bench workload, from ``make
power-groups`` (macros, registers, clock network, combinational and total
are sign-off's own figures; the split of combinational into hold cells and
other logic comes from our own session, which reproduces sign-off's total
to 0.0001 mW):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - r17
     - r18
   * - macros
     - 34.731
     - 34.731
   * - clock network
     - 5.334
     - 5.344
   * - registers
     - 8.708
     - 8.709
   * - hold cells
     - 0.318
     - 0.317
   * - other logic
     - 5.822
     - 5.818
   * - total
     - 54.912
     - 54.920

Hold cells by class
-------------------

From ``make hold-classes`` on r18's stage databases, with the scripts of
7cfa450 (the flow's old shift view; the classes under ten cells are left
out)::

    class                                 4_2    4_3    4_4  5_1_3  5_1_4  5_3_1  5_3_2  5_4_2   T1fs   T1ff   T1sf     T2  total
    input port, DFI                         0    868    886      0     65      0     21      0      0      0    145      0   1985
    scan hop clk_phy, same column           0     33      0     65      0    419      3     82      0     66      0      0    668
    data clk_d2->clk_d4                     0    488      0      1      0      1      0      0      0      0      0      0    490
    data clk_phy->clk_d2                    0    332     71     20     26      8      0      1      0      0      0      1    459
    input port, PHY                       319      1      4      0      1      0      0      0      0      0     46      0    371
    scan hop clk_d4, same column            0    103      0     49      0     18      0      2      0      1      0      0    173
    macro input                             0     44      0      1      0     73      2     18      0     11      1      0    150
    data aclk->clk_phy                      0      0     61      0      3      0      0      0      0      0      0      0     64
    data aclk->clk_d2                       0      0     59      0      4      0      0      0      0      0      0      0     63
    output port                             0      0     40      0      1      0      0      0      0      0      1      0     42
    input port, scan_in to SI              10      0      0      0      0      3      0      0      1      0      0      0     14
    total                                 334   1887   1122    141    100    534     26    103      1     81    193      1   4523

The layout picture of r18 is ``runs/r18_final.png``. T1fs, T1ff and T1sf are the trim stage's first pass (func SS, func FF,
shift FF) and T2 its patch pass. The removal of the trim stage took out 86
cells (``5_5_0_spare``). 1,733 of the 1,985 DFI input cells are needed in
shift only and none in func at FF.

Worst paths
-----------

From ``make worst-paths`` at 6631b4c (sign-off's shift reference) on r18's
final database and SPEF::

    hold shift FF
      slack    skew launch   capture  startpoint -> endpoint
       -1.7       - scan_clk scan_clk u_regs.axi_rdata[2]_reg/QN -> axi_rdata[2]
       -1.7       - scan_clk scan_clk u_regs.axi_rdata[13]_reg/QN -> axi_rdata[13]
       -1.7       - scan_clk scan_clk u_regs.axi_rdata[10]_reg/QN -> axi_rdata[10]
       -1.4       - scan_clk scan_clk u_regs.axi_rdata[9]_reg/QN -> axi_rdata[9]
        0.1       - scan_clk scan_clk u_regs.axi_rdata[7]_reg/QN -> axi_rdata[7]

The fix on r18's fix result
---------------------------

The trim stage of 6631b4c ran on r18's fix result (``5_4_fix.odb`` and its
SPEF, outside ``make``, 8 threads), followed by ``flow/final.tcl``; this is
a resumed stage, not a clean run. With the new view the spare removal took
out 104 cells, the first pass (156 nets in func at FF, 2 in shift at FF)
left 2.3 ps at FF, and the patch pass put one hold cell at each of the two
endpoints still under 5 ps. ``signoff run signoff/shannon_gbx.toml --only
slack -D flow=...`` on the result:

::

    PASS  slack        45 of 45 items passed, 105 s
    figures: period_ns=1 setup_slack_ns=0.03246 hold_slack_ns=0.005122

.. list-table::
   :header-rows: 1

   * - sign-off slack
     - r18
     - trim stage of 6631b4c on r18's fix result
   * - setup func SS
     - +32.5 ps
     - +32.5 ps
   * - hold func FF, func SS
     - +5.5, +17.4 ps
     - +5.1, +6.4 ps
   * - hold shift FF, shift SS
     - -1.7, +21.3 ps
     - +5.5, +21.3 ps
   * - hold cells
     - 4,523
     - 4,310

Only the slack check was run on it. The earlier stages of 6631b4c also
time shift with the new copy, so a clean run will differ from this test
before the trim stage. A clean clone of 961dca1 built to the global route
(8 threads) gave the same databases as r18 through the place stage; the
cts stage's sessions then inserted 335, 1,900 and 1,117 hold cells (r18:
335, 1,900, 1,180) and the global route's 149 and 85 (r18: 149, 100), with
setup at SS +1.3 ps and hold at FF -0.9 ps in the flow's global route
report (r18: +1.9 and -0.6 ps).

Not done
--------

* Release 1.3: no clean run of the corrected flow (it needs about 4 hours
  to the end of ``make signoff``).
* The hold cell target (at most 3,500) is missed by r18 (4,523); see
  ``signoff/pending`` and record ``r18_tree_offsets.rst``.
* Power rose by 0.01 mW against r17.
