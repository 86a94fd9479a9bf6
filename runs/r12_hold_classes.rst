r12: hold cells of r11 by session and class, and the worst paths
=================================================================

r11's final netlist holds 5,453 HB4xp67 hold cells, 10.5% of its 52,040
cells. This record says which repair session inserted them, which paths
they fix and how much of that comes from the clock tree. Nothing in the
flow was changed for it. Every figure below was measured on r11's stage
databases and on its final database with the final SPEF read back.

How the cells were classed
--------------------------

``make hold-classes`` (``scripts/hold_classes.sh``) lists the instances of
every stage database in a light session each, without libraries. A hold
cell's session is that of the first database that contains it. Then two
sessions, one for each mode, load only the FF libraries, the final database
and ``6_final.spef``, and find the worst hold path through the input of
each of the 5,453 cells (``find_timing_paths -through ... -path_delay
min``). In shift, scan_en is left free and its own paths are untimed, as in
the flow's shift repair. The path's start, end, clocks and slack are
recorded, with the number of hold cells on it and the skew of its two
registers. Skew is the capture clock arrival minus the launch clock
arrival at the two clock pins, each taken midway between the early and the
late analysis as in the skew table. For an input port the launch arrival is
that of the data at the port, since every input has a minimum input delay
of 0.

Each register is traced from its clock pin back to its root mux, so its
tree (clk_phy, clk_d2, clk_d4, aclk), tap cell (clock gate or branch
buffer), tap column and leaf buffer are known in both modes. A class names
the endpoint pin (``scan hop`` for SI, ``data`` for D) and the two trees.
Pairs on one tree are split into same leaf, same tap cell, same column and
other column. A cell is called spare in a mode when its path keeps 5 ps of
hold slack at FF without the cell's own delay, or when no hold path runs
through it in that mode. HB4xp67 measured 33 to 87 ps at FF on these paths
(41 ps on average).

The sessions
------------

No hold cell was removed or resized after its session. Sessions that
inserted none (4_5 and 5_3_3, shift at SS; 5_1_2, func at SS) are left out.

.. list-table::
   :header-rows: 1

   * - stage
     - mode, corner
     - cells
   * - 4_2_func_slow (after the tree, with setup)
     - func, SS
     - 1,011
   * - 4_3_func_fast
     - func, FF
     - 2,548
   * - 4_4_shift_fast
     - shift, FF
     - 1,262
   * - 5_1_3_func_fast, 5_1_4_shift_fast (global route)
     - func, shift, FF
     - 143, 77
   * - 5_3_1_func_fast, 5_3_2_shift_fast (ECO)
     - func, shift, FF
     - 236, 135
   * - 5_4_2_hold (fix)
     - func, FF
     - 41

4,821 cells (88%) were inserted right after the tree, on estimated wires.

Cells by class
--------------

The blocks in this section were written by ``scripts/hold_classes.py``
(``make hold-classes``) from r11's databases, with the scripts of commit
b02088d. Each cell is timed in the mode of its own session. Columns:
cells, mean skew, lowest and highest skew, hold cells per path, worst slack
and spare cells, all at FF.

