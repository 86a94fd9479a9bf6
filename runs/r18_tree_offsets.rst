r18: hold cells that stand in for a tree offset, three attempts at the clock tree stage
========================================================================================

Release 1.2 (r17) holds 4,474 hold cells; the four repair sessions after the
tree insert about 3,400 of them on placement parasitics. Two classes were
thought to come from offsets between trees in shift: data and scan hops
from aclk, whose registers arrive about 120 ps (FF) ahead of the other trees
because scan_clk reaches the aclk mux with no stand-in for the aclk
generator, and the DFI inputs, whose clk_d4 registers are the latest tree
in shift (2,022 cells in r17, 1,133 of them from shift sessions). Each
attempt below started from the same placement (flow at 51b9856, 4 threads,
in a scratch folder) and was judged after the cts stage: hold cells by
session, setup, crossings and insertion (``make clock-skew`` on
``4_cts.odb``), and the DFI budgets. The first and third were taken to the
global route and timed there at FF with shift.sdc as written and scan_en
held at 1 (OpenSTA, global-route parasitics), as well as in the flow's own
view. That view picks its reference among the ungated registers, as
explained under attempt 3, and sign-off picks among all of them, so it is
not sign-off's view; it is compared with r17 at the same stage. None of the
attempts is in release 1.3.

Baseline
--------

The cts stage's sessions inserted 335 (4_2, func SS), 1,900 (4_3, func FF),
1,180 (4_4, shift FF) and 0 (4_5, shift SS) hold cells, 3,415 in all; the
DFI input class took 1,758 of them. Setup after the stage +0.7 ps at SS.
Before repair, in shift at FF, the trees' mean arrivals were clk_phy 203.9,
clk_d2 209.7, clk_d4 220.4 and aclk 82.4 ps, 204.8 ps over every register.
The DFI inputs missed hold by 40 to 70 ps at 1,031 endpoints: clk_d4 lags
the mean by 15.6 ps, and the rest is the derates' pessimism between the
reference register and the capture register plus the 10 ps uncertainty.
``make clock-skew`` on this database fails the clk_phy insertion in shift at
SS (360.1 ps on global routes against 350 ps); r17's extracted figure is
340.1 ps, so that check is judged on the final database only.

Attempt 1: eight stand-ins ahead of the aclk mux
------------------------------------------------

Eight BUFx4_ASAP7_75t_SL on scan_clk ahead of the aclk mux (the cell of
the divided clocks' stand-ins), and a seventh dfi_clk stage, moved aclk's
registers from 122 ps (FF) ahead of clk_phy to 15 ps ahead. After the cts
stage:

.. list-table::
   :header-rows: 1

   * - 
     - baseline
     - attempt 1
   * - hold cells 4_2 / 4_3 / 4_4 / 4_5
     - 335 / 1,900 / 1,180 / 0
     - 335 / 1,684 / 520 / 0
   * - DFI inputs, aclk data, shift output ports
     - 1,758, 162, 52
     - 1,103, 1, 0
   * - setup func SS, hold shift FF / shift SS
     - +0.7, +4.5 / +21.9 ps
     - +0.7, +4.3 / +6.1 ps
   * - worst crossing (clk_d4 to clk_phy, func SS)
     - -52.7 ps
     - -52.7 ps

Only about 214 of the 876 fewer cells come from the tree. In shift every
port counts from the register nearest the mean scan_clk arrival
(``at_mean_arrival``); the later aclk raised the mean by about 2 ps, and the
flow's sessions then chose a clk_d4 register (``u_pc0.dfi_rpl_index[10]_reg``)
instead of a clk_phy one, which removed most of the DFI inputs' pessimism
(304 endpoints under the margin in 4_4 instead of 1,525). Without the
seventh dfi_clk stage the dfi_clk port missed hold by 4.1 ps against that
reference. The saving rests on that choice, which every later session and
sign-off make again on their own parasitics. At the global route, with
scan_en held, hold at ``u_pc0.u_read_path.u_timer.request_q[0]_reg/D`` from
``dfi0_rddata_en[0]`` read -12.3 ps against another reference register
(r17 at the same stage and in the same view: worst +0.4 ps). The DFI inputs
would be under-repaired against any reference earlier than the flow's, so
the attempt was rejected.

Attempt 2: spare cells on the routed wires
------------------------------------------

The trim stage's removal (record ``r18_trim.rst``) judges every hold cell
at SS and FF in both modes on the routed wires. On r17's fix result 102
cells are spare with the 2 ps guard, 175 without it.

Attempt 3: the flow's shift reference picked with every register clocked
--------------------------------------------------------------------------

OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
the flow's shift sessions, which read shift.sdc with scan_en held before
freeing it, pick the reference among the ungated registers only (design
review row C5). On r17's final database with sign-off's FF SPEF, the
shift.sdc copy without the scan_en case analysis picks sign-off's own
register (``u_pc0.u_read_path.read_entry[84]_reg``), and shift.sdc as
written picks another. With that copy in the cts and global route stages'
shift sessions the cts stage inserted 3,352 cells (4_4: 1,117; DFI inputs
1,698) and the global route 234 (r17: 326). At the global route, with scan_en
held, the worst hold was -1.39 ps (r17 +0.41 ps), on PHY inputs
(``phy1_rd_dq[43]`` to ``u_pc1.u_read_path.arrival_data[171]_reg/D``), and
the DFI inputs' worst +0.66 ps (r17 +5.73 ps); with the copy read after the
parasitics and scan_en free, which is closer to sign-off's choice, the
worst was -0.94 ps on the same scan hop as r17's -1.06 ps, and the DFI
inputs +6.5 against +8.8 ps. The sessions read the SDC
before any parasitics exist, so the reference is still not sign-off's: on
the same database the copy read before parasitics gives a mean of 129.0 ps
(``u_pc0.enc_valid_reg``), read after them 208.7 ps. Not adopted: 63 cells
fewer, and the later stages' sessions would still pick otherwise.

What limits the count
---------------------

The DFI input class is set less by tree offsets than by the choice of the
shift reference register, which the flow's sessions make before the
parasitics and among ungated registers only, while sign-off makes it on
the extracted wires with every register clocked. A flow that picks as
sign-off does in every shift session (cts, global route, ECO, fix, trim and
the reports), and the aclk stand-ins on top of it, are the next steps; the
hold cell target of release 1.3 stays open with r18's figure.
