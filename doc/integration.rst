Shannon-GBX integration notes
=============================

These notes are for the chip team that places the 96 Shannon-GBX instances
between the PHY macro rows and the memory controllers. The port-level rules
are in the Shannon-GBX interface, and the budgets and the floorplan in the
Shannon-GBX specification. Here we list what the chip must do so that those
budgets hold.


Clocks
------

* **clk_phy.** The PHY budget of the specification (0.35 ns in and out)
  counts from the mean clock arrival at our PHY port registers, not from the
  ``clk_phy`` pin. The PHY's clock must be balanced to that mean arrival, so
  the PHY's own registers see clk_phy at the same time as ours. Our insertion
  delay from the pin to those registers is in the Liberty view. It is planned
  at about 300 ps at SS and is at most 350 ps, with at most 80 ps of skew
  among our registers.
* **dfi_clk** is a forwarded clock: clk_d4 leaves the block at the middle of
  the north edge and is the controller's DFI clock. The DFI budget of 1.8 ns
  counts from our ``dfi_clk`` pin, so the controller's side has 1.8 ns in each
  direction for its clock insertion from our pin, its registers and the wires.
  ``dfi_clk`` stops low while ``rst_phy_n`` is asserted and restarts after it,
  with no short pulse either way. Logic on it stops with it.
* **aclk** is asynchronous to the other clocks. The AXI4-Lite budget of 1.0 ns
  counts from the mean clock arrival at our AXI port registers, and the bus
  master's clock must be balanced to it in the same way.
* **scan_clk** is used only in shift, with ``test_mode`` and ``scan_en`` high.
  In functional operation both are tied low.
* No input reaches an output through logic alone, so the chip times the
  controller and the PHY to our pins only.

Port drivers and loads are assumed as in the specification: ``BUFx4`` drivers,
4 fF on the PHY ports, which abut the PHY, and 10 fF on all others. A longer
connection needs a new timing run.


Pin order
---------

Every pin is on one of the two long edges, on M5 or M7. No pin is on the short
edges. The rule on both edges:

* PC0 takes the west half and PC1 the east half. The middle holds ``clk_phy``
  and ``rst_phy_n`` on the south edge, and ``dfi_clk``, ``dfi_rst_n``,
  ``dfi_init_complete``, the AXI4-Lite pins, ``aclk`` and the test pins on the
  north edge.
* Each half is four byte-lane columns, lane 0 at the west. Lane ``k`` holds
  DQ ``8*k`` to ``8*k + 7`` in order.
* The pins of one DQ stand together: on the south edge its write and read bits
  of the four UI of a beat, on the north edge its write and read bits of the
  16 UI of a DFI word. The DFI pins of DQ ``d`` are directly above its PHY
  pins.
* ECC pin ``k`` and the severity lines of codeword ``k`` stand at the middle
  of lane ``k``, and parity pin ``j`` between lanes ``2*j`` and ``2*j + 1``.
  The PHY valids, ``derr`` and the pseudo-channel's DFI control and sideband
  pins stand in a 6 um gap of their own at the middle of its half, the same
  on both edges, so the DQ columns above and below it line up.

The exact list with coordinates is ``doc/handoff/pin_order.txt``, which the
floorplan stage writes, and it is handed over with the LEF. If the PHY's lanes run the other way in one half, the
pin script changes and the block is rebuilt.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - driven by
     - note
   * - ``rst_phy_n``
     - the PHY
     - asynchronous, with clk_phy running for its minimum length
   * - ``dfi_rst_n``
     - the controller
     - synchronous to ``dfi_clk``
   * - ``axi_rst_n``
     - the AXI4-Lite master's reset logic
     - synchronous to ``aclk``

The minimum lengths and what each reset clears are in the Shannon-GBX
interface, section Resets. At power-up all three are asserted together.
``dfi_rst_n`` can only be counted on ``dfi_clk``, which runs only after
``rst_phy_n`` is released, so the controller must hold ``dfi_rst_n`` low from
power-up and count its minimum length from the first ``dfi_clk`` edges.

