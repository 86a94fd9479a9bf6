Shannon-GBX interface
=====================

Shannon-GBX connects one 64-DQ HBM3 channel of the PHY to the memory controller.
It serves two pseudo-channels, PC0 and PC1, which are identical and independent
apart from the clocks, the resets and the register bus. This note gives what is
seen at every port and register, fully enough to build a checking model from it.
Where two requests can meet on one address or resource, it gives the outcome or
says that the order is free.

In the tables and timelines, ``<p>`` stands for the pseudo-channel number 0 or 1.


Clocks and cycle numbering
--------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - clk_phy
     - port ``clk_phy``
     - 1.000 ns
     - PHY ports, serializer, replay buffer, burst assembly, alignment FIFO writes
   * - clk_d2
     - divide by 2 of clk_phy, inside the block
     - 2.000 ns
     - one burst per cycle: encoder, decoder, event counters
   * - clk_d4
     - divide by 4 of clk_phy, inside the block
     - 4.000 ns
     - DFI registers
   * - dfi_clk
     - output port ``dfi_clk``, clk_d4 forwarded
     - 4.000 ns
     - the controller's DFI clock; every DFI port is timed to it
   * - aclk
     - port ``aclk``
     - 2.000 ns
     - AXI4-Lite, asynchronous to all others
   * - scan_clk
     - port ``scan_clk``
     - 10.000 ns
     - scan shift only

We number the rising edges of clk_phy so that clk_d2 rises at every even edge
and clk_d4 (and so dfi_clk) at every edge ``n`` with ``n mod 4 = 0``. The
dividers restart in this phase after every reset (section Resets). A value is
*captured at edge n* when a register samples it at that edge, and an output
*is launched at edge n* when it changes just after that edge.


Ports
-----

PHY side (south edge, clk_phy):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``phy<p>_wr_dq``
     - out
     - 128
     - write beat, bit ``32*u + d`` is UI ``u`` (0 to 3) of DQ ``d``
   * - ``phy<p>_wr_ecc``
     - out
     - 16
     - ECC pins, bit ``4*u + k`` is ECC pin ``k`` in UI ``u``
   * - ``phy<p>_wr_par``
     - out
     - 8
     - data-bus parity, bit ``2*u + j`` is parity pin ``j`` in UI ``u``
   * - ``phy<p>_wr_valid``
     - out
     - 1
     - the beat is valid; high for exactly two cycles per burst
   * - ``phy<p>_rd_dq``
     - in
     - 128
     - read beat, ordered as ``phy<p>_wr_dq``
   * - ``phy<p>_rd_ecc``
     - in
     - 16
     - ordered as ``phy<p>_wr_ecc``
   * - ``phy<p>_rd_par``
     - in
     - 8
     - ordered as ``phy<p>_wr_par``
   * - ``phy<p>_rd_sev``
     - in
     - 8
     - device severity lines, bit ``2*u + s`` is line ``s`` in UI ``u``
   * - ``phy<p>_rd_valid``
     - in
     - 1
     - the read beat is valid
   * - ``phy<p>_derr``
     - in
     - 1
     - write parity error reported by the device, one cycle per error
   * - ``clk_phy``
     - in
     - 1
     - main clock
   * - ``rst_phy_n``
     - in
     - 1
     - asynchronous reset from the PHY, active low

