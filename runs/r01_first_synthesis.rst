r01: first synthesis and the FIFO depth
=======================================

The whole RTL was synthesized by ``make synth`` (ORFS Yosys with our script,
SS libraries, RVT first with LVT allowed, SLVT kept out, DFFHQx4 kept out,
clock gates from our own step) at the three accepted FIFO depths. Area counts
the eight macros (5,618 um2) separately.

.. list-table::
   :header-rows: 1

   * - ALIGN_DEPTH
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - 6
     - 40,673
     - 12,025
     - 36
     - 6,109
   * - 8
     - 42,605
     - 13,319
     - 40
     - 6,604
   * - 10
     - 44,841
     - 14,611
     - 44
     - 7,108

One entry of both pseudo-channels costs about 1,040 cells, 646 flops, two
clock gates and 250 um2. The plan sets the depth within 6 to 10 to come
nearest 50,000 cells, which is 10. That depth also gives the widest read
latency spread, 18 clk_phy cycles of early data at full rate. The plan's
unit estimates (33,500 before mapping) came out at 1.3 times in ASAP7 cells.

We set ``ALIGN_DEPTH = 10`` as the RTL default, and the flow no longer
overrides it.
