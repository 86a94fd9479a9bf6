Shannon-GBX replay models
=========================

We check the write-parity replay of the Shannon-GBX interface (sections Write
path and DERR and replay) with two Murphi models. ``models/replay_messages.m``
holds the messages between the device, the block and the controller, and any
message that the receiving state does not expect is an error.
``models/replay_pipeline.m`` steps the replay pipeline of the Shannon-GBX
specification (section Replay buffer and DERR) one clk_phy edge at a time, with
its tables and with no stall or bypass that the plan does not state.

``make model`` generates each verifier with rumur (Debian package rumur,
version 2025.02.02), compiles it with ``cc -O2 -mcx16`` and runs it on two
threads. Build products and logs go to ``build/model``. The target fails when
rumur is not installed, on any error, and on any cover that is never reached,
because rumur counts an unreached cover as an error. It runs outside CI.


Reduction
---------

Both models are at the smallest size at which requests still collide. A
figure stated for a model maps back by replacing its index count with 256. The
model's reissue deadline (the fourth or sixth burst after the failing one) is
the block's 256th.

.. list-table::
   :header-rows: 1

   * - quantity
     - block
     - message model
     - pipeline model
   * - burst indices
     - 256
     - 4
     - 6
   * - queue entries
     - 8
     - 3
     - 2
   * - bursts sent after a burst before its DERR entry is written
     - up to 17
     - up to 1
     - up to 4
   * - DERR latency ``D``
     - 4 to 31
     - not timed
     - 4 and 5
   * - data of a burst
     - 256 bits
     - one bit
     - the writer's age in bursts

Three rules keep the reduced models faithful:

* An index must not come round before the DERR entry of its burst is written.
  A burst takes its index at edge ``t`` and its entry is written at
  ``t + 5 + D``, while its index returns at ``t + 512`` at the earliest. In
  the pipeline model that is ``t + 12`` against ``t + 10``, which is why it has
  six indices. Both models stop with an error if the rule breaks.
* Beat 0 leaves only at odd edges, so one latency puts ``X`` in two clk_d4
  phases. The latencies 4 and 5 cover all four.
* The queue must be deeper than the two lanes, so that an entry can wait
  behind both. The message model has this. The pipeline model does not (see
  below).


Message model
-------------

The model has no clock. Each rule is one message or one dfi_clk edge.

* **Controller.** It sends writes with a free data bit and marked slots, at
  most two per dfi_clk cycle. It keeps the indices it has accepted in order
  and marks slots for them in that order. When it owes none, it may mark a
  slot for the next index on the lanes before accepting it. It then counts
  that slot against the acceptance at the next dfi_clk edge, where it holds
  ``dfi<p>_rpl_ready`` high. Apart from that, ready and the time of each
  reissue are free, so the controller also misses the deadline.
* **Block.** Each burst takes the next index and its buffer address with data
  and poison bit, and every entry for that index becomes invalid. A DERR goes
  into the queue, or is dropped when the queue is full. At each dfi_clk edge the
  lanes shown are accepted with ready, and the offer moves on to the two
  oldest entries not accepted. A marked slot takes the head. It is served from
  the buffer if the head is valid, and is a poisoned miss if not.
* **Device.** It answers each burst in the order sent, pass or fail, with at
  most two bursts waiting. A failing burst's data and poison bit become what
  its reissue must carry. The age in bursts that the model keeps for each
  entry stands for the controller's burst count.

These are errors:

* an index on a lane that the controller has accepted or served;
* an index accepted twice;
* a marked slot that meets another report's entry, or an empty queue while
  the controller owes a reissue;
* a report reissued twice, or out of report order;
* a reissue with another burst's data and good check bits, or with a poison
  bit other than its failing burst's (so a poisoned burst that takes a DERR
  goes out poisoned again);
* an entry that is valid after its index has been given again, or invalid
  before that (the deadline boundary);
* lane 1 valid without lane 0, or both lanes on one entry;
* a reachable state from which the controller can no longer drain every
  reported burst (rumur ``liveness``).

The model leaves out latencies and clock phases, orphan DERRs, resets, the
``ENABLE`` and ``REPLAY_EN`` bits, counters and the second pseudo-channel.