DFI side (north edge, dfi_clk):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dfi<p>_wrdata``
     - in
     - 512
     - write data, bit ``32*t + d`` is UI ``t`` (0 to 15) of DQ ``d``
   * - ``dfi<p>_wrdata_en``
     - in
     - 4
     - one bit per DFI phase (four UI each)
   * - ``dfi<p>_wrdata_replay``
     - in
     - 2
     - one bit per burst slot: the slot is a reissued write
   * - ``dfi<p>_rddata_en``
     - in
     - 4
     - one bit per DFI phase
   * - ``dfi<p>_rddata``
     - out
     - 512
     - read data, ordered as ``dfi<p>_wrdata``
   * - ``dfi<p>_rddata_valid``
     - out
     - 4
     - one bit per DFI phase
   * - ``dfi<p>_rddata_poison``
     - out
     - 2
     - one bit per burst slot: the burst must not be used
   * - ``dfi<p>_rpl_valid``
     - out
     - 2
     - replay index lanes 0 and 1 are valid
   * - ``dfi<p>_rpl_index``
     - out
     - 16
     - lane 0 in ``[7:0]``, lane 1 in ``[15:8]``
   * - ``dfi<p>_rpl_ready``
     - in
     - 1
     - the controller takes every valid lane at this edge
   * - ``dfi_clk``
     - out
     - 1
     - clk_d4 forwarded to the controller
   * - ``dfi_rst_n``
     - in
     - 1
     - transaction reset, synchronous to dfi_clk, active low
   * - ``dfi_init_complete``
     - out
     - 1
     - the block is configured and accepts transfers

AXI4-Lite and test (north edge):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``aclk``, ``axi_rst_n``
     - in
     - 1 each
     - bus clock and its synchronous reset, active low
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data channel
   * - ``axi_irq``
     - out
     - 1
     - interrupt, level, synchronous to aclk
   * - ``scan_clk``
     - in
     - 1
     - shift clock
   * - ``test_mode``
     - in
     - 1
     - 1 selects scan_clk for every flop and bypasses the dividers
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains 0 to 15

In functional operation ``test_mode`` and ``scan_en`` are 0. ``scan_out`` is
driven by the chains that are stitched during layout, and is 0 in the RTL.

Shifting leaves every flop, the dividers and the phase flop among them, in
the state that the chains put there. After ``test_mode`` falls the block does
not restart on its own: ``rst_phy_n``, ``dfi_rst_n`` and ``axi_rst_n`` must
each be asserted for their minimum length before functional use, and only
then are the dividers and the phase flop in step. The divider phase
simulation checks the phase after that ``rst_phy_n`` on the RTL and on the
final netlist.


Burst format and codes
----------------------

A burst is eight UI of 32 DQ (256 bits). On DFI it occupies two phases, and it
starts on phase 0 or phase 2 only, so a dfi_clk cycle carries two burst slots.
Slot ``s`` holds UI ``8*s`` to ``8*s + 7`` of the DFI word, and UI ``u`` of the
burst is UI ``8*s + u`` of the word. At the PHY a burst is two beats: beat 0
holds UI 0 to 3, beat 1 holds UI 4 to 7.

ECC codeword ``k`` (0 to 3) is byte lane ``k``. Its data bit ``i = 8*u + b``
is UI ``u`` of DQ ``8*k + b``. Its check bit ``c[u]`` is sent on ECC pin ``k``
in UI ``u``. The code is a Hsiao (72,64) code. Data bit ``i`` has the 8-bit
column ``h[i]``, and check bit ``c[j]`` is the XOR of every data bit ``i`` with
bit ``j`` of ``h[i]`` set. The columns are:

* ``h[0]`` to ``h[55]``: the 56 byte values with exactly three bits set, in
  increasing numeric order (``0x07, 0x0B, 0x0D, 0x0E, 0x13, ...``, ``0xE0``).
* ``h[56]`` to ``h[63]``: ``0x1F`` rotated left by ``i - 56``, that is
  ``0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F``.

Check bit ``j`` itself has the column ``1 << j``. Every row of the matrix then
has 26 data bits. The full table is in the specification, section Hsiao
(72,64) code.

The decoder computes the syndrome as the received check bits XOR the check bits
of the received data:

* zero: no error;
* equal to ``h[i]``: data bit ``i`` is inverted, and the codeword is corrected;
* equal to ``1 << j``: check bit ``j`` is in error, the data is right, and the
  codeword counts as corrected;
* any other value: uncorrectable.

Parity pin ``j`` (0 or 1) carries even parity over DQ ``16*j`` to
``16*j + 15`` and ECC pins ``2*j`` and ``2*j + 1`` of the same UI: the XOR of
those 18 bits. On writes the block generates it after the check bits are final.
On reads the *raw mismatch* of UI ``u``, group ``j`` is the XOR of the 18 bits
and the received parity bit.

