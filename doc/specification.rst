Shannon-GBX specification
=========================

Shannon-GBX is the data gearbox between one 64-DQ HBM3 channel of the PHY and
the memory controller of our training accelerator. Six stacks give the chip 96
instances. Each instance serves two pseudo-channels, PC0 and PC1, of 32 DQ at
4.0 Gb/s per pin. On writes it turns DFI 5.1 data at 512 bits per clk_d4 cycle
into one 256-bit burst per clk_d2 cycle, adds SEC-DED (72,64) check bits for the
ECC pins and data-bus parity for every UI, and sends 128 bits per clk_phy cycle
to the PHY. Reads run the other way through an alignment FIFO, the parity check
and the SEC-DED corrector. A replay buffer keeps the last 256 write bursts of
each pseudo-channel, so that a burst which the device reports on DERR can be
sent again. Throughput is one burst per pseudo-channel per clk_d2 cycle in each
direction, 128 Gb/s.

The block is one flat level, ``shannon_gbx``, in ASAP7 at 1.0 GHz, about 50,000
cells and eight ``fakeram_256x64`` macros. We use OpenROAD-flow-scripts for
synthesis and our own Tcl stages from floorplan to GDS. It is a strip between
the PHY macro row (south) and the controller (north), both already placed, and
its length is the PHY's channel pitch.

What is seen at the ports and registers, with the cycle numbering, timelines,
codes and resets, is given in the Shannon-GBX interface. This document is the
plan behind it: structure, clocking, floorplan, verification and the
derivation of the main sizes and margins.


Structure
---------

Each pseudo-channel has its own write path, replay logic and read path. The
two share the clock generator, the reset logic and the AXI4-Lite register file.

* **Write path.** DFI input registers on clk_d4 feed a gearbox that hands the
  two bursts of each 512-bit word to the burst register, one burst per clk_d2
  period. Four Hsiao encoders and the parity generators fill the encoded
  register, and the serializer sends each burst as two beats from the PHY
  output registers on clk_phy.
* **Replay.** Every burst sent is written into the replay buffer at its burst
  index. DERR is matched to the burst it reports and the index is queued and
  offered to the controller on a two-lane sideband. A slot that the
  controller marks as a reissue takes its data from the buffer at the burst
  register, in place of the DFI data.
* **Read path.** PHY input registers on clk_phy pair beats into bursts, which
  wait in the alignment FIFO until the trained read latency expires. The
  burst is then checked and corrected on clk_d2, poisoned where needed, and
  handed to the DFI output registers on clk_d4 by the read gearbox.
* **Shared.** The clock generator holds the dividers, the clock muxes and the
  reset synchronizers. The register file runs on aclk and sends each
  pseudo-channel's configuration to the datapath over a handshake. The event
  counters run on clk_d2.

Units
~~~~~

Each unit is its own module and file. SRAMs, clock gates, clock muxes and
synchronizers sit behind wrappers. The estimates count cells before ASAP7's
mapping, both pseudo-channels together.

.. list-table::
   :header-rows: 1

   * - unit
     - clocks
     - estimate (cells)
   * - clock generator, clock muxes, reset synchronizers
     - clk_phy
     - 200
   * - DFI write input and write gearbox
     - clk_d4, clk_d2
     - 2,600
   * - encoders, parity generators, encoded register
     - clk_phy, loaded at clk_d2 rate
     - 4,000
   * - serializer and PHY output registers
     - clk_phy
     - 800
   * - replay buffer control, DERR tracker, queue, sideband
     - clk_phy, clk_d4
     - 3,500
   * - PHY read input and burst assembly
     - clk_phy
     - 800
   * - alignment FIFO (8 entries) and release timers
     - clk_phy, clk_d2
     - 10,000
   * - parity check, SEC-DED decode and correct, severity
     - clk_d2
     - 6,000
   * - read gearbox and DFI output registers
     - clk_d2, clk_d4
     - 2,000
   * - event counters
     - clk_d2
     - 1,200
   * - AXI4-Lite slave, register file, crossings
     - aclk
     - 2,000

The units add to 33,100. The plan takes ASAP7's mapping of register-heavy
logic at 1.5 times such counts, which gives about 50,000 cells. The first synthesis
gives the real count. The replay control is the hardest unit and is written
first.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
   * - clk_phy
     - port ``clk_phy`` from the PHY PLL, south edge
     - 1.000 ns
     - 30 ps
   * - clk_d2
     - divide by 2 of clk_phy
     - 2.000 ns
     - 60 ps
   * - clk_d4
     - divide by 4 of clk_phy
     - 4.000 ns
     - 120 ps
   * - dfi_clk
     - clk_d4 at output port ``dfi_clk``, north edge
     - 4.000 ns
     - 120 ps
   * - aclk
     - port ``aclk``, north edge, asynchronous
     - 2.000 ns
     - 60 ps
   * - scan_clk
     - port ``scan_clk``, north edge, shift only
     - 10.000 ns
     - 300 ps

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps. Setup
is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF.