::

    Cells by class and session
    class                                 4_2    4_3    4_4  5_1_3  5_1_4  5_3_1  5_3_2  5_4_2  total
    input port, DFI                         0    888    787      0     29      0    116      0   1820
    data clk_phy->clk_d2                  116    461      0     20      0      7      0      0    604
    scan hop clk_phy->clk_d2              417     66      0      4      0      0      0      0    487
    scan hop clk_d2->clk_d4                72    302      0      2      0      0      0      0    376
    input port, PHY                       318     18      0     13      6      1      5      0    361
    scan hop clk_d4->clk_d2                 0    348      0      6      0      0      0      1    355
    scan hop clk_phy, same column           0     49      0     63      0    128      3     22    265
    scan hop clk_d2->clk_phy                0      1    185      0     28      0      2      0    216
    data clk_d2->clk_d4                     0    213      0      0      0      0      0      0    213
    scan hop clk_d4, same column            0    107      1     25      0     39      0      8    180
    macro input                             0     39      0      4      0     51      3      8    105
    scan hop clk_phy->clk_d4               77     18      0      3      0      5      0      0    103
    data aclk->clk_phy                      0      0     55      0     10      0      0      0     65
    scan hop aclk->clk_d2                   0      0     63      0      0      0      0      0     63
    scan hop clk_d4->clk_phy                0      1     51      0      1      0      0      0     53
    output port                             0      0     49      0      2      0      0      0     51
    data aclk->clk_d2                       0      0     46      0      1      0      0      0     47
    scan hop clk_phy, other column          2     18      0      1      0      3      4      0     28
    scan hop aclk->clk_phy                  0      0     24      0      0      0      0      0     24
    data clk_phy, other column              2      7      0      0      0      0      1      0     10
    scan hop aclk->clk_d4                   6      4      0      0      0      0      0      0     10
    input port, scan_in to SI               0      3      0      0      0      2      1      2      8
    scan hop clk_d4, other column           0      5      0      0      0      0      0      0      5
    data clk_phy, same column               0      0      0      2      0      0      0      0      2
    data clk_phy->clk_d4                    1      0      0      0      0      0      0      0      1
    input port, reset                       0      0      1      0      0      0      0      0      1
    total                                1011   2548   1262    143     77    236    135     41   5453
    sessions: 4_2 func SS, 4_3 func FF, 4_4 shift FF, 5_1_3 func FF, 5_1_4 shift FF, 5_3_1 func FF, 5_3_2 shift FF, 5_4_2 func FF

    Cells of the func sessions (3979), timed in func at FF
    class                               cells    skew     low    high  /path   slack  spare
    input port, DFI                       888    10.4    -2.8    21.9    1.9    45.4    865
    data clk_phy->clk_d2                  604    20.8     8.5    33.6    1.0     7.2      9
    scan hop clk_phy->clk_d2              487    21.1    -1.6    34.3    1.0     5.5      6
    scan hop clk_d2->clk_d4               376    12.4    -4.6    23.8    1.0    12.1      0
    scan hop clk_d4->clk_d2               355   -10.8   -18.3     6.4    1.0    32.3    163
    input port, PHY                       350    18.2    11.6    25.7    1.2     7.6     69
    scan hop clk_phy, same column         262     7.4    -3.0    20.1    1.0    35.6     44
    data clk_d2->clk_d4                   213    13.8     0.9    21.6    1.0    14.6      0
    scan hop clk_d4, same column          179     5.5     1.6    14.6    1.0    38.6     46
    scan hop clk_phy->clk_d4              103    36.4    13.7   171.9    1.3     5.6     18
    macro input                           102    -0.3    -4.8     2.7    1.0    35.8      0
    scan hop clk_phy, other column         24    24.4    -4.1   136.5    1.2    22.8      4
    scan hop aclk->clk_d4                  10   111.6   106.4   116.2    3.4    20.4      4
    data clk_phy, other column              9    69.1    11.6   136.1    1.9    30.3      4
    input port, scan_in to SI               7    16.8    13.6    21.8    1.0    37.6      4
    scan hop clk_d4, other column           5     5.5     1.8     9.1    1.0    42.3      1
    data clk_phy, same column               2    19.1    18.2    20.1    1.0    38.5      0
    data clk_phy->clk_d4                    1    24.4    24.4    24.4    1.0     9.9      0
    scan hop clk_d2->clk_phy                1     2.4     2.4     2.4    1.0    48.6      0
    scan hop clk_d4->clk_phy                1   -11.4   -11.4   -11.4    1.0    51.1      1

    Cells of the shift sessions (1474), timed in shift at FF
    class                               cells    skew     low    high  /path   slack  spare
    input port, DFI                       932    35.3    18.2    47.8    1.9     5.4    209
    scan hop clk_d2->clk_phy              215     0.6   -11.0    25.0    1.0    27.0     27
    data aclk->clk_phy                     65    99.5    97.4   101.1    2.6    22.3     35
    scan hop aclk->clk_d2                  63   103.8   102.0   105.8    3.0    20.0      0
    scan hop clk_d4->clk_phy               52    -4.9   -18.5     9.3    1.0    26.8     10
    output port                            51       -       -       -    1.9    21.2     46
    data aclk->clk_d2                      47   104.1   102.0   105.3    1.9    19.2      8
    scan hop aclk->clk_phy                 24    99.1    98.1   101.0    3.1    27.9      3
    input port, PHY                        11    24.0    23.0    24.6    2.0    42.6     11
    scan hop clk_phy, other column          4    39.5     6.8   136.6    1.5    50.5      2
    macro input                             3     1.0     0.4     1.9    1.0    42.3      0
    scan hop clk_phy, same column           3     8.1     4.3    13.5    1.0    47.9      1
    data clk_phy, other column              1   136.4   136.4   136.4    3.0   116.3      1
    input port, reset                       1    23.5    23.5    23.5    1.0    21.6      0
    input port, scan_in to SI               1    23.3    23.3    23.3    1.0    54.8      1
    scan hop clk_d4, same column            1     4.1     4.1     4.1    1.0    50.4      1

    Cells by the modes that need them at FF (not spare), by the class of their own session's mode
    class                               func only shift only       both    neither
    input port, DFI                             0       1493         23        304
    data clk_phy->clk_d2                      400          0        195          9
    scan hop clk_phy->clk_d2                   22          0        459          6
    scan hop clk_d2->clk_d4                     3          0        373          0
    input port, PHY                             0          1        281         79
    scan hop clk_d4->clk_d2                   117          0         75        163
    scan hop clk_phy, same column               0          0        220         45
    scan hop clk_d2->clk_phy                    0        186          3         27
    data clk_d2->clk_d4                        34          0        179          0
    scan hop clk_d4, same column                0          0        133         47
    macro input                                 0          0        105          0
    scan hop clk_phy->clk_d4                   15          0         70         18
    data aclk->clk_phy                          0         30          0         35
    scan hop aclk->clk_d2                       0         63          0          0
    scan hop clk_d4->clk_phy                    0         43          0         10
    output port                                 0          5          0         46
    data aclk->clk_d2                           0         39          0          8
    scan hop clk_phy, other column              0          0         22          6
    scan hop aclk->clk_phy                      0         21          0          3
    data clk_phy, other column                  0          0          5          5
    scan hop aclk->clk_d4                       0          0          6          4
    input port, scan_in to SI                   0          1          3          4
    scan hop clk_d4, other column               0          0          4          1
    data clk_phy, same column                   0          0          2          0
    data clk_phy->clk_d4                        0          0          1          0
    input port, reset                           0          1          0          0
    total                                     591       1883       2159        820
    SS is not timed here: a cell spare at FF can still be needed at SS.