What the controller must do:

* Send no transfer while ``dfi_init_complete`` is low, and none while
  ``dfi_rst_n`` is low (the block ignores them).
* Restart its burst count when ``dfi_init_complete`` rises and when
  ``dfi_rst_n`` ends. The first burst sent after either has index 0, and
  every burst sent counts, reissues included.
* Treat every transfer in flight at a reset as lost, with its replay indices.
  Read data still on its way from the PHY is discarded by the block.
* Keep ``dfi<p>_rpl_ready`` high whenever it can take indices. The sideband
  carries two per ``dfi_clk`` cycle, which matches the highest DERR rate.
* Reissue the offered bursts in the order offered, each in a slot marked with
  ``dfi<p>_wrdata_replay`` and enabled with ``dfi<p>_wrdata_en``. A reissue
  must be at most the 256th burst sent after the failing burst. A later one is
  sent poisoned and counted as ``REPLAY_MISS``.

After ``rst_phy_n`` alone the configuration registers keep their values and
are sent to the datapath again before ``dfi_init_complete`` rises. Counters
and sticky flags are cleared. After ``axi_rst_n`` the registers return to
their reset values, which are then sent to the datapath.


Programming the latencies
-------------------------

Both registers are per pseudo-channel and count clk_phy cycles at our ports.
Their ranges and the register map are in the Shannon-GBX interface, section
Registers.

* **RD_LATENCY** is the number of cycles from a read's reference edge to the
  capture of its beat 0 in our PHY input register, as defined in the
  interface, section Read path. Set it to the latest arrival found in
  training. Data may come earlier by up to the spread that the alignment FIFO
  tolerates, ``2 * (ALIGN_DEPTH - 1)`` cycles at full read rate (``PARAM``
  gives ``ALIGN_DEPTH``), but never later. Late data returns poisoned and
  counts ``FIFO_LATE``.
* **DERR_LATENCY** is the number of cycles from the launch of a burst's beat 0
  at our PHY output register to the capture of its DERR pulse in our input
  register, through the PHY and the device. A wrong value matches DERRs to the
  wrong bursts, which shows first as ``ORPHAN_DERR`` counts.

Write either register while its path is idle, and wait for the AXI write
response, which comes once the datapath has taken the value. A write during
traffic takes effect only at the first idle point that the interface names,
and a value out of range answers SLVERR and is not taken.


Hand-off views
--------------

The Makefile builds the hand-off views from a clean checkout and the
installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, merged with the platform's cell and macro layouts
   * - LEF
     - the abstract: outline, signal pins on M5 and M7, supply pins on the M7
       straps, obstructions on M1 to M7
   * - Liberty
     - the block's timing model at SS and FF from the routed design on its
       extracted parasitics, with the clock insertion delays; each corner is
       written in a session of its own, from the functional SDC without
       driving cells
   * - netlist
     - the final Verilog netlist with scan, after any ECO
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints for the func and shift modes, each exception with its
       written reason

With them we hand over the pin order list and the two results that the
specification names: the clock skew report at the crossings at SS and FF, and
the divider phase simulation over many resets.

**Macro views.** ``fakeram_256x64`` has a typical-only Liberty view (0.70 V,
25 C). We use it at SS and FF with a 10% derate. Every figure that rests on it
(the replay buffer paths, the macro power and so the IR drop) is an estimate.
When the chip's SRAM with real corner views replaces it, the timing and power
checks must be run again.


Power
-----

* The supply pins are the M7 straps. The chip's grid must land on them at the
  feed points that our IR analysis assumes, which the power-grid script lists.
* Static IR drop is shared out between the levels because the drops add. Our
  3% per rail covers our grid from the M7 supply pins down to the cells and
  macros. The chip's grid, from its supply down to our M7 pins, must fit in the
  chip's own share.
* Each active replay buffer macro is taken at 1.5 mW, eight per instance.