The two modes have their own SDC files:

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_phy, clk_d2, clk_d4, dfi_clk, aclk
   * - shift
     - 1
     - 1
     - scan_clk on every flop, dividers bypassed

Port budgets count from the mean clock arrival at the port registers, and
for DFI from the ``dfi_clk`` pin:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, in and out
   * - ``phy0_*``, ``phy1_*``
     - clk_phy
     - 0.35 ns
   * - ``dfi0_*``, ``dfi1_*``, ``dfi_rst_n``, ``dfi_init_complete``
     - dfi_clk
     - 1.8 ns
   * - ``axi_*``
     - aclk
     - 1.0 ns
   * - every port in shift
     - scan_clk
     - 3.0 ns

Port drivers are ``BUFx4_ASAP7_75t_R``. Loads are 4 fF on the PHY ports,
since the PHY abuts the block, and 10 fF on all others.

Clock generator
~~~~~~~~~~~~~~~

The clock generator sits at the middle of the south edge beside the
``clk_phy`` pin.

* Both dividers are clocked by the clk_phy root, so clk_d2 and clk_d4 rise on
  a clk_phy edge. The generated clocks are defined on a buffer cell after each
  divider register, not on the register output.
* One clock mux per root (clk_phy, clk_d2, clk_d4, aclk) selects scan_clk when
  ``test_mode`` is 1, so in shift the dividers are bypassed.
* A phase flop on clk_phy, restarted with the dividers, tells the serializer
  and the buffer slots which half of the clk_d2 period is current.

Crossings
~~~~~~~~~

* Crossings among clk_phy, clk_d2 and clk_d4 are timed at the nearest edge:
  1 ns for each pair with clk_phy and 2 ns between clk_d2 and clk_d4. The plan
  has no multicycle path. One added later needs a written reason and a proof
  or a bench assertion.
* aclk crossings use two-flop synchronizers behind a wrapper, with a request
  and acknowledge handshake for configuration words and counter snapshots.
  Each is bounded by ``set_max_delay`` of at most 2.0 ns with
  ``set_false_path -hold``. The bound keeps the data of a handshake stable
  before its request is seen, and hold is not meaningful between asynchronous
  clocks.

Clock tree
~~~~~~~~~~

The targets, at SS and FF, are a skew of at most 80 ps within each domain and
across each crossing, and an insertion delay of at most 350 ps on clk_phy and
420 ps on clk_d2 and clk_d4.

* We build the trunks ourselves. Each functional clock has a balanced
  one-dimensional H-tree along the strip, from the middle with equal branches
  to eight taps about 50 um apart, on M6 with short M7 and M5 drops. The
  three trunks use the same buffer cells and run side by side, so their
  delays track from SS to FF. A linear spine is not used because its far taps
  would arrive three or four buffer stages after the near ones.
* The tree builder then builds only the local trees below the taps
  (``clock_tree_synthesis -clk_nets``).
* The divided trunks are built about 35 ps faster than the clk_phy trunk, and
  nothing is added to the clk_phy root. The budget is derived in the section
  Derivations.
* The macros' clock pins are detached before the tree is built and put on the
  clk_phy local tree afterwards.
* ``dfi_clk`` leaves from the clk_d4 trunk at the middle of the north edge
  through its own output buffer.

Our skew script reports insertion delay and skew per domain, the spread
between trunk taps, and the skew at the flops of every crossing, at SS and FF
in both modes. Its crossing report is one of the two hand-off results.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - edge
     - kind
     - acts on
   * - ``rst_phy_n``
     - south
     - asynchronous, from the PHY
     - clock generator and all clk_phy, clk_d2 and clk_d4 logic
   * - ``dfi_rst_n``
     - north
     - synchronous to dfi_clk, timed as a DFI input
     - transaction state in every domain
   * - ``axi_rst_n``
     - north
     - synchronous to aclk, timed as an AXI input
     - AXI4-Lite slave and register file

What each reset clears, its minimum length and what the other domains see are
given in the Shannon-GBX interface, section Resets. The length of
``dfi_rst_n`` is derived below.

