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
  the PHY's own registers see clk_phy at the same time as ours. Any
  difference between the two, at either corner, comes out of the PHY's
  0.35 ns. The minimum external delay is 0, so data from the PHY must not
  change before that edge.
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
  In functional operation both are tied low. ``scan_in`` may then be held or
  driven, but ``scan_out`` must not be used. It repeats the last flop of each
  chain, and ``scan_out[7]`` and ``scan_out[8]`` come from aclk registers
  with no synchronizer.
* In func no input reaches an output through logic alone, so the chip times
  the controller and the PHY to our pins only. In shift ``scan_clk`` reaches
  ``dfi_clk`` through the clock muxes and the ``dfi_clk`` buffer.

Port drivers and loads are assumed as in the specification: ``BUFx4`` drivers,
4 fF on the PHY ports, which abut the PHY, and 10 fF on all others. A longer
connection needs a new timing run. The constraints and the reason for each
statement are given in the Shannon-GBX constraints.

Insertion delay
~~~~~~~~~~~~~~~

The figures are from run r23, our clock skew report on the routed design in
func. Insertion is the
latest arrival at a register, counted from the ``clk_phy`` pin for the three
datapath clocks. The mean is taken midway between early and late arrival,
over every register of the clock.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS insertion (ps)
     - SS mean (ps)
     - FF insertion (ps)
     - FF mean (ps)
     - target insertion (ps)
   * - clk_phy
     - 10,441
     - 324.9
     - 279.8
     - 217.0
     - 181.9
     - 350
   * - clk_d2
     - 1,868
     - 339.4
     - 292.5
     - 220.7
     - 189.1
     - 420
   * - clk_d4
     - 2,112
     - 351.1
     - 309.4
     - 234.2
     - 202.0
     - 420
   * - dfi_clk, at its output buffer
     - 
     - 343.3
     - 
     - 208.8
     - 
     - 

The skew within each domain is at most 42.7 ps at SS (clk_d2) and 34.4 ps
at FF (clk_d4) in r23, against 80 ps. What the chip balances to:

* **PHY.** Its registers on our PHY ports must see clk_phy 279.8 ps after our
  ``clk_phy`` pin at SS and 181.9 ps after it at FF (r23). Sign-off's port
  skew over all 645 clk_phy port registers, the 14 that drive ``scan_out``
  included, reads 14.8 ps at SS and 15.9 ps at FF (r23), which our share of
  the budget covers.
* **Controller.** It balances to ``dfi_clk`` as it receives it, and to
  nothing inside our block. If the controller's logic behind its DFI
  registers runs on another clock from the same PLL, the crossing between
  the two is the controller's. With 10 fF on the pin and a 5 ps edge at
  ``clk_phy``, the Liberty views of r23 give the rise of ``dfi_clk`` at its
  pin 358.9 ps (late) and 311.1 ps (early) after clk_phy at our pin at SS,
  and 219.8 ps and 191.4 ps at FF.
* **AXI4-Lite master.** The mean aclk arrival at our registers is 144.7 ps
  after the ``aclk`` pin at SS and 85.7 ps at FF, with 2.9 ps of skew at SS
  and 3.2 ps at FF (``make clock-skew``, r23).
* **Tester.** In shift every port counts from the mean scan_clk arrival,
  295.9 ps at SS and 196.3 ps at FF (r23 sign-off report).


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
floorplan stage writes, and it is handed over with the LEF. If the PHY's lanes
run the other way in one half, the pin script changes and the block is
rebuilt.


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
* Clear ``ENABLE`` only when the DERRs of the last writes can no longer come
  (``DERR_LATENCY`` cycles after the last beat 0) and every offered index has
  been reissued. Marked slots are not served while ``ENABLE`` is 0, so DERRs
  beyond the queue's eight entries are dropped (``QUEUE_FULL``) and their
  bursts can never be reissued.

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
     - two views a corner, ``shannon_gbx_slow_max.lib`` and
       ``shannon_gbx_slow_min.lib`` at SS, ``shannon_gbx_fast_max.lib`` and
       ``shannon_gbx_fast_min.lib`` at FF, for ``read_liberty -max`` and
       ``-min``:
       late and early clock-to-output delays, the same setup and hold
       constraints. They are measured at the ports of the routed design on
       its SPEF, one corner and one mode a session, at three input
       transitions and three loads, with the derates inside (time the cell
       with a derate of 1.0). PHY ports count from ``clk_phy``, AXI4-Lite
       ports from ``aclk``, DFI ports from the ``dfi_clk`` output, which has
       an arc from ``clk_phy``; ``rst_phy_n`` has a setup arc from its 2 ns
       bound and no hold. These are measured in func. ``scan_in`` and
       ``scan_out`` have arcs on ``scan_clk`` only, measured in shift (see
       Scan arcs). The DFI arcs hold for 7.6 to 12.7 fF on ``dfi_clk`` (see
       DFI clock load). The chip's SDC defines ``dfi_clk`` on the
       instance's pin, as ``create_generated_clock -source`` the chip's
       ``clk_phy`` port ``-divide_by 4``, and propagates it; the block's
       clock tree is inside the arcs
   * - netlist
     - the final Verilog netlist with scan, after any ECO
   * - SPEF
     - the extracted parasitics at each corner
   * - SDC
     - the constraints for the func and shift modes, each exception with its
       written reason, and a copy of each resolved on the routed design, in
       which every port delay names its reference register and the comments
       are gone