Pipeline model
--------------

One rule is one clk_phy edge. Every register takes its input from the state
before the edge. The controller sets both slots (idle, write or marked) and
ready at each dfi_clk edge. It may mark slots at any time, also before any
index is offered, as the bench's controller does for the earliest slot. The
device may report any launched burst ``D`` edges later.

.. list-table::
   :header-rows: 1

   * - edge
     - stage in the model
   * - ``E`` (edge number ``n mod 4 = 0``)
     - DFI input register, two slots
   * - ``E + 1 + 2*s``
     - a marked slot reads the head of the queue, which leaves
   * - ``E + 2 + 2*s``
     - burst register, next index, entries for that index invalid
   * - ``E + 4 + 2*s``
     - encoded register, buffer write with the poison bit
   * - ``E + 5 + 2*s``
     - beat 0 launched, launch history entry
   * - ``X``
     - DERR input register
   * - ``X + 1``
     - history tap ``D`` gives the index
   * - ``X + 2``
     - queue write, dropped if the queue held its last entry before this edge
   * - every dfi_clk edge ``Q``
     - acceptance of the lanes not consumed since ``Q - 4``, then the offer

The model has no bypass. An entry written at ``X + 2`` is seen first by a read
at ``X + 3`` and by the first dfi_clk edge after ``X + 2``. The queue is a
table with a head pointer, an accepted count and a count of lanes not consumed
since they were launched. Ghost fields check it independently: an accepted
flag per entry, a consumed flag per lane, the age in bursts of each buffer
word's writer and of each entry's failing burst, and the age in edges of one
DERR, chosen freely.

These are errors:

* an accepted count that disagrees with the accepted entries, or an accepted
  entry on a lane;
* an entry on a lane before ``X + 3``, or an entry with no older entry waiting
  that is not on lane 0 at its one dfi_clk edge in ``X + 3`` to ``X + 6``;
* a valid head whose buffer word was written by another burst;
* a head that is valid after its index has been given again, or invalid
  before that;
* lane 1 valid without lane 0, or an accepted count beyond the queue.

The covers require, for every clk_d4 phase of ``X``, a slot served at the
first ``F`` with ``F >= X + 12`` and at the earliest ``F`` the block can
serve. They also require a reissue as the last burst before the deadline, a
miss one burst later, a DERR dropped while an entry leaves, an accepted lane
that was consumed, an entry consumed before it was offered, and a read at
``X + 2`` that misses its entry.

The model leaves out:

* Data and poison values. The poison bit is a flop written with the buffer
  word and read with it, so the check on the word's writer covers both. The
  message model checks the values.
* A queue of three. That run passed but took 426 s, so the model has two
  entries, which both lanes always show. Entries waiting behind both lanes
  are left to the message model.
* Orphan DERRs, DERRs on beat 1, latencies other than 4 and 5, resets,
  configuration changes, counters, and what the controller knows.


Runs
----

Runs on the development machine, two threads, times as the verifier reports
them. The two ``make model`` rows give two runs. A whole ``make model`` takes
about two minutes.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model (``make model``)
     - 1,503,344
     - 6,741,216
     - 74 s and 81 s
     - no error, all 7 covers reached, liveness proved
   * - pipeline model (``make model``)
     - 1,526,922
     - 4,929,219
     - 37 s and 40 s
     - no error, all 14 covers reached
   * - pipeline model with a queue of 3
     - 15,963,923
     - 51,692,655
     - 426 s
     - no error, over the limit, not in ``make model``
   * - first pipeline model, queue of 3, data bit and poison per burst
     - over 31,500,000
     - not reported
     - stopped at 600 s
     - cut down to the model above

The first message model had a controller that followed early-marked indices by
what the lanes had shown, and left ready free after an early mark. It passed
with the same state count in 88 s, and was replaced by the counting controller
described above.

To see that the checks catch faults, we planted faults in copies of the models.
Every one of them failed within a second.

