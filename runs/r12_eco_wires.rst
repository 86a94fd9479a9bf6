r12: ECO sessions on extracted and estimated wires, and the router's DRT-1231 stops
==================================================================================

Both tests below ran the committed ECO scripts on r11's routed database
(``5_2_route.odb`` of the r11 line), outside the stage flow, in a folder of
their own.

Wires in the repair sessions
----------------------------

In r11 each ECO session extracted its input in the session that then wrote
the database. Extraction drops the router's patches from the wires in
memory, so the ECO stage had to remove every signal wire and route the whole
design again (about 40 minutes). The second and third sessions also timed
the nets that the first had changed as ideal wires, since those had global
routes only and no entry in the SPEF.

Now a session of its own extracts each session's input, and the repair
session reads that SPEF over estimates from the global routes
(``flow/estimated_wires.tcl``): nets with wires take the SPEF, and nets
without wires, the ones that an earlier session changed, keep their
estimate. Nets that the session itself changes are estimated from their
incremental global routes. Each session logs the split, for instance::

    wires: 53977 nets extracted (5_2_route.spef), 56 nets estimated from global routes
    wires: 53736 nets extracted (5_3_1_func_fast.spef), 533 nets estimated from global routes
    eco shift fast: 258 nets to route again, timed on estimated wires until then

On r11's routed database:

.. list-table::
   :header-rows: 1

   * - session
     - r11 (ideal wires on changed nets)
     - now
   * - func, FF: worst hold before, cells added
     - +1.0 ps, 40
     - +1.0 ps, 40
   * - shift, FF: worst hold before, cells added
     - -44.0 ps, 135
     - -1.2 ps, 129
   * - shift, SS: worst hold before, cells added
     - +5.3 ps, 0
     - +5.3 ps, 0

The -44.0 ps of r11 was an artefact of the ideal wires. With the SPEF alone
the timer reported 216 drivers without parasitics on the fix stage's input;
with the estimates 83 remain, every one a driver without loads (unconnected
outputs and unread inputs).

The fix stage keeps the routed wires and routes the
changed nets incrementally (``flow/incremental_route.sh``); the ECO stage
still routes every wire again (below).

DRT-1231
--------

r11's fix route stopped in the router's third pass with::

    [ERROR DRT-1231] Pin u_pc1.enc_data\[148\]_reg/SE does not have access point

Pin access had found an access point for every pin at the start
(``#stdCellPinNoAp = 0``). Every cell within 2 um of the flop is at the
same place, in the same orientation and of the same master in the ECO's
result and in both fix sessions' outputs; the whole fix resized one cell,
96 um away. The pin's net (``net5867``, 55 scan-enable pins) had kept its
wires. The nets routed again near it were the ones that the slow fix
session's slew repair had buffered: the enable of the clock gate copy
``_63779__tap6`` 1.4 um away (``net11577``) and the scan enable of two
other gate copies (``net11599``). These nets run from a gate copy at one
tap to the gate at another, 50 um away, and their slew was repaired only on
extracted wires.

The incremental ECO route on r11's database stopped the same way after 27
minutes, on ``u_pc0.slot_data\[465\]_reg/SE``, again the SE pin of a kept
scan-enable net. Its second attempt was ended by the kernel's
out-of-memory killer while another detailed route ran on the machine, so
that test did not finish; only one detailed route at a time fits in the
machine's 47 GB.

Changes (e7feb1c, 469bd0b):

* Slew is repaired with the fix stage's 20 ps margin in the first repair
  session after the tree and at global route (``SLEW_MARGIN``), so that the
  long enable and scan-enable nets are buffered before any wire is drawn.
* Every scan-enable net was routed again with the repaired nets, since both
  stops had been on such nets.

That was not the cause. In the release run r13 at d6c8203 the ECO's
incremental route (1,678 nets without wires, 263 of them the scan-enable
nets) stopped in its third pass again, now on D pins of kept nets::

    [ERROR DRT-1231] Pin u_pc1.u_read_path.u_fifo.release_q\[38\]_reg/D does not have access point

and, with that net routed again, on
``u_pc0.u_read_path.u_fifo.entry_q\[2721\]_reg/D`` and
``u_pc0.enc_data\[167\]_reg/D``. Each attempt took about 20 minutes. We
did not find what takes the access point away; the placement around the
pins is unchanged, and it happens only when many changed nets are routed
beside kept wires.

So the ECO stage, with about 1,700 changed nets, now removes every signal
wire and routes from the guides, as r10 and r11 did (0852a2c). Its sessions
still time on extracted and estimated wires as above. The fix stage routes
its changed nets beside the kept wires and, if the router stops with
DRT-1231, routes every net once more; ``incremental_route.sh`` logs that
with ``ROUTE RETRY``. r13 was resumed from the ECO stage at 0852a2c.