With them we hand over the pin order list and the two results that the
specification names: the clock skew report at the crossings at SS and FF, and
the divider phase simulation over many resets. In r23 the skew at the
registers of every crossing is within -56.9 to +33.8 ps over the register
pairs that the path search found, and within -56.9 to +42.8 ps with the pairs
added from the fan-in where the search stopped at its cap, an outer bound,
both modes at SS and FF, against 80 ps (see the Crossing skew document).

The source constraints read the sign-off command's SDC helper for their port
delays, so a chip flow without that helper takes the resolved copies. Those
of r17 were written in one session with both corners loaded and the
handed-over SPEF read for each, so each port delay refers to the register
nearest the mean arrival at SS and at FF together. In r12, against the
registers that sign-off picks one corner at a time, the functional
references were within 0.1 ps at each corner. In shift the constraint
sessions hold ``scan_en`` at 1, where OpenSTA passes no rising edge through a clock gate,
so the reference is chosen among the ungated registers, about 20 ps from
sign-off's at SS (r12; a reference behind a gate was tried in r14 and left
the shift ports untimed in such a session, see ``runs/r14_handoff_liberty.rst``).

**Scan arcs.** In shift every flop runs on ``scan_clk``. Each ``scan_in``
bit has setup and hold constraints and each ``scan_out`` bit a late and an
early clock-to-output delay, all on ``scan_clk``, which is a clock pin of
the views. A chip-level shift analysis defines ``scan_clk`` on the chip's
pin, propagates it, and times the chains between instances and to the
tester with these arcs. They are measured like the functional arcs, in a
shift session per corner (the shift constraints without driving cells, on
the same SPEF). In r23, with a 20 ps edge at every input and 10 fF:

.. list-table::
   :header-rows: 1

   * - arc
     - SS (ps)
     - FF (ps)
   * - ``scan_in`` setup
     - -121.8 to -25.9
     - -94.0 to -37.8
   * - ``scan_in`` hold
     - 135.0 to 225.4
     - 106.8 to 149.6
   * - ``scan_out`` clock-to-output, late
     - 511.6 to 658.3
     - 293.4 to 393.8
   * - ``scan_out`` clock-to-output, early
     - 440.4 to 559.9
     - 258.5 to 337.0

The hold constraints are large because the first flop of each chain sees
``scan_clk`` through the whole clock tree. Our hand-off check times the
scan ports in shift flat on the SPEF and through the views in a wrapper.
On r23 the largest difference is 2.1 ps at ``scan_in`` and 2.8 ps at
``scan_out`` at SS, and 0.9 and 1.0 ps at FF, against its 5 ps tolerance.
Note these limits of the scan arcs:

* Only ``scan_in`` and ``scan_out`` have shift arcs. The other ports also
  toggle in shift and have none, so a chip analysis that needs them times
  the block flat from the netlist and the SPEF.
* ``scan_clk`` is no clock in func, where the scan arcs are not timed.
* The shift sessions leave ``scan_en`` free, as the flow's own shift views
  do, because OpenSTA passes no edge through a clock gate whose SE is held
  at 1. With it held, 12 of the 16 ``scan_in`` and 10 of the 16
  ``scan_out`` bits were untimed on r17. Sign-off's shift timing of r17
  reports a slack at every scan port.
* OpenSTA keeps each net's reduced wire model from the first delay
  calculation after the SPEF is read, whatever the load set later. The
  shift sessions therefore read the SPEF again at each load. At
  ``scan_out[5]`` at SS, whose buffer sees a 225 ps edge, the delay at
  2 fF is 18.0 ps shorter than without the second read.