Severity. Line ``s`` of UI ``u`` is ``sev[u][s]``. The device's 2-bit severity
code for codeword ``k`` is ``sev[2*k] | sev[2*k + 1]`` (bitwise OR of the two
2-bit values, bit 1 from line 1). The codes are 00 no error, 01 a single-bit
error corrected in the device, 10 a multi-bit error corrected in the device,
and 11 an uncorrectable error.

Poison pattern. A burst that the block must poison on its way to the device is
sent with every check bit of all four codewords inverted (syndrome ``0xFF``,
which is uncorrectable), and parity is generated over those inverted bits, so
the device takes the burst without a parity error and reads it back as
uncorrectable.


Write path
----------

Write slot ``s`` is valid when ``dfi<p>_wrdata_en[2*s]`` is 1, sampled at a
dfi_clk edge ``E``. ``dfi<p>_wrdata_en[2*s + 1]`` must equal it, and the block
reads only bit ``2*s``. Data comes in the same cycle as the enable. A replay
bit without its enable is ignored. Data inputs are free while their enable is
low, and data outputs are free while their valid is low.

A valid slot is sent to the PHY as one burst. Its beat 0 is launched at edge
``F = E + 5 + 2*s`` and beat 1 at ``F + 1``, with ``phy<p>_wr_valid`` high
after both edges. Both slots of every cycle can be valid, so the PHY sees one
burst every two clk_phy cycles at full rate (128 Gb/s per pseudo-channel).

Each burst sent to the PHY, including reissued and poisoned ones, is given the
next burst index (8 bits, modulo 256), in the order sent. The first burst after
a reset has index 0. The data of burst ``n`` is kept in the replay buffer at
address ``n mod 256`` with a poison bit, and is overwritten by burst ``n + 256``.

A slot is ignored when the pseudo-channel's ``ENABLE`` bit is 0, while
``dfi_rst_n`` is sampled low, and while ``dfi_init_complete`` is low. An
ignored slot takes no index. ``ENABLE`` gates only the DFI write and read
requests: DERR pulses and PHY read beats are handled as usual while it is 0.
``dfi_init_complete`` follows ``rst_phy_n`` and the configuration only, and
does not fall for ``dfi_rst_n`` or ``axi_rst_n``.


DERR and replay
---------------

``phy<p>_derr`` is captured at edge ``X``. With the DERR latency ``D`` (register
``DERR_LATENCY``), it reports the burst whose beat 0 was launched at edge
``X - D``. If no burst was launched there (an idle cycle, or the second beat of
a burst), the DERR is an orphan: it is counted (``ORPHAN_DERR``) and dropped.
Each captured DERR is counted in ``DERR``.

The block keeps a queue of up to eight reported indices per pseudo-channel, in
the order reported. An entry is pushed at edge ``X + 2``, so a marked slot that
takes the head at ``X + 3`` or later sees it. A DERR that finds eight entries
is dropped and counted (``QUEUE_FULL``). The check is made at the queue write
(``X + 2``) against the entries held before that edge, even if an entry
leaves at the same edge. With ``REPLAY_EN`` at 0, DERRs and orphans are counted but no entry is
queued, so ``QUEUE_FULL`` does not occur.

**Sideband.** The queue is offered on two lanes. Lane 0 shows the oldest entry
not yet accepted, lane 1 the next one, and ``dfi<p>_rpl_valid[1]`` is never 1
without ``[0]``. At a dfi_clk edge with ``dfi<p>_rpl_ready`` high, every lane
that is valid is accepted. The lanes launched at that same edge already leave
out what was accepted, so an accepted entry is never offered again. Invalid
entries (see below) are offered like valid ones, so the controller's count of
offered indices stays in step with the queue. An entry reported at ``X`` with
no older entry waiting is offered from a dfi_clk edge ``Q0`` with
``X + 3 <= Q0 <= X + 6``, unless a marked slot consumes it before ``Q0``, in
which case it is never offered. The offer is valid in the cycle after ``Q0``,
so a controller with ``dfi<p>_rpl_ready`` high accepts it at ``Q0 + 4``.

