r12: hold cells of r11 by session and class
===========================================

r11's final netlist holds 5,453 HB4xp67 hold cells (10.5% of 52,040 cells).
We listed the instances of every stage database of r11 and took each hold
cell's inserting session from the first database that contains it. Each
cell was then classed by the worst hold path through its input on the final
database, with the final SPEF read back, at FF, one corner per session, in
the mode of the session that inserted it (``make hold-classes``, scripts
``scripts/hold_classes.*``).

First table, by class and session. The block below was written by
``scripts/hold_classes.py`` from the r11 databases, with the scripts of
the commit that adds this record::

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

A class names the endpoint pin (``scan hop`` for SI, ``data`` otherwise) and
the clock trees of the launch and capture registers, found by tracing each
register's clock pin back to its root mux. In shift both ends run on
scan_clk, so the class still names the functional trees that carry it. Pairs
within one tree are split by whether both registers hang on the same leaf
buffer, the same tap cell (clock gate or branch buffer), the same tap column
or different columns. The column heads are the stages of the inserting
sessions: 4_2 func SS, 4_3 func FF, 4_4 shift FF (after the clock tree),
5_1_3 func FF, 5_1_4 shift FF (global route), 5_3_1 func FF, 5_3_2 shift FF
(ECO), 5_4_2 func FF (fix). The other sessions (4_5 and 5_3_3 at SS in
shift, 5_1_2 func SS) inserted none, and no hold cell was removed or resized
between stages.