**DFI clock load.** The DFI arcs count from ``dfi_clk`` at our pin and were
measured with 10 fF on it. When the load differs, the ``dfi_clk`` edge at the
pin moves by the change in its own arc, which the views give over 2 to
40 fF, while our registers do not move. Every DFI arc is then off by that
change. With more load, the input setup and output hold checks at the
controller read optimistic, and with less load the input hold and output
setup checks do. We measured the late rise of ``dfi_clk`` on r17 at SS in a
separate OpenSTA session, with a 5 ps edge at ``clk_phy`` and the SPEF read
again at each load. It moves by -16.5 ps at 2 fF and +54.8 ps at 40 fF
from its 10 fF value. The views of r23 give -16.2 ps and +51.8 ps (the SPEF
read once), a slightly wider range, so the range below still holds. The DFI arcs therefore hold within 5 ps, the tolerance
of our hand-off check, for 7.6 to 12.7 fF on ``dfi_clk`` (linear between the
loads). At FF the arc moves less, and the range from the views is 4.4 to
16.9 fF. The chip must keep the ``dfi_clk`` load within 7.6 to 12.7 fF, or
take the change from the DFI budget. The DFI data pins' own loads are in their tables
(2 to 40 fF), like every other output.

We state this range instead of measuring the DFI arcs over a table of
``dfi_clk`` loads, because a Liberty arc is indexed by the transition at its
related pin and the load on its own pin, never by the load on the related
pin. Such a table could not be handed over in the views.

**Macro views.** ``fakeram_256x64`` has a typical-only Liberty view (0.70 V,
25 C). We use it at SS and FF with a 10% derate on its delays. Its setup and
hold requirements are used as given. Every figure that rests on it is an
estimate:

* the paths at the macro pins, with +203.9 ps of setup at SS and +5.6 ps of
  hold at FF on the worst paths into the macros in r23 (sign-off's timing
  tables), the hold figure 0.5 ps above the block's worst hold in func
* the one-cycle buffer read of the replay loop
* the macros' power, and so the block's power and the IR drop

When the chip's SRAM with real corner views replaces it, the timing and power
checks must be run again.


Power
-----

* **Supply pins.** VDD and VSS are each 37 straps on M7, 0.544 um wide at a
  pitch of 10.8 um, running north to south across the block from
  y = 64.539 um to y = 2.151 um. The VSS straps start at x = 3.888 um and
  the VDD straps at x = 4.832 um. They are the block's only supply pins.
* **Feeding.** The IR analysis of r23 feeds each net over the whole of its
  37 straps as ideal sources. The chip's grid must therefore join every strap,
  and its own drop down to the straps and along them falls in the chip's
  share. The specification plans the analysis at the points where the chip's
  grid lands on the straps (section Floorplan). Those points are not known
  yet, and no analysis with them has been run.
* **Sharing.** Static IR drop is shared out between the levels because the
  drops add. Our 3% per rail covers our grid from the M7 supply pins down to
  the cells and macros. The chip's grid, from its supply down to our M7 pins,
  must fit in the chip's own share.
* **IR drop in r23.** Static, at the typical supply of 0.70 V, the worst drop
  is 7.19 mV (1.03%) on VSS at ``clk_phy_trunk_01`` (151.1, 10.8 um) and
  3.49 mV (0.50%) on VDD at ``clk_phy_tap_2_2`` (123.9, 32.7 um), against 3%
  (21 mV).
* **Macro power in the analysis.** The specification takes each active macro
  at 1.5 mW. Sign-off adds that 1.5 mW to each macro's own power on the
  workload from its typical view, 2.84 mW, so each macro draws 4.34 mW in the
  analysis and the eight draw 34.7 mW. Static drop grows with every current,
  so the drop at 1.5 mW a macro alone can only be lower. It has not been run
  on its own.

Power on the bench workload in r23 (sustained traffic on both pseudo-channels
in both directions, 6.9 us of it), at the typical corner (0.70 V, 25 C):

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - replay buffer macros, 22.7 from their typical view and 12.0 assumed
     - 34.7
   * - registers
     - 8.7
   * - combinational logic
     - 6.1
   * - clock network
     - 5.4
   * - total, of which leakage 1.1
     - 54.9

This is about 78 mA per rail for one instance, and about 5.3 W for the 96
instances at the same activity. The activity comes from a simulation without
cell delays, so glitch power is not counted.


Not run
-------

* IR drop fed at the chip's landing points, dynamic IR drop, and current
  density, for which the kit gives no limits and sign-off has no check.
* IR drop and power at 1.5 mW a macro alone, and power at SS and FF.
* Timing and power with real corner views of the SRAM.
* The capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0), which is
  in neither mode.
* Chip-level timing with our Liberty views and SPEF, together with the PHY
  and the controller; our hand-off check times the views only in a wrapper
  against the block's own port budgets.
* The hand-off shift SDC with sign-off's own reference register (see above).
* The functional arcs measured with the SPEF read again at each load. The
  functional sessions read it once, so the arcs at 10 and 40 fF keep the
  wire model of the first load. In a separate session at SS on r17 the
  second read moved the slack at 40 fF by up to 6.9 ps (setup at
  ``dfi1_rddata[100]``, of five outputs sampled), and the ``dfi_clk`` arc
  by 3.8 ps. The hand-off check at 10 fF and 4 fF stays within 2.4 ps.
* Shift arcs for the ports other than ``scan_in`` and ``scan_out``.