**Reissue.** The controller reissues the failing bursts in the order offered,
each in a slot marked with ``dfi<p>_wrdata_replay[s]`` (and
``dfi<p>_wrdata_en[2*s]``). A marked slot is served from the head of the queue,
whether or not the head has been offered or accepted, and the entry leaves the
queue. Slot ``s`` of the cycle sampled at ``E`` takes the head at edge
``E + 1 + 2*s``. The slot's own DFI data is then not used. The block reads the head's
burst from the buffer and sends it through the normal encoder, with a new index.
If the buffer's poison bit for that address is set, the reissued burst is
poisoned again. Each served slot counts ``REPLAY``.

An entry that a marked slot consumes before the controller has accepted it is
withdrawn: it is not offered after the next dfi_clk edge, and an acceptance of
it at that edge has no further effect.

A controller may mark a slot for an index that it has not yet accepted only
when that index is shown on lane 0 in the cycle before the slot's dfi_clk
edge, and it must then hold ``dfi<p>_rpl_ready`` high at that edge. Otherwise
the withdrawal moves the next index onto lane 0, a counting controller takes
it for the early slot, and that burst is never reissued.

**Replay loop budget.** A marked slot whose beat 0 is launched at ``F`` with
``F >= X + 12`` is served with the entry reported at ``X`` if that entry is at
the head of the queue. The budget is the block's own: it takes the entry at
``F - 4``, and the entry is in the queue from ``X + 2``. A controller that
waits for the index can mark a slot no earlier than the edge at which it
accepts it, which gives the round trip below for an offer launched at the
earliest ``Q0``:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``X``
     - DERR captured
   * - ``X + 2``
     - entry in the queue
   * - ``Q0``, from ``X + 3`` to ``X + 6``
     - offer launched on the sideband
   * - ``Q0 + 4``
     - index accepted; a marked slot 0 can be sampled at the same edge
   * - ``E = Q0 + 4 >= X + 7``
     - marked slot 0 sampled (slot 1 can be marked at ``E >= X + 5``)
   * - ``F = E + 5 + 2*s >= X + 12``
     - reissued burst's beat 0 launched

The block can serve earlier marked slots from the head, and does; the budget is
the point from which it must.

Note that the buffer's poison bits are not cleared by ``dfi_rst_n``: the queue
is empty after the reset, and a bit is read only for an entry that was queued
after its burst was written, so an old bit is never seen.

**Invalid entries.** An entry for index ``i`` becomes invalid when another burst
is given an index equal to ``i`` modulo 256. A marked slot takes its head entry
before its own burst is given an index. So the reissue must be at most the
256th burst sent after the failing burst, that is with at most 255 bursts in
between: as the 256th it still carries the failing burst's data, as the
257th it finds the entry invalid. This is the
controller's reissue deadline.

A marked slot that finds the queue empty, or its head entry invalid, is counted
(``REPLAY_MISS``), sets the sticky flag and so may raise the interrupt, and is
sent with its own DFI data and the poison pattern. It is written to the buffer
with its poison bit set. An invalid head entry leaves the queue.

When both slots of a cycle are marked, slot 0 takes the head and slot 1 the
next entry. A DERR reported at edge ``X`` and a marked slot that reads the
buffer at the same edge: the slot sees the queue without the new entry.


Read path
---------

Read slot ``s`` is requested when ``dfi<p>_rddata_en[2*s]`` is 1, sampled at a
dfi_clk edge ``E`` (``[2*s + 1]`` must equal it, and only ``[2*s]`` is read). Its reference edge is
``R = E + 2*s``, and with the trained read latency ``RL`` (register
``RD_LATENCY``) its data is on time when the PHY's beat 0 is captured at edge
``R + RL`` or earlier. Read requests are ignored under the same conditions as
write slots.

The PHY marks each beat with ``phy<p>_rd_valid``. Beats are paired in order into
bursts: the first valid beat after a reset is beat 0, the next is beat 1, and a
burst may start at any edge. A burst *arrives* when its beat 1 is captured.