**rst_phy_n.** Each of clk_phy, clk_d2 and clk_d4 has a reset synchronizer
that asserts at once and releases on its clock. The control outputs
(``dfi_init_complete``, ``dfi<p>_rddata_valid``, ``dfi<p>_rpl_valid``,
``phy<p>_wr_valid``) are gated by their domain's synchronized reset, so they
fall at once and are known while the clocks are stopped and at power-up. The
logic of each domain takes its reset as a synchronous reset, so a flop whose
capture window holds the assertion can miss it at that edge. Such a flop is
cleared at a later edge before the release. Until then it reaches only logic
that is in reset itself, replay buffer entries that are written again before
they are read, the gated outputs and the aclk handshakes described below.

The dividers are reset through their own two-flop clk_phy synchronizer, which
has no asynchronous clear. Once the stop request has passed it, each divider
runs on until clk_d2 and clk_d4 have completed their high phases and are both
low, and then holds. So ``dfi_clk`` stops without a short pulse, and a
metastable value never reaches a clock. The stop takes the two synchronizer
cycles plus at most four cycles to reach the phase in which both clocks are
low, within the 8 cycles that the interface allows. The stop logic must also
bring an unknown divider state to that phase in this time, because the
four-state check starts from power-up.

At release the divider synchronizer lets the dividers restart first, with
clk_d2 and clk_d4 rising together on one clk_phy edge. The domain resets are
held for at least two clk_d4 cycles with the clocks running, so that the
synchronous resets act, and are released together at a clk_phy edge where
clk_d4 rises. The register file then sends the configuration again and
``dfi_init_complete`` rises when it has arrived.

**dfi_rst_n** is used without a synchronizer in the clk_d4 logic and reaches
clk_d2 and clk_phy over timed crossings of fixed latency, so a DFI transfer in
the first cycle after it ends is accepted.

**axi_rst_n** is used alike in the aclk domain. The aclk side also keeps its
own copy of the clk_d2 reset. ``rst_phy_n`` clears an aclk record of the
reset at once, and the record reaches the bus logic through a plain two-flop
synchronizer. The assertion of ``rst_phy_n`` thus reaches every aclk flop at
one edge, two or three aclk edges after it, or at the second edge after aclk
starts if aclk was stopped through the reset. An access that waits on a
handshake at that moment ends once. A handshake with clk_d2 or clk_phy takes
no new step in reset, and an acknowledge raised after the assertion reaches
the aclk logic one flop behind the copy. The copy also crosses to clk_d2. After its
reset the clk_d2 side serves counter requests again only once it has seen
the copy asserted and released, and the request low with the copy
released, so a request that aclk raised before it learned of a reset that
aclk was stopped through is never served. The aclk side starts no counter
operation in the four aclk cycles after the copy is released, so that the
low request is seen first. While the copy is low, the aclk side answers an access that needs a
handshake with a domain in reset with SLVERR at once, so the bus never waits
on a stopped clock.

Functional flops use a synchronous reset or none, so each maps to a scan flop.
Only the synchronizers keep asynchronous-reset flops.


Data path
---------

The bit order puts each DQ lane's data on a straight line from the north edge
to the south edge. The DFI and PHY bit orders and the burst format are given in
the Shannon-GBX interface, section Burst format and codes. Edges below are
clk_phy edges numbered as in the interface, with ``E`` a dfi_clk edge and
``s`` the burst slot.

Write path
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - clock
   * - ``E``
     - DFI input registers
     - clk_d4
   * - ``E + 2 + 2*s``
     - burst register, from DFI or from the replay buffer
     - clk_phy, loaded at even edges
   * - ``E + 4 + 2*s``
     - encoded register (check bits, then parity)
     - clk_phy, loaded at even edges
   * - ``E + 5 + 2*s``, ``E + 6 + 2*s``
     - PHY output registers, beat 0 and beat 1
     - clk_phy

A poisoned burst gets its check bits inverted before the parity generators, so
the parity matches what is sent.

The burst and encoded registers are clk_phy registers with a load enable at
even edges, not clk_d2 registers. The macros' read data changes at the even
edge at which the burst register samples it. In hardware the macro's
clock-to-output delay covers that, but in a simulation without delays, as the
gate-level runs are, a register on a divided clock sees the values of the
same clk_phy edge. A register on clk_phy samples before them in every
simulator. The encoder therefore has 1 ns, and it is about nine XOR levels
deep. The same rule holds for every other path from clk_phy to a divided
clock: its source changes only at the edges where the divided clock does not
rise.

Replay buffer and DERR
~~~~~~~~~~~~~~~~~~~~~~