Which classes come from the tree
--------------------------------

**Scan hops between domain trees**, 1,687 cells (31%). The chains are cut
from the strip by location (``flow/stitch.tcl``), so a chain passes from one
domain's flops to another's wherever they lie side by side. In shift both
ends run on scan_clk, but through separate trees below the clock muxes.
The hold check then takes the early launch and the late capture with 5%
derate on most of the insertion delay, since the two clock paths share
only the scan_clk path ahead of the muxes. At an insertion of 180 to 200 ps
at FF that is about 19 ps of pessimism at zero skew, which one hold cell
covers. This figure is derived from the derates and the skew table, not read
from each path. The SI pins are timed in func as well, where scan_en is
held at 0, and there the trunk offset adds to it (next item). 459 of the
487 cells on clk_phy to clk_d2 hops are needed in both modes.

**Scan hops within a tree across tap cells**, 478 cells: 445 between tap
cells of one column and 33 between columns. No hold cell has a scan hop
within one leaf or one tap cell as its worst path, so the hold cost of a
chain comes from the hops that leave a tap cell.

**Offset between the trunks in func**, 817 cells on data paths: 604 from
clk_phy to clk_d2 (skew +8.5 to +33.6 ps, +20.8 on average) and 213 from
clk_d2 to clk_d4 (+0.9 to +21.6 ps). The divided trees reach their registers
later than clk_phy, by 21 ps (clk_d2) and 37 ps (clk_d4) in the mean at FF
and 33 and 53 ps at SS (r11's skew table). 808 of the 817 cells are
needed in func at FF. The same offset gives the clk_d4 to clk_phy crossing
its skew of -59.7 to -3.6 ps at FF over 54,670 register pairs, which keeps
that crossing free of hold cells.

**Inputs captured by a late tree in shift**, 1,820 cells on DFI inputs, the
largest class. Every path ends on a D pin of a clk_d4 register. In shift the
inputs count from the mean scan_clk arrival, and the clk_d4 tree is the
latest tree in shift (mean 196.4 ps at FF against 182.6 ps for clk_phy), so
the measured skew is +18.2 to +47.8 ps. 1,493 of the cells are needed only
in shift. In func the same paths keep 45.4 ps at worst, and 865 of the 888
cells that 4_3 inserted in func on estimated wires are spare there now.
These D-pin paths are timed in shift only because scan_en is left free in
the shift view, so that the clock gates pass the clock, and in shift the
flops take SI.

**aclk registers in shift**, 209 cells with 1.9 to 3.4 cells a path: data
from aclk to clk_phy (65) and clk_d2 (47), scan hops from aclk to clk_d2
(63), clk_phy (24) and clk_d4 (10). The aclk tree is the tool's own tree
beside its pin, and on scan_clk it launches 97 to 110 ps before the strip's
trees. In func aclk is timed as asynchronous to clk_phy and clk_d2, but the
SDC gives no exception between aclk and clk_d4, so the 10 scan hops into
clk_d4 are timed in func too (skew +106 to +116 ps).

**Not from the tree**: 361 cells on PHY inputs (skew +11.6 to +25.7 ps from
the mean clk_phy arrival, 281 needed in both modes), 105 on replay buffer
macro inputs (skew -4.8 to +2.7 ps, the macro's hold time, every one
needed), 51 on output ports in shift and 8 from scan_in. 162 cells have no
hold path in func; they are on shift paths only.

820 cells are spare in both modes at FF. Two more sessions of the path step
of ``scripts/hold_classes.tcl`` timed every hold cell at SS in both modes,
on the same database and SPEF, outside the make target. Every hold cell's
worst path keeps at least 51.0 ps (func) and 32.8 ps (shift) at SS, and the
same 820 cells are spare there as well. Each was judged alone, and 511 of
them share a path with another hold cell, so only the 309 that are alone on
their paths can go without a second look.

Proposed fixes
--------------

We changed none of these. The counts are the r11 cells in the classes each
fix addresses. The classes overlap between fixes, so the counts do not add
up.

.. list-table::
   :header-rows: 1

   * - fix
     - cells addressed
   * - Order each chain by domain, then by tap column and clock gate, in
       ``flow/stitch.tcl``. The domain is the root that a flop's clock pin
       reaches and the column the nearest tap along the strip, both known
       at stitching. Each chain keeps its slice and then leaves a domain
       at most three times.
     - 1,687 between trees, less those of the 48 or fewer hops that stay
       (1.0 to 3.4 cells each); up to 478 within a tree
   * - Keep the functional D inputs out of the shift hold view: in shift
       they reach only D pins, which scan_en deselects. This needs a
       written exception in the shift constraints, or a shift-mode minimum
       input delay on the DFI inputs. The specification names no scan
       capture mode, in which these paths would be real.
     - 1,493 DFI cells needed only in shift, and 69 of the aclk data cells
   * - Delay scan_clk into the aclk mux by about 100 ps at FF, with
       buffers like the ones that stand in for the dividers in shift
       (``flow/cts.tcl``). aclk's functional clock path does not change.
     - 209
   * - A removal pass after the fix stage for cells that are spare at SS
       and FF in both modes, one cell at a time with the paths timed again.
     - 820, of which 309 are alone on their paths

We do not propose closing the trunk offset. It costs 817 cells on clk_phy
to clk_d2 and clk_d2 to clk_d4 data, but moving the divided trees earlier by
its size would bring the 54,670 pairs of the clk_d4 to clk_phy crossing to
positive skew, and their hold was not counted.

The worst paths
---------------

``make worst-paths`` (``scripts/worst_paths.sh``) on r11's final database and
its SPEF, one session for each mode and corner. Skew is measured as above,
at the registers' clock pins. The blocks below were written by
``scripts/worst_paths.py`` with the scripts of commit b02088d.

::

    setup func SS
      slack    skew launch   capture  startpoint -> endpoint
       20.5     8.0 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc0.buffer_poison_reg/D
       34.4   -34.2 clk_d4   clk_phy  u_reset_ctrl.dfi_reset_q_reg/QN -> u_pc1.u_read_path.u_timer.dropped_q[6]_reg/D
       44.2   -30.8 clk_d4   clk_phy  u_reset_ctrl.dfi_reset_q_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[89]_reg/D
       44.2    14.5 clk_phy  clk_phy  u_reset_ctrl.phy_phase[0]_reg/QN -> u_pc1.buffer_poison_reg/D
       45.5    -6.4 clk_phy  clk_phy  u_pc0.u_read_path.u_timer.owed_q[1]_reg/QN -> u_pc0.u_read_path.u_timer.unmatched_q[6]_reg/D
       46.6   -34.6 clk_d4   clk_phy  u_reset_ctrl.dfi_reset_q_reg/QN -> u_pc1.u_read_path.u_timer.unmatched_q[6]_reg/D
       51.5   -30.6 clk_d4   clk_phy  u_reset_ctrl.dfi_reset_q_reg/QN -> u_pc0.u_read_path.u_fifo.release_q[156]_reg/D
       51.5     4.0 clk_phy  clk_phy  u_reset_ctrl.phy_phase[1]_reg/QN -> u_pc0.u_replay_ctrl.u_queue.index_q[0][27]_reg/D
       52.4     4.1 clk_phy  clk_phy  u_reset_ctrl.phy_phase[1]_reg/QN -> u_pc0.u_replay_ctrl.u_queue.index_q[0][31]_reg/D
       52.8     4.4 clk_phy  clk_phy  u_reset_ctrl.phy_phase[1]_reg/QN -> u_pc0.u_replay_ctrl.u_queue.index_q[0][23]_reg/D

    hold func SS
      slack    skew launch   capture  startpoint -> endpoint
       22.8       - clk_phy  clk_phy  scan_in[4] -> u_pc0.u_read_path.arrival_data[211]_reg/SI
       23.9       - clk_phy  clk_phy  scan_in[3] -> u_pc0.u_read_path.arrival_data[240]_reg/SI
       27.3       - clk_phy  clk_phy  scan_in[10] -> u_pc1.u_read_path.arrival_data[229]_reg/SI
       30.8       - aclk     aclk     axi_wdata[13] -> u_regs.access_wdata[13]_reg/D
       30.9    19.1 clk_phy  clk_d2   u_pc0.u_read_path.u_fifo.release_q[293]_reg/QN -> u_pc0.u_read_path.read_entry[293]_reg/D
       30.9       - aclk     aclk     axi_awaddr[9] -> u_regs.u_axi_slave.write_address_q[7]_reg/D
       31.0       - aclk     aclk     axi_araddr[7] -> u_regs.u_axi_slave.read_address_q[5]_reg/D
       31.0       - aclk     aclk     axi_wstrb[1] -> u_regs.access_wstrb[1]_reg/D
       31.1       - aclk     aclk     axi_wdata[9] -> u_regs.access_wdata[9]_reg/D
       31.1       - aclk     aclk     axi_awaddr[11] -> u_regs.u_axi_slave.write_address_q[9]_reg/D

    hold shift SS
      slack    skew launch   capture  startpoint -> endpoint
        4.6       - scan_clk scan_clk scan_in[4] -> u_pc0.u_read_path.arrival_data[211]_reg/SI
        5.7       - scan_clk scan_clk scan_in[3] -> u_pc0.u_read_path.arrival_data[240]_reg/SI
        9.1       - scan_clk scan_clk scan_in[10] -> u_pc1.u_read_path.arrival_data[229]_reg/SI
       21.9       - scan_clk scan_clk scan_in[12] -> u_pc1.u_read_path.arrival_data[204]_reg/SI
       26.1     2.0 scan_clk scan_clk u_pc0.u_read_path.read_entry[41]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[1992]_reg/SI
       28.4    -9.7 scan_clk scan_clk u_pc0.slot_data[304]_reg/QN -> u_pc0.burst_index[4]_reg/SI
       28.6    -8.3 scan_clk scan_clk u_pc1.slot_replay[1]_reg/QN -> u_pc1.u_replay_ctrl.u_queue.withdrawn_q[0]_reg/SI
       29.3    -5.2 scan_clk scan_clk u_pc0.u_read_path.u_gearbox.first_data_q[12]_reg/QN -> u_pc0.u_replay_ctrl.u_queue.index_q[1][7]_reg/SI
       30.6    -4.9 scan_clk scan_clk u_pc1.u_read_path.read_entry[54]_reg/QN -> u_pc1.enc_data[150]_reg/SI
       31.6   -12.0 scan_clk scan_clk u_pc0.dfi_rddata[368]_reg/QN -> u_pc0.burst_index[5]_reg/SI

    hold func FF
      slack    skew launch   capture  startpoint -> endpoint
        5.0     3.3 clk_d4   clk_d4   u_pc0.slot_data[158]_reg/QN -> u_pc0.slot_data[382]_reg/SI
        5.0     1.6 clk_phy  clk_phy  u_pc1.burst_data[179]_reg/QN -> u_pc1.u_replay_buffer.u_lane2.u_ram/wd_in[43]
        5.0     5.0 clk_d4   clk_d4   u_pc0.dfi_rddata[132]_reg/QN -> u_pc0.slot_data[452]_reg/SI
        5.0     4.7 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[55]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[2967]_reg/SI
        5.0     4.8 clk_d4   clk_d4   u_pc0.dfi_rddata[229]_reg/QN -> u_pc0.slot_data[485]_reg/SI
        5.0     8.9 clk_phy  clk_phy  u_pc1.u_read_path.u_fifo.entry_q[2470]_reg/QN -> u_pc1.u_read_path.u_fifo.entry_q[3174]_reg/SI
        5.0     6.1 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[1141]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[501]_reg/SI
        5.1     4.5 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[286]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[926]_reg/SI
        5.1    -0.7 clk_phy  clk_phy  u_pc0.burst_data[34]_reg/QN -> u_pc0.u_replay_buffer.u_lane0.u_ram/wd_in[10]
        5.1     6.2 clk_phy  clk_phy  u_pc0.u_read_path.u_fifo.entry_q[2015]_reg/QN -> u_pc0.u_read_path.u_fifo.entry_q[2975]_reg/SI

    hold shift FF
      slack    skew launch   capture  startpoint -> endpoint
        4.2       - scan_clk scan_clk dfi0_wrdata[185] -> u_pc0.slot_data[185]_reg/D
        4.3       - scan_clk scan_clk dfi0_wrdata[57] -> u_pc0.slot_data[57]_reg/D
        4.5       - scan_clk scan_clk dfi1_wrdata[45] -> u_pc1.slot_data[45]_reg/D
        4.6       - scan_clk scan_clk dfi0_wrdata[219] -> u_pc0.slot_data[219]_reg/D
        4.7       - scan_clk scan_clk dfi0_wrdata[191] -> u_pc0.slot_data[191]_reg/D
        4.7    -9.0 scan_clk scan_clk u_pc0.u_read_path.u_gearbox.first_data_q[12]_reg/QN -> u_pc0.u_replay_ctrl.u_queue.index_q[1][7]_reg/SI
        4.9       - scan_clk scan_clk dfi1_wrdata[196] -> u_pc1.slot_data[196]_reg/D
        5.0     3.3 scan_clk scan_clk u_pc0.slot_data[158]_reg/QN -> u_pc0.slot_data[382]_reg/SI
        5.0     1.6 scan_clk scan_clk u_pc1.burst_data[179]_reg/QN -> u_pc1.u_replay_buffer.u_lane2.u_ram/wd_in[43]
        5.0     5.0 scan_clk scan_clk u_pc0.dfi_rddata[132]_reg/QN -> u_pc0.slot_data[452]_reg/SI

The worst setup path starts at the reset controller's phase flop
``u_reset_ctrl.phy_phase[0]_reg`` and ends at ``u_pc0.buffer_poison_reg``
(+20.5 ps at SS, the signoff figure). Its data path takes 898 ps of the
1,000 ps period. The launch flop is an SDFHx1, whose clock to QN is
141.7 ps with a slew of 141.9 ps at the output. The phase then fans out
through place5625 (20 loads) and place5483, a BUFx10 with 80 loads, whose
wire to the far load takes 92.8 ps and arrives with a 280 ps slew. From
there eight gates lead to the poison flop. The two flops hang on taps 3 and
2, and their clock arrivals differ by +8.0 ps. The derates on the clock
paths below ``clk_phy_trunk_01``, which the two do not share, still put the
capture edge 16.3 ps ahead of the launch edge after the 21.0 ps pessimism
credit. The same phase flop reaches the other pseudo-channel's poison bit
with +44.2 ps. The flow's
``DONT_USE_PATTERNS`` bar every SDF cell from repair, so the launch flop
keeps its x1 drive. Upsizing it, or splitting the 80-load net by
pseudo-channel, are the flow-side options, since the RTL is frozen.

Four of the ten worst setup endpoints start at
``u_reset_ctrl.dfi_reset_q_reg`` on clk_d4 and end on clk_phy registers of
the read path (+34.4 to +51.5 ps). Their skew, -30.6 to -34.6 ps, is the
trunk offset above, which costs setup in that direction.

Hold stands at +22.8 ps (func, SS), +4.6 ps (shift, SS), +5.0 ps (func, FF)
and +4.2 ps (shift, FF), the figures of r11's final report. The worst shift
hold at FF is a DFI input into a D pin, the class above. With scan_en timed
as a data input in shift (its false path left out), hold from scan_en to the
flops' SE pins reads -23.0 ps at FF (-17.1 ps at SS). scan_en is static in
shift, so we left these paths untimed, as the flow does.

Checks and what was not run
---------------------------

Both scripts stop on a missing database or SPEF, on a SPEF that leaves a
loaded driver without parasitics and on any line of their results that
does not parse. Each failed on its bad input:

* ``make hold-classes-bad``: the results with the first path record cut
  short stopped with ``paths_func_fast.txt line 1 unparsed``.
* ``make worst-paths-bad``: the routed design's SPEF (``5_2_route.spef``)
  against the final database stopped with ``1312 loaded drivers
  unannotated``, the first ``hold11208/Y``.

The class tables time each hold cell at FF only, and only its own worst
path. The make target does not run the two SS sessions above. A cell on
several paths is counted once, in the class of the worst. The spare counts
assume one cell is removed at a time.