Reads and arriving bursts are matched in order, by count. A read sampled at
``E`` is outstanding for bursts whose beat 1 is captured at ``E + 1`` or later.
The rules:

* A read *expires* at edge ``R + RL``. The block then releases the oldest burst
  held in the alignment FIFO to this read. If the FIFO holds none and a dropped
  read is pending (see below), the read returns poison and the dropped read is
  settled. If the FIFO holds none and no dropped read is pending, the read is
  late: it returns poison, is counted (``FIFO_LATE``), and one burst is owed.
* An arriving burst is discarded while a burst is owed, which settles it.
  Otherwise, if every unexpired read already has its burst in the FIFO or is a
  pending dropped read, the burst is unsolicited: it is discarded and counted
  (``FIFO_UNSOLICITED``). Otherwise, if the FIFO is full or a dropped read is
  pending, the burst is dropped, counted (``FIFO_OVERFLOW``), and its read
  becomes a pending dropped read. Otherwise the burst is written to the FIFO.

A burst whose beat 1 is captured at ``R + RL + 1`` or earlier is in time for
the read that expires at ``R + RL``: the release is decided after the arrivals
up to that edge are in the FIFO. A burst that arrives later is late for it.
Data that comes early waits in the FIFO, up to ``ALIGN_DEPTH`` bursts. An
arrival sees the FIFO as it was before any release decided at the same edge,
so a full FIFO drops it.

The block keeps count of up to 4095 owed bursts. A read that is late with
4095 bursts still owed when its release is decided cannot be tracked. From
that read until ``dfi_rst_n`` or ``rst_phy_n``, every read returns poison and
is counted as ``FIFO_LATE``, and every arriving burst is discarded and counted
as ``FIFO_UNSOLICITED``, so no read is given the data of another. The
controller sees both counters advance while the PHY returns data for every
read.

A released burst is checked and corrected, and leaves on DFI in a burst slot
with ``dfi<p>_rddata_valid[2*s]`` and ``[2*s + 1]`` both high for that cycle.
It is poisoned (``dfi<p>_rddata_poison[s]``) when any of these hold:

* a codeword is uncorrectable;
* for some UI ``u`` and group ``j``, the raw parity mismatch differs from the
  number of bits corrected in codewords ``2*j`` and ``2*j + 1`` at UI ``u``,
  modulo 2 (a corrected single-bit error explains exactly its own mismatch);
* a codeword's severity code is 11;
* it is a late or dropped read.

A corrected burst is delivered with the corrected data and no poison. The data
of a poisoned burst is the data as received, corrected where a codeword could
be corrected, and zero for a late or dropped read.

The read path adds a fixed latency: the burst of a read that expires at edge
``N = R + RL`` is launched on DFI at a dfi_clk edge ``Q`` with
``N < Q <= N + 18``. It leaves at ``Q = N + 8 - (N mod 4)``, in slot 0 when
``N mod 4`` is 0 or 1 and in slot 1 otherwise. Reads return in the order
requested, at one burst per clk_d2 cycle at full rate.

Counted per released burst, at most once each: ``CORRECTED`` (any codeword
corrected), ``UNCORRECTABLE`` (any codeword uncorrectable), ``RD_PARITY`` (any
raw parity mismatch), ``SEV_SINGLE``, ``SEV_MULTI`` and ``SEV_UNCORRECTED`` (any
codeword with severity 01, 10 or 11). Late and dropped reads count only as
``FIFO_LATE`` and ``FIFO_OVERFLOW``.


Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_phy_n``
     - 16 clk_phy cycles with clk_phy running
     - dividers, all clk_phy, clk_d2 and clk_d4 logic, counters and sticky
       flags, the datapath's copy of the configuration
   * - ``dfi_rst_n``
     - 40 dfi_clk cycles
     - transaction state in every domain: write and read pipelines, burst
       index, replay queue, release timers, alignment FIFO and its accounting
   * - ``axi_rst_n``
     - 16 aclk cycles
     - AXI4-Lite slave and register file, which then returns to its reset
       values and sends them to the datapath