* The buffer of a pseudo-channel is four macros of 256 x 64 bits side by side,
  one per byte lane, addressed by the burst index. It holds the 256 data bits
  of each burst. Check bits and parity are not stored because a replayed
  burst goes through the encoder again.
* The macros have no spare bits, so the poison bit of each address is a flop,
  256 per pseudo-channel. It is written with each burst and read with its
  replay data.
* The macros are single-port and run on clk_phy. Each clk_d2 cycle has one
  write slot (even edges) and one read slot (odd edges), so writes continue at
  full rate while a replay is read. The chip enable is off in idle slots.
* A launch history on clk_phy covers the last 32 edges with the index of the
  burst whose beat 0 left at each. Beat 0 leaves only at odd edges, so it
  has 16 entries. ``phy<p>_derr`` is sampled in an input
  register at ``X``, the history gives the index of the burst launched at
  ``X - D`` at ``X + 1``, and the entry is in the queue at ``X + 2``.
* The queue has eight entries. A queue entry whose buffer address is
  overwritten is marked invalid.
* The sideband output registers on clk_d4 offer the two oldest entries not
  yet accepted.
* A marked slot ``s`` sampled at ``E`` takes the head of the queue at edge
  ``E + 1 + 2*s``, which is a read slot, and the buffer data and poison bit
  enter the burst register at the next edge in place of the DFI data. The
  replayed burst then runs through the normal encoder and takes a new index.
* A marked slot that finds the queue empty or its head invalid keeps its DFI
  data and is sent with the poison pattern.

The replay protocol is model-checked in Murphi, with one model of the
messages and one cycle-by-cycle model of this pipeline. The replay model
document gives their sizes, what they leave out and what they found.

Read path
~~~~~~~~~

#. PHY input registers on clk_phy, then the pairing of two beats into a burst
   entry. A burst may start at either clk_phy phase.
#. The alignment FIFO, ``ALIGN_DEPTH`` entries of one burst each, written on
   clk_phy and read on clk_d2, with a clock gate per entry.
#. The release timer, started by ``dfi<p>_rddata_en``, marks the edge at
   which each read expires, and one burst is released there. Bursts and
   reads are matched in order by count, with the owed, dropped and
   unsolicited cases that the interface lists.
#. Syndrome, raw parity mismatch and severity decode, then correction and the
   poison decision, on clk_d2.
#. The read gearbox places each burst in a slot of the DFI output registers on
   clk_d4.

The stages and their latency are in the section Derivations.


Hsiao (72,64) code
------------------

Each byte lane carries one Hsiao (72,64) codeword per burst. The rule for the
columns is given in the Shannon-GBX interface, section Burst format and codes.
The encoder, the decoder and the bench's reference model use the table below.

.. include:: hsiao_table.rst

The last property matters for the poison pattern. A poisoned codeword that
picks up a link error in one of those 16 data bits decodes as a corrected
codeword, but the correction lands in another UI, so the raw parity mismatch
of the error's UI stays unexplained and the burst is still poisoned.


Scan and clock gating
---------------------

* Full scan with 16 chains, stitched by location after global placement,
  balanced within 2%, and none ending on a synchronizer's first stage.
* The synchronizers are left out of the chains. Their asynchronous clears and
  their inputs from other clock domains would make the shifted values depend
  on the reset and bus inputs instead of on the chain.
* The platform marks ``SDF*`` and ``ICG*`` cells as don't-use, and the flow
  maps to ``DFFHQx4``, which has no scan twin. We add ``DFFHQx4`` to
  ``DONT_USE_CELLS``, and an odb script swaps every functional flop to its
  ``SDFH`` twin after synthesis.
* Clock gates are ``ICGx1`` instances in the clock gate wrapper, with the
  scan enable on ``SE``. They sit on the FIFO entries, the DFI input
  registers, the read pipeline and the buffer interface.
* In shift every flop runs on scan_clk with the dividers bypassed, so the
  chains see a single clock.


Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - outline
     - 6:1, die 400.14 x 66.69 um, core 395.82 x 62.37 um, 52.1% starting
       utilization (cells and macros over the core), locked at RTL freeze
       (see Frozen outline)
   * - halves
     - PC0 west, PC1 east
   * - middle column
     - clock generator at the south edge, AXI slave, register file and test
       ports at the north edge
   * - byte lanes
     - four columns per pseudo-channel, one per codeword
   * - macros
     - one per byte-lane column, all eight in one row at mid-height, pin edge
       facing the column's logic, 2 um halo, on the placement grid
   * - pins
     - on M5 and M7, long edges only: PHY, ``clk_phy`` and ``rst_phy_n`` south,
       DFI, AXI4-Lite, ``aclk`` and test north
   * - routing layers
     - M1 to M7
   * - power grid
     - M1 and M2 rails, M5 and M6 straps, M7 straps that are the supply pins
   * - static IR drop
     - at most 3% per rail, with 1.5 mW per active macro
   * - SLVT share
     - at most 28% of cells