.. list-table::
   :header-rows: 1

   * - planted fault
     - model
     - first error
   * - no invalidation when an index is given again
     - message
     - entry validity disagrees with the reissue deadline, and without that
       check a reissue with another burst's data
   * - invalid entries left off the lanes
     - message
     - accepted entries no longer at the head of the queue
   * - reissue of a poisoned burst sent clean
     - message
     - reissue poison differs from the failing burst
   * - acceptance counts every valid lane, consumed ones too
     - pipeline
     - accepted count beyond the queue
   * - entries invalid at the buffer write instead of at index assignment
     - pipeline
     - entry validity disagrees with the reissue deadline


Timing by clk_d4 phase
----------------------

The pipeline model's covers reach both served columns in every phase, and its
offer checks fix ``Q0``. ``Q0`` is the first offer edge. The earliest served slot is the first marked slot that sees the entry.
The budget slot is the first with ``F >= X + 12``. The last column is the
first slot that a controller can mark after it has seen the offer, which is
slot 0 at ``Q0 + 4``.

.. list-table::
   :header-rows: 1

   * - ``X mod 4``
     - ``Q0``
     - earliest served slot
     - budget slot
     - first slot after the offer is seen
   * - 0
     - ``X + 4``
     - slot 1 at ``E = X``, ``F = X + 7``
     - slot 0 at ``E = X + 8``, ``F = X + 13``
     - ``F = X + 13``
   * - 1
     - ``X + 3``
     - slot 0 at ``E = X + 3``, ``F = X + 8``
     - slot 0 at ``E = X + 7``, ``F = X + 12``
     - ``F = X + 12``
   * - 2
     - ``X + 6``
     - slot 0 at ``E = X + 2``, ``F = X + 7``
     - slot 1 at ``E = X + 6``, ``F = X + 13``
     - ``F = X + 15``
   * - 3
     - ``X + 5``
     - slot 1 at ``E = X + 1``, ``F = X + 8``
     - slot 1 at ``E = X + 5``, ``F = X + 12``
     - ``F = X + 14``