**rst_phy_n.** Assertion is asynchronous. At once ``dfi_init_complete``,
``dfi<p>_rddata_valid``, ``dfi<p>_rpl_valid`` and ``phy<p>_wr_valid`` are
forced low, and stay low while the clocks are stopped. clk_d2, clk_d4 and
``dfi_clk`` stop low within 8 clk_phy cycles, each after completing its high
phase, so the controller sees no short pulse on ``dfi_clk``. On release the
dividers restart first, with clk_d2 and clk_d4 rising together on one clk_phy
edge. The logic of all three clocks is held in reset for at least two clk_d4
cycles with the clocks running, and released together at an edge where clk_d4
rises. The register file then sends the configuration again, and
``dfi_init_complete`` rises when it has arrived, within 100 ns of the last of
the release of ``rst_phy_n``, the release of ``axi_rst_n`` and the start of
aclk. Configuration registers keep their values.

``rst_phy_n`` also resets the PHY: no read data of a read accepted before it
arrives after it, and the PHY sends no read beat before ``dfi_init_complete``
rises. A DERR pulse captured before then may be counted or not.

The AXI4-Lite side sees the reset through an aclk copy of it, which
``STATUS.PHY_RESET`` shows. The copy is asserted at the second or third aclk
rising edge after ``rst_phy_n`` falls, and released at the fourth or fifth aclk
rising edge after the logic of the three clocks is released. A reset that
begins and ends while aclk is stopped asserts the copy too, at the second aclk
rising edge after aclk starts, so the configuration is still sent again. While
it is asserted, accesses that need the datapath (counters and sticky flags) are
answered with SLVERR at once. An access that waits on the datapath when
``rst_phy_n`` falls, or that starts before the copy is asserted, gets exactly
one response. It is the normal one, with a counter's value from before the
reset, if the handshake with the datapath ends before the copy is asserted, and
otherwise the one given for an access during the reset.

**dfi_rst_n.** It is sampled at dfi_clk edges and used in the clk_d4 logic
directly, so a transfer in the first dfi_clk cycle after the reset ends is
accepted. While it is low, every DFI input is ignored, ``dfi<p>_rddata_valid``
and ``dfi<p>_rpl_valid`` are low, and the next burst index is 0.
``dfi<p>_rddata_valid`` is low from the first dfi_clk edge at which the reset
is sampled low. A DERR pulse or PHY read beat captured at a clk_phy edge from
the first dfi_clk edge that samples ``dfi_rst_n`` low to the first that samples
it high, both included, is discarded, and so is the ``ORPHAN_DERR`` count of a
DERR captured at the edge before. Other events decided in that window may be
counted or not. Transfers accepted before the reset was sampled may be lost;
those that reach the PHY are complete bursts and in order. The minimum length
covers the longest read latency (127) plus eight cycles of lateness, counted
from the last read accepted, so that no read data of an earlier read reaches
the FIFO after the reset. Counters, sticky flags and the configuration are
kept.

**axi_rst_n.** It resets the AXI4-Lite slave and the register file. A write
that the reset cuts after the slave has taken it may be carried out or dropped,
and one that is carried out completes within 3 aclk cycles of the first aclk
edge that samples ``axi_rst_n`` low. An access that the reset cuts short gets
no response. A read whose data is ready at the aclk edge that first samples
``axi_rst_n`` low is one of them, but its data is still loaded into
``axi_rdata``, which then holds it. An access in the first aclk cycle after the
reset ends is accepted. The register file sends its reset configuration to the
datapath, under the rules below for a configuration change. With the datapath
out of reset, it arrives within 2 aclk cycles of the first aclk edge that
samples ``axi_rst_n`` high. Counters and sticky flags are kept. ``axi_irq`` is
low while ``IRQ_MASK`` is 0.

At power-up all three resets are asserted together. Every control output
(``dfi_init_complete``, the valids, ``axi_bvalid``, ``axi_rvalid``,
``axi_irq``) is known and inactive during and after reset.