* The DFI pins of DQ lane ``d`` stand above the PHY pins of the same lane, so
  write and read data run straight across the short side. The ECC pins stand
  with their byte lane, and parity pin ``j`` between lanes ``2*j`` and
  ``2*j + 1``. The severity pins, which serve two lanes each, and the
  pseudo-channel's control pins stand at the middle of its half.
* The macro is 16.72 um wide and 42.0 um tall, with all its signal pins on M4
  along one 42 um edge. It is placed upright (R0 or MY) so that its M4 supply
  stripes cross our M5 straps, which are laid over each macro.
* The band above the macro row holds the DFI registers and gearboxes, the band
  below holds the PHY registers, the serializer and the burst assembly. The
  encoder, decoder and FIFO sit in the columns beside the macros.
* No row beside a macro is narrower than the tap cell distance allows.
* The grid is fed at the points where the chip's grid would land on our M7
  straps.
* Our own script counts the SLVT cells.

The placed design and the flow's settings are held to this table by a CI
script (utilization, keep-outs, pin sides, macro orientation, chains and
routing layers).


Verification
------------

The specification and a reference model come before the RTL. The top-level
testbench is self-checking and written from the Shannon-GBX interface by
someone other than the RTL's author. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - workload
     - sustained traffic on both pseudo-channels in both directions with no
       injected error, prints ``FIGURE throughput_gbps`` as the lowest of the
       four streams over a steady window, and gives the activity for power
   * - ecc
     - a single-bit error at every data and check bit of every codeword
       corrected and counted, two bits in a codeword, parity-only errors,
       every severity code, the poison rule for each UI and pin group
   * - replay
     - DERR in each of the four clk_d4 phases with a slot marked at the
       12-cycle limit, DERR on every burst of a 32-burst run, reissue 255 and
       256 bursts after the failing burst, marked slot with an empty queue, a
       full queue, orphan DERRs, a poisoned burst that takes a DERR
   * - readpath
     - read latency at the 18-cycle limit for each phase, data late by 1 to 3
       cycles, early by ``ALIGN_DEPTH`` bursts, overflow by one, unsolicited
       bursts, a latency change under traffic, and 256 and 300 late reads in
       a row, alone and followed by reads whose data comes on time
   * - reset_phy
     - ``rst_phy_n`` alone in mid-traffic at its minimum length, no duplicate
       or phantom transfer, configuration resent, SLVERR during the reset,
       an access in the first cycle that ``dfi_init_complete`` allows, the
       ``dfi_clk`` pulse widths around the stop and restart, and two resets
       taken and released while aclk is stopped
   * - reset_dfi
     - ``dfi_rst_n`` alone in mid-traffic at its minimum length with reads in
       flight at the longest latency plus lateness, a write and a read on the
       first dfi_clk edge after it ends
   * - reset_axi
     - ``axi_rst_n`` alone, an access on the first aclk edge after it ends, the
       reset configuration sent to the datapath
   * - reset_random
     - all resets at their minimum lengths, alone and together, from random
       states and in each cycle of a transfer between clocks
   * - registers
     - the register map, access types, strobes, SLVERR cases, counter
       saturation and clear, sticky flags, ``axi_irq``, a read and a write
       waiting at one edge

Beyond the bench:

* Two directed runs in ``make bench`` only, since they reach inside the
  design (``reset_race`` with aclk at 2.0 ns and ``reset_race_aclk385`` at
  2.6 ns): ``rst_phy_n`` falls just before or just after an aclk edge, and
  each flop of the register block whose input it reaches without a clock
  takes the old or the new value. Every access must get exactly one
  response. The same runs also stop aclk low or high, give a PHY reset of
  the minimum length inside the stop and start aclk 1, 10, 40 or 300 ns
  after the release, at eight phases against clk_phy, with an access taken
  at each of the first six aclk edges or in flight at the stop.
  ``STATUS.PHY_RESET``, the answers to counter and sticky accesses and a
  probe of the copy must show it asserted at the second aclk edge and
  released at the fourth or fifth after the logic release, the
  configuration must be sent again, and ``dfi_init_complete`` must rise
  within 100 ns of the start of aclk. The runs also hold clears of a
  counter and of the sticky flags, a configuration write and a STATUS read
  in flight at the stop, move the fall 40 ns after the stop, give two PHY
  resets in one stop, and hold ``axi_rst_n`` low from the stop to the
  sixteenth aclk edge after the start. Events counted after the last
  release must survive every clear taken before the copy is asserted, the
  datapath must hold the register file's configuration (the reset one after
  ``axi_rst_n``), and ``dfi_init_complete`` must rise within 100 ns of the
  last release.