The block serves from ``F = X + 7`` or ``X + 8``, four or five cycles inside
the 12-cycle budget. In phases 2 and 3 the budget slot is slot 1 at ``Q0``
itself. A controller drives that slot before the offer is visible, so only a
controller that marks without an index (the bench's) uses it. The budget
table of the interface lists ``E >= X + 7`` for slot 0 only. For slot 1 the
bound is ``E >= X + 5``.


What the models settled
-----------------------

The interface note left the following open when the models were written. We
decided each point as below, and the Shannon-GBX interface, section DERR and
replay, now states it.

* **The offer moves on at the accepting edge.** The offer launched at an edge
  with ready high already leaves out the lanes accepted there. Read literally,
  "the offer moves on from the next edge" keeps them on the lanes for one more
  cycle, and a controller that holds ready high takes them twice (test T1).
* **A controller that marks before accepting.** It may do so only for an index
  shown on a lane in the cycle before the slot's edge, and it takes that index
  with ready high at that same edge. A counting controller that leaves ready
  low there loses the next index (test T2). A slot marked before any index is
  shown can take an entry that is never offered (test T7), which a real
  controller cannot account for.
* **Invalid entries are offered and accepted like valid ones.** A marked slot
  that meets one is a miss. If the block left them off the lanes, the
  controller's reissues would shift by one entry and carry wrong data with
  good check bits.
* **The full check is made at the queue write at ``X + 2``,** against the
  entries held before that edge. A check at capture misses the entry that is
  still between capture and write (test T4).
* **The first read that sees a new entry is at ``X + 3``.** The note's sentence
  on a DERR and a read at the same edge is true but concerns edge ``X``. The
  edge that matters is ``X + 2`` (test T6).
* **A withdrawn entry.** The offer launched at the first dfi_clk edge after
  the consumption leaves it out. An acceptance at that edge does not move the
  offer (test T3).
* **Offer timing.** ``X + 3 <= Q0 <= X + 6`` holds unless a marked slot has
  consumed the entry before ``Q0``, which can happen for ``X mod 4`` of 0, 2
  and 3.
* **The poison flop** is written with the buffer word at ``E + 4 + 2*s``. Any
  write edge from the index assignment to the word write gives the same
  behaviour, because no valid entry points at the address in between.
* **The deadline counts bursts sent after the failing one.** The reissue is
  served when 255 bursts lie between it and the failing burst, and misses when
  256 do (test T5).


Counterexamples and bench tests
-------------------------------

Edges are numbered from a dfi_clk edge ``E = 0`` after ``dfi_init_complete``,
and indices from 0 after the reset. T1, T2 and T4 are the counterexamples that
the models found against literal readings of the note. T3 and T5 come from the
planted faults, and T6 and T7 from boundaries that the covers require.

* **T1, one acceptance.** ``D = 8``. Write in slot 0 at ``E = 0`` (burst 0,
  beat 0 at 5), DERR captured at 13. The offer at 16 shows index 0 on lane 0.
  Ready is high from 16 on. Check that index 0 is accepted at 20,
  ``rpl_valid`` is low in the cycle after 20, and slot 0 marked at 20 goes
  out at 25 with burst 0's data (``REPLAY`` = 1).
* **T2, early mark with ready low.** ``D = 8``. Writes in both slots at
  ``E = 0`` (bursts 0 and 1), DERRs captured at 13 and 15. The offer at 20
  shows indices 0 and 1, and ready is low at 20, 24 and 28. Slot 0 is marked
  at 24 and is served with burst 0's data (beat 0 at 29). Check that the
  offer at 28 shows index 1 alone on lane 0. With ready high at 32 index 1 is
  accepted, and slot 0 marked at 32 goes out at 37 with burst 1's data. The
  bench's controller model must tie its slot at 24 to index 0, the index it
  saw on lane 0.
* **T3, acceptance of a consumed lane.** ``D = 4``. Write in slot 0 at
  ``E = 0`` (burst 0, beat 0 at 5), DERR captured at 9, offer at 12 with index
  0. Slot 1 is marked at 12 and served at 19 with burst 0's data (index 1).
  Ready is high at 16 and moves nothing, so the offer at 16 is empty. Then
  write in slot 0 at 16 (burst 2, beat 0 at 21), DERR captured at 25. Check
  that index 2 is on lane 0 from 28, is accepted at 32, and that slot 0 marked
  at 32 carries burst 2's data.
* **T4, full queue.** ``D = 8``, ready low, no marked slot. Writes in both
  slots at ``E = 0, 4, 8, 12, 16`` (bursts 0 to 9). DERRs captured at
  13, 15, ..., 29 on bursts 0 to 8. The ninth is written at 31 with eight
  entries held, so it is dropped and ``QUEUE_FULL`` = 1. Accepting and
  reissuing then gives the data of bursts 0 to 7 with ``REPLAY`` = 8. In a
  second run slot 1 is marked at 28 and takes the head at 31. The ninth DERR
  must still be dropped.
* **T5, deadline.** ``D = 8``. Burst 0 fails (slot 0 at ``E = 0``, DERR
  captured at 13), then writes follow at full rate. (a) Bursts 1 to 255 are
  writes and burst 256 is a marked slot. It goes out with burst 0's data and
  index 0. (b) Bursts 1 to 256 are writes, burst 256 in slot 0 of some
  ``E``, and slot 1 of that ``E`` is marked. Its read at ``E + 3`` falls after
  burst 256 took index 0 (``E + 2``) and before its buffer write (``E + 4``).
  The slot must miss (``REPLAY_MISS`` = 1, sticky flag set, own data with the
  poison pattern) although the buffer still holds burst 0's data.
* **T6, read at the queue write.** ``D = 4``. Write in slot 0 at ``E = 0``
  (beat 0 at 5), DERR captured at 9, entry written at 11. Slot 1 is marked at
  ``E = 8`` and reads at 11. It misses (``REPLAY_MISS`` = 1, poisoned). Slot 0
  marked at 12 reads at 13 and carries burst 0's data.
* **T7, served before offered.** ``D = 5``. Write in slot 1 at ``E = 0``
  (beat 0 at 7), DERR captured at 12. Slot 1 marked at 12 reads at 15 and goes
  out at 19 (``X + 7``) with burst 0's data. Check that no index is offered at
  16 or later.

The budget cases of the table above, one per clk_d4 phase of ``X``, are the
bench's replay loop runs at the 12-cycle limit.