Registers
---------

The register file has a 12-bit byte address and 32-bit data. Address bits
``[1:0]`` are ignored. An address that is not listed answers SLVERR, with read
data 0. Reset values are given in hexadecimal.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 47425801
     - block identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - bit 0 INIT_COMPLETE, bit 1 PHY_RESET (aclk copies; PHY_RESET covers
       ``rst_phy_n`` and the release sequence after it, with the delays given
       under Resets). INIT_COMPLETE follows ``dfi_init_complete`` within 4
       aclk cycles. PHY_RESET is set within 3 aclk cycles of the assertion of
       ``rst_phy_n`` and cleared before ``dfi_init_complete`` rises
   * - 0x008
     - PARAM
     - RO
     - ALIGN_DEPTH
     - ``[3:0]`` alignment FIFO depth
   * - 0x100 + 0x100 * p
     - CTRL
     - RW
     - 3
     - bit 0 ENABLE, bit 1 REPLAY_EN
   * - 0x104 + 0x100 * p
     - RD_LATENCY
     - RW
     - 20
     - ``[6:0]`` RL in clk_phy cycles, 12 to 127
   * - 0x108 + 0x100 * p
     - DERR_LATENCY
     - RW
     - 8
     - ``[4:0]`` D in clk_phy cycles, 4 to 31
   * - 0x10C + 0x100 * p
     - IRQ_MASK
     - RW
     - 0
     - ``[13:0]``, 1 lets the sticky flag raise ``axi_irq``
   * - 0x110 + 0x100 * p
     - STICKY
     - RW1C
     - 0
     - ``[13:0]``, set with each counted event
   * - 0x140 + 0x100 * p + 4 * i
     - COUNT_i (i = 0 to 13)
     - RO, write clears
     - 0
     - ``[15:0]`` saturating event counter

Event numbers ``i``, used for counters, sticky flags and mask bits alike:

.. list-table::
   :header-rows: 1

   * - i
     - name
     - counted when
   * - 0
     - CORRECTED
     - a released burst had a corrected codeword
   * - 1
     - UNCORRECTABLE
     - a released burst had an uncorrectable codeword
   * - 2
     - RD_PARITY
     - a released burst had a raw parity mismatch
   * - 3
     - DERR
     - a DERR was captured
   * - 4
     - REPLAY
     - a marked slot was served from a valid entry
   * - 5
     - REPLAY_MISS
     - a marked slot found the queue empty or its entry invalid
   * - 6
     - ORPHAN_DERR
     - a DERR matched no burst
   * - 7
     - QUEUE_FULL
     - a DERR was dropped with the queue full
   * - 8
     - FIFO_LATE
     - a read expired with no burst for it
   * - 9
     - FIFO_OVERFLOW
     - an arriving burst was dropped
   * - 10
     - FIFO_UNSOLICITED
     - an arriving burst had no read
   * - 11
     - SEV_SINGLE
     - a released burst had a codeword with severity 01
   * - 12
     - SEV_MULTI
     - a released burst had a codeword with severity 10
   * - 13
     - SEV_UNCORRECTED
     - a released burst had a codeword with severity 11

An event reaches its counter and its sticky flag within 10 clk_phy cycles of
the edge at which the DERR is captured, the marked slot is sampled, the read
expires or the burst arrives.

Bus behaviour:

* The slave takes one access at a time. A write needs both its address and its
  data; they may come in either order. When a read and a write are both
  waiting at one aclk edge, the read is served first and returns the value
  before the write.
* While ``axi_rvalid`` is low, ``axi_rdata`` holds the data of the last read
  response, across ``axi_rst_n`` too; before the first read after power-up it
  is undefined.
* Bits outside a register's fields read 0 and are ignored on writes, and the
  latency limits apply to the field. ``axi_wstrb`` selects the bytes written in
  RW and RW1C registers. A write to a counter clears it whatever the strobes.
* A write of RD_LATENCY below 12 or DERR_LATENCY below 4 answers SLVERR and
  leaves the register unchanged. A latency write without byte 0 in its strobes
  leaves the register unchanged and answers OKAY. A write to a RO register
  answers SLVERR.