* A formal proof of the counter handshake across resets
  (``make formal-counters``, in CI and the own checks). With aclk free to
  stop at either level, any clk_d2 phase and the first stage of every
  synchronizer free to take the old or the new value, ``abc pdr`` proves
  that clk_d2 never serves a request raised before the aclk copy of the
  latest reset fell, never serves one request twice, and serves a request
  raised with the copy released by the fourth clk_d2 edge.
  ``make formal-counters-bad`` must see each old form fail its property.
* Two Murphi models of the replay protocol (``make model``, outside CI): a
  message model with the buffer wrap, and a cycle-by-cycle pipeline model.
  Each counterexample becomes a bench test.
* Our own scripts: a scan shift simulation through every chain, a four-state
  Icarus simulation in which no control output is unknown after reset, the
  clock skew report, a divider phase simulation over many resets from random
  states (the second hand-off result), the SLVT share, the floorplan and
  scan targets, the replay loop and read path latencies from the bench, and
  the Hsiao table check (``scripts/hsiao_table.py --check``).
* The installed ``signoff`` command checks the bench on RTL and netlists,
  coverage, mutants, equivalence, crossings, timing in both modes at SS and FF,
  port budgets, slew, capacitance and fanout, the layout, static IR drop, DRC
  and LVS.

``make signoff`` runs the command and our scripts on the final layout, and
runs/ records their figures and misses.


Derivations
-----------

Outline from area
~~~~~~~~~~~~~~~~~

* Cells: about 8,000 um2 for 50,000 cells, an average of 0.16 um2 each.
* Macros: 8 x 16.72 x 42.0 um = 5,618 um2.
* Core at 52%: (8,000 + 5,618) / 0.52 = 26,200 um2. At 6:1 the width is
  the square root of 6 x 26,200, which gives 396 um, and the height is 66 um
  (244 rows of 0.27 um).
* Macro row: the macros take 42 of the 66 um, so with the 2 um halo the bands
  above and below are 10 um (37 rows) each. Across the strip the macros and
  halos take 8 x 20.7 = 166 um of the 396 um.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen at commit 3648e80 (ALIGN_DEPTH 10). Its netlist with scan
flops gives 7,242 um2 of standard cells (taps left out) on the floorplan, so
cells and macros take 12,860 um2. At 52% and 6:1 with a 2.16 um core margin
the outline is:

.. list-table::
   :header-rows: 1

   * - 
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 400.14
     - 66.69
     - 26,685
   * - core
     - 395.82
     - 62.37
     - 24,687

The starting utilization is 52.1%. The core holds 231 rows of 0.27 um. The
clock trees, hold buffers and repair bring the routed design to 61.6%
(cells, taps and macros over the core, run r07).

Pin counts and pitch
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - pins
   * - south
     - PHY write, per pseudo-channel (128 + 16 + 8 + 1)
     - 153
   * - south
     - PHY read, per pseudo-channel (128 + 16 + 8 + 8 + 1 + 1)
     - 162
   * - south
     - ``clk_phy``, ``rst_phy_n``
     - 2
   * - south
     - total
     - 632
   * - north
     - DFI, per pseudo-channel (512 + 4 + 2 + 4 + 512 + 4 + 2 + 2 + 16 + 1)
     - 1,059
   * - north
     - ``dfi_clk``, ``dfi_rst_n``, ``dfi_init_complete``
     - 3
   * - north
     - AXI4-Lite with ``aclk`` and ``axi_rst_n``
     - 109
   * - north
     - test (3 + 16 + 16)
     - 35
   * - north
     - total
     - 2,265

* North: 396 um / 2,265 pins = 0.175 um per pin. With pins alternating
  between M5 (track pitch 0.048 um) and M7 (0.064 um), each layer holds a pin
  every 0.35 um, that is every seventh M5 track and every fifth or sixth M7
  track. At this density, skipping the M7 tracks under the supply straps costs
  little.
* The shared north pins (147) take about 26 um of the middle column at this
  density, so each byte-lane column is about (396 - 26) / 8 = 46 um wide and
  carries its 256 DFI data pins and a quarter of its pseudo-channel's
  35 control pins at the same 0.175 um.
