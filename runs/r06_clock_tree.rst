r06: first clock trees
======================

The clock tree stage (``make cts``, ``flow/cts.tcl`` and ``flow/cts_repair.tcl``)
builds our own trunk for clk_phy, clk_d2 and clk_d4: a balanced
one-dimensional H-tree from the middle of the strip to eight taps, with the
divided trunks built faster than the clk_phy trunk, and the tree builder
making only the local trees below the taps. The macros' clock pins hang on the
clk_phy local tree. The repair then runs setup at SS, hold at FF and SS in
both modes, and a last setup pass that keeps hold.

Several trees were tried before this one. The first repairs after them
inserted up to 20,000 hold buffers and left setup at -176 ps, and we stopped
them. The tree below and its repair took about four minutes.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - hold buffers
     - instances
   * - setup and hold at SS, func
     - +3.5
     - +5.0
     - 1,011
     - 51,354
   * - hold at FF, func
     - +362.5 (FF)
     - +4.7
     - 2,548
     - 53,902
   * - hold at FF, shift
     - +1671.2 (FF)
     - +4.9
     - 1,262
     - 55,164
   * - last setup pass at SS, func
     - +3.5
     - +27.9 (SS)
     - 
     - 55,164

Our own skew script (``make clock-skew`` on the tree database, placement
parasitics, one corner a session) passed every limit. The whole table is
``r06_clock_skew.txt``. Its main lines::

    mode   corner domain   registers insertion  limit     mean     skew  limit tap_spread
    func   slow  clk_phy      10429     326.9    350    287.3     29.9     80        3.0
    func   slow  clk_d2        1864     357.3    420    317.3     33.4     80        5.1
    func   slow  clk_d4        2112     370.2    420    335.0     35.3     80        7.3
    func   slow  clk_d4->clk_phy      54536    -68.4     -8.0     80
    shift  slow  clk_phy->clk_d2       1914    -50.1      5.6     80

The crossing offsets have the planned sign: in func the divided clocks arrive
after clk_phy (clk_phy to clk_d4 +19 to +64 ps at SS), and in shift, with the
dividers bypassed, before it. These figures rest on placement parasitics and
on the macros' typical-only view, so they are estimates until the routed
design is extracted.

The scan flush simulation (``make scan-flush``, Icarus on a netlist written
from the tree database) shifted a pattern through all 16 chains in shift mode
and found every bit at its scan_out::

    SCAN_FLUSH PASS 16 chains of 916 to 917 flops, 14657 in all

Not run yet: global and detailed routing, GDS, hand-off views, the scan flush
on the final netlist, and the whole sign-off run.