* Response times count from the aclk edge at which the whole request is
  presented with the slave idle to the aclk edge that launches the response.
  Reads of ID, STATUS, PARAM, CTRL, the latencies, IRQ_MASK and unlisted
  addresses, and writes that need no handshake (IRQ_MASK, read-only and
  unlisted addresses, refused latency writes), are answered from aclk registers
  within 1 aclk cycle. Configuration writes are answered within 8 aclk cycles.
  One that comes in the first 8 aclk cycles after ``axi_rst_n`` ends or
  PHY_RESET clears waits for the configuration that is sent again then, and is
  answered within 16. Counter and sticky accesses take a handshake with clk_d2
  and are answered within 24 aclk cycles, or with SLVERR within 4 aclk cycles
  while the aclk copy of ``rst_phy_n`` is low.
* A counter saturates at 0xFFFF. A clear and an increment at one clk_d2 edge
  leave 0. A sticky flag set and its clear at one edge leave it set.
* ``axi_irq`` is the OR over both pseudo-channels of ``STICKY & IRQ_MASK``. It
  follows a change of either within 8 aclk cycles.

Configuration changes. A write to CTRL, RD_LATENCY or DERR_LATENCY updates the
register and sends the pseudo-channel's configuration to the datapath. The
response comes once the datapath has taken it, or at once if the datapath is in
reset (the value is sent when the reset ends). Then:

* ENABLE and REPLAY_EN change once, at one clk_phy edge after the aclk edge
  that takes the write's address and data and before the response. Every
  request before that edge sees the old value and every request after it the
  new one, and both bits of one write change at the same edge. Since aclk is
  asynchronous, the edge is free within that window. Transfers and DERRs that
  come after the response see the new value. The outcome of each change is
  given below.
* RD_LATENCY takes effect once no read is unexpired, within four clk_phy
  cycles of the last expiry. A read uses the latency in force when it was
  requested, so no read is shifted.
* DERR_LATENCY is used for the DERRs captured from edge ``L + 32`` on, so no
  DERR is matched to a wrong burst. ``L`` is the last edge at which a beat 0
  was launched before the first edge, after the value reached the datapath,
  that follows 32 cycles with no beat 0 launched. Under continuous writes the
  old value stays in use.

ENABLE is sampled with the DFI requests at a dfi_clk edge, so both write
slots and both read slots of one cycle see the same value. REPLAY_EN is
applied where a DERR captured at ``X`` is written to the queue, at ``X + 2``.
Under traffic a change gives:

.. list-table::
   :header-rows: 1

   * - change
     - requests before the change
     - requests after the change
   * - ENABLE 1 to 0
     - accepted bursts are sent with their indices, their DERRs are handled
       and accepted reads return their data
     - write and read slots are ignored and take no index. A marked slot is
       not served, and its entry stays queued and offered
   * - ENABLE 0 to 1
     - slots are ignored
     - slots are accepted, the first with the next burst index
   * - REPLAY_EN 1 to 0
     - DERRs are queued and offered
     - DERRs are counted but not queued or offered. Entries already queued are
       offered and served by marked slots as before
   * - REPLAY_EN 0 to 1
     - DERRs are counted but not queued
     - DERRs are queued and offered

In the bench run register_traffic, with aclk at 500 MHz, ENABLE changed at a
dfi_clk edge 7 to 11 clk_phy cycles after the aclk edge that took the write,
and the response came about 16 cycles after that edge.


Throughput and latency summary
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - write and read throughput, each pseudo-channel
     - one burst per clk_d2 cycle, 128 Gb/s
   * - DFI write to PHY beat 0
     - ``E + 5 + 2*s``
   * - DERR capture to earliest marked slot that must be served
     - 12 clk_phy cycles
   * - expiry of the read latency to DFI read data
     - at most 18 clk_phy cycles
   * - replay queue
     - 8 entries per pseudo-channel
   * - sideband
     - 2 indices per dfi_clk cycle