* South: 396 um / 632 pins = 0.63 um per pin, about thirteen M5 tracks per
  pin, so the south edge is not pin-limited.

Alignment FIFO entry and depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds one burst as received: 256 data, 32 ECC, 16 parity and 16
severity bits, which is 320 bits.

* Per entry, both pseudo-channels: 640 scan flops of 0.36 um2 (``SDFHx1``) and
  a read mux of about one ``AO22x1`` (0.13 um2) per bit, about 320 um2 or 4%
  of the cell area.
* ``ALIGN_DEPTH`` 8 is planned and 6 to 10 are accepted after trial synthesis.
  At a fixed outline the range moves the starting utilization from 49.6%
  (depth 6) to 54.4% (depth 10).

Depth sets how early data may come. Reads at full rate expire every two
clk_phy cycles. A burst that arrives ``e`` cycles before its read expires
finds at most ``e / 2`` (rounded down) earlier bursts still waiting, counting
one whose release falls on the same edge. It is written if that number is at
most ``ALIGN_DEPTH - 1``, so ``e`` may be up to ``2 * ALIGN_DEPTH - 1``. The
trained latency is set to the latest arrival, and late data is poisoned, so
the read-latency spread that the block tolerates at full rate is:

.. list-table::
   :header-rows: 1

   * - ALIGN_DEPTH
     - tolerated spread, clk_phy cycles
   * - 6
     - 10
   * - 8
     - 14
   * - 10
     - 18

The spread is ``2 * (ALIGN_DEPTH - 1)`` cycles. Reads that come less often
tolerate more. Throughput does not depend on the depth.

Sideband rate and queue
~~~~~~~~~~~~~~~~~~~~~~~

* DERR can report one burst per clk_d2 cycle, which is two per dfi_clk cycle.
  The sideband offers two indices per dfi_clk cycle, so with
  ``dfi<p>_rpl_ready`` high the controller learns each failing burst as fast
  as DERR reports it.
* With one lane the offer would fall one entry further behind in every
  dfi_clk cycle of a run of errors. The controller can reissue only what it
  has been offered, so the queue would fill after eight dfi_clk cycles.
* An entry leaves the queue when a marked slot takes it. Served at the loop
  budget, an entry waits from ``X + 2`` to a take at ``E + 1`` with
  ``E <= X + 10``, at most 9 cycles, so at one DERR per clk_d2 cycle at most
  five entries are present. Eight entries leave room for a controller that
  takes up to 7 clk_phy cycles longer.

Replay loop budget
~~~~~~~~~~~~~~~~~~

The requirement is at most 12 clk_phy cycles from the DERR input register to
the PHY output registers. With the edges of the interface's timeline and the
pipeline above:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``X``
     - DERR in the input register
   * - ``X + 1``
     - launch history gives the index of the burst launched at ``X - D``
   * - ``X + 2``
     - entry in the queue
   * - ``Q0``, from ``X + 3`` to ``X + 6``
     - offer launched by the sideband output registers
   * - ``Q0 + 4``
     - offer accepted with ``dfi<p>_rpl_ready`` high
   * - ``E``
     - marked slot 0 sampled, at or after ``X + 7``
   * - ``E + 1``
     - buffer read of the head, entry leaves the queue
   * - ``E + 2``
     - burst register
   * - ``E + 4``
     - encoded register
   * - ``F = E + 5``
     - beat 0 at the PHY output registers, at or after ``X + 12``

For slot 1 every edge from ``E + 1`` on is two later. The head is ready at
``X + 2`` and is needed at ``E + 1 >= X + 8``, so the block's own path has 6
cycles of slack, enough for one more stage in the DERR match if timing needs
it.

The buffer read in the loop is one clk_phy cycle: the macro's clock-to-output
is 0.218 ns in its typical view, 0.24 ns with the 10% derate, which leaves
about 0.7 ns for the mux into the burst register and its setup. This figure
rests on the typical-only macro view and is an estimate.

Read path latency budget
~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 18 clk_phy cycles from the expiry ``N`` of the read latency to the
DFI output registers.

.. list-table::
   :header-rows: 1

   * - step
     - cycles, at most
   * - expiry registered, then settled after the arrivals of the same edge
     - 2
   * - FIFO read register at the next clk_d2 edge
     - 1
   * - check, correction and poison decision into the gearbox slot register
     - 2
   * - wait in the slot register for the DFI output registers at a dfi_clk
       edge
     - 4
   * - total
     - 9

The plan uses 9 of the 18 cycles. The other 9 leave room for up to four more
clk_d2 stages in the check and correction if timing needs them. The latency is fixed for each value of
``N mod 4``.

Minimum length of dfi_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset must last until no read accepted before it can still bring data.

* The last read is accepted at dfi_clk edge ``E`` in slot 1, so its reference
  edge is ``E + 2``.
* With the longest read latency, 127, its beat 0 is due by ``E + 129``. Eight
  cycles of lateness move it to ``E + 137``, and beat 1 comes at ``E + 138``.
* The reset is first sampled at ``E + 4``, so it must cover 134 clk_phy cycles
  after that, which is 34 dfi_clk cycles.

The interface sets 40 dfi_clk cycles. The 6 cycles (24 clk_phy cycles) of
margin cover the fixed latency of the ``dfi_rst_n`` crossing into clk_phy and
the PHY input pipeline. Writes in flight (7 cycles) and DERRs for them (at
most 31 cycles later) end well inside this time.

Clock budgets
~~~~~~~~~~~~~

Budgets at SS, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - clk_phy
     - clk_d2, clk_d4 in func
     - clk_d2, clk_d4 in shift
   * - pin, root mux, trunk and local tree
     - 300
     - 265 (trunk 35 ps faster)
     - 265
   * - divider register, generated-clock cell, second mux
     - 0
     - 70
     - 0 (bypassed)
   * - insertion delay
     - 300
     - 335
     - 265
   * - target
     - 350
     - 420
     - 420
   * - margin
     - 50
     - 85
     - 155

* The crossing offset is the divided clocks' arrival minus clk_phy's: about
  +35 ps in func and -35 ps in shift. Either way 80 - 35 = 45 ps is left for
  the tap spread and local imbalance.
* Without the faster divided trunks the func offset would be 70 ps, leaving
  10 ps. Adding delay to the clk_phy root instead would use up the clk_phy
  insertion margin and make the shift offset -70 ps.
* At FF every term shrinks in about the same ratio, since the trunks use the
  same cells, so the offsets stay inside the same 80 ps.
* After the PHY's 350 ps, our PHY paths keep 650 ps of the 1 ns cycle.
  Insertion delay does not use any of it, because the budget counts from the
  mean clock arrival at the port registers.

As built, the divided trunks have two buffer stages and the clk_phy trunk
six, and in shift four buffers on ``scan_clk`` stand in for the dividers.
aclk gets a stock tree around its pin. In shift its registers meet the other
trees on scan links and in the port budgets, so eight more buffers on
``scan_clk`` ahead of the aclk mux stand in for the clk_phy trunk; without
them the aclk registers arrived 125 ps (FF) and 184 ps (SS) ahead of
clk_phy's at the clock tree stage.
Measured on the routed design of run r13, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - clk_phy
     - clk_d2
     - clk_d4
   * - insertion delay, func
     - 327.0
     - 336.8
     - 354.0
   * - mean register arrival, func
     - 280.4
     - 293.6
     - 311.2
   * - mean register arrival, shift
     - 293.1
     - 292.6
     - 309.4

* The crossing offsets are +13 and +31 ps in func and -1 and +16 ps in
  shift. clk_d4 ends about 18 ps after clk_d2, since nearly all its
  registers sit behind clock gates.
* The widest crossing skew is -60.9 ps (clk_d4 to clk_phy, func), so every
  crossing stays at least 15 ps inside the 80 ps.

Static IR drop budget
~~~~~~~~~~~~~~~~~~~~~

* The limit is 3% per rail, 21 mV at the typical supply of 0.70 V at which the
  static check runs. It covers our grid from the M7 supply pins down. The
  chip's grid above adds its own drop.
* Each active macro draws 1.5 mW, 2.1 mA, over a 16.72 um patch. The eight
  macros draw 17 mA. The cells' current comes from the workload's activity.
* We plan 7 mV for the rails and their vias to M5 and 14 mV for the M5, M6 and
  M7 straps and the via stacks under the feed points.
* A rail segment between two M5 straps ``p`` apart, fed at both ends, drops
  ``r * j * p**2 / 8``. M1 and M2 in parallel give ``r`` of about 28 ohm/um
  from the platform's layer resistances. Even if the cells drew 50 mW, spread
  over the 76,000 um of rails outside the macros (20,600 um2 in rows of
  0.27 um) that is ``j`` of about 1 uA/um, and with ``p`` of 5 um the segment
  drops 0.09 mV. So the straps and the vias near the macros, not the rails,
  set the grid.

These figures rest on the macros' assumed power and are estimates until the
check runs on the routed design with the workload's activity.
