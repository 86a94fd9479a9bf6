Shannon-GBX constraints
=======================

Shannon-GBX is timed in two modes. In func the PHY clock and the two divided
clocks run the datapath and aclk runs the register file. In shift every flop
runs on scan_clk with the dividers bypassed. Each mode has its own SDC file,
``constraints/func.sdc`` and ``constraints/shift.sdc``. The flow reads them at
every stage, and the sign-off command reads them on the flat routed layout in
one session per mode and corner. Times are in ps and capacitances in fF, the
units of the ASAP7 libraries.

The figures are the specification's (Shannon-GBX specification, section
Clocks and modes), which takes them from the Shannon-GBX requirements,
Targets. Measured figures below are from run r17, read from its sign-off
report unless another of its reports is named, on the constraints as they
stand. Neither file has a multicycle path, a clock group or a full false
path.


Functional mode
---------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - clk_phy
     - port ``clk_phy``
     - 1000
     - 30
     - 10
   * - clk_d2
     - ``u_clock_gen.u_buf_d2.u_cell/Y``, divide by 2 of port ``clk_phy``
     - 2000
     - 60
     - 10
   * - clk_d4
     - ``u_clock_gen.u_buf_d4.u_cell/Y``, divide by 4 of port ``clk_phy``
     - 4000
     - 120
     - 10
   * - dfi_clk
     - port ``dfi_clk``, clk_d4 divided by 1
     - 4000
     - 120
     - 10
   * - aclk
     - port ``aclk``
     - 2000
     - 60
     - 10

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps, as the
specification gives them.

* **Divided clocks.** They are generated from the ``clk_phy`` port and defined
  on the buffer cell that follows each divider register, not on the register
  output, because the tree builder stops at a generated clock on a register
  output. From the ``clk_phy`` port the timer counts the divider register and
  the buffer into each divided clock's latency. In r17 clk_d2 and clk_d4
  both leave their buffers 124 ps after ``clk_phy`` at the pin, at SS.
* **Edge alignment.** ``-divide_by`` from the ``clk_phy`` port puts the first
  rising edge of both divided clocks on a clk_phy rising edge. The dividers
  count so that clk_d2 and clk_d4 rise together on one clk_phy edge
  (specification, section Clock generator). The divider phase simulation
  (``make divider-phase``) checks that this holds after every reset. In r17
  all 485 restarts were aligned, with ``dfi_clk`` pulses of at least 2.0 ns.
  The sign-off check of generated clocks found each one reaching its
  master.
* **dfi_clk** is a generated clock on its output port, so DFI data is timed
  against the clock that leaves the block with it. The
  ``set_output_delay 0 -clock clk_d4`` on the port sets no requirement. The
  port carries a clock and no data path ends there (r17 timed no check to it
  in func), and the statement only keeps check_setup from reporting an
  output without delay.
* **Synchronous crossings** among clk_phy, clk_d2 and clk_d4 carry no
  exception. They are timed at the nearest edge, 1 ns for each pair with
  clk_phy and 2 ns between clk_d2 and clk_d4 (specification, section
  Crossings). The skew at their registers is within -60.7 to +34.0 ps in r17
  (our clock skew report, SS and FF, both modes), against 80 ps. With the
  pairs added from the fan-in where the path search stops at its cap, an
  outer bound, it is within -60.7 to +46.6 ps in r17.
* **aclk** is asynchronous. The timer would relate it to clk_phy as if it were
  synchronous, so every path between aclk and the other clocks is bounded by
  the exceptions below.

Mode
~~~~

``test_mode`` and ``scan_en`` are set to 0 by case analysis. With
``test_mode`` at 0 the four clock muxes pass clk_phy, the divided clocks and
aclk, and ``scan_clk`` is blocked and has no clock in func. With ``scan_en``
at 0 every scan flop takes its functional input and every clock gate's test
enable is low. The shift mode sets both to 1, so each value is timed in some
mode. The netlist simulations hold both pins at 0, as the sign-off
configuration states for the scan logic inserted at layout, and the scan
flush simulation covers shift through all 16 chains.

Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is in neither mode,
because the requirements name only the functional and the scan shift modes.
The capture cycle is therefore not timed.

Drivers, loads and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input is driven by ``BUFx4_ASAP7_75t_R``. Every output has 10 fF, and
the PHY outputs 4 fF because the PHY abuts the block (specification, section
Clocks and modes).

* Cell and net delays are derated by 0.95 early and 1.05 late. This is the
  specification's 5% OCV at SS, applied at FF as well for hold.
* ``fakeram_256x64`` has a typical view only (0.70 V, 25 C), which the flow
  and sign-off use at SS and at FF. Its cell delays are derated by 0.90 early
  and 1.10 late. The derate on the library cell is more specific than the
  global one, so it replaces the 5% on the macros. This is the 10% that
  sign-off asks on instances with only a typical view, and it gives the
  macro's 0.218 ns clock-to-output as 0.24 ns in the replay loop budget
  (specification, section Replay loop budget).

The 10% is a rule, not a characterization. A real SRAM at 0.63 V and 100 C
can be slower than 1.1 times its typical delay. The derate also acts on delay
arcs only (``-cell_delay``), so the macro's own setup and hold requirements,
50 ps each in its view, are used as given, without margin. Every path that
starts or ends at a macro pin is an estimate. In r17 these paths had +190.8 ps
of setup at SS, into ``addr_in``, and +5.0 ps of hold at FF, into ``wd_in``,
in an OpenSTA session of our own (one corner a session, on the final
database, the hand-off SPEF and the resolved functional SDC), not in the
sign-off report.
The hold figure is 2.2 ps above the worst hold in func (+2.8 ps, on a scan
link within clk_phy).

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock, counted from
     - external delay, max and min (ps)
     - r17 setup at SS (ps)
     - r17 hold at FF (ps)
   * - PHY inputs (``phy<p>_rd_*``, ``phy<p>_derr``)
     - clk_phy, mean arrival
     - 350, 0
     - +270.4
     - +10.6
   * - PHY outputs (``phy<p>_wr_*``)
     - clk_phy, mean arrival
     - 350, 0
     - +277.4
     - +42.9
   * - DFI inputs, ``dfi_rst_n``
     - dfi_clk, at the ``dfi_clk`` pin
     - 1800, 0
     - +1320.6
     - +50.6
   * - DFI outputs, ``dfi_init_complete``
     - dfi_clk, at the ``dfi_clk`` pin
     - 1800, 0
     - +1752.6
     - +26.8
   * - AXI4-Lite inputs
     - aclk, mean arrival
     - 1000, 0
     - +523.4
     - +5.7
   * - AXI4-Lite outputs
     - aclk, mean arrival
     - 1000, 0
     - +493.6
     - +125.5
   * - ``scan_in``
     - clk_phy, mean arrival
     - 350, 0
     - +207.1
     - +8.3
   * - ``scan_out``
     - clk_phy, mean arrival
     - 350, 0
     - +257.4
     - +78.6

The slacks are the worst at any port of the group in the flat timing of
r17's hand-off check, on the resolved constraints and the handed-over SPEF.
Hold at SS was larger than at FF for every group.

* **PHY and AXI4-Lite.** The delays are given through ``at_mean_arrival``, the
  sign-off command's SDC helper (``signoff help timing``). Before the clock
  tree it gives ``-clock`` alone. Once the tree is built it adds a
  ``-reference_pin`` at the register whose clock arrival, at the corner being
  timed, is nearest the mean over the clock's registers. The budget then
  counts from the mean clock arrival at our registers, as the specification
  states, and not from the clock pin. Our insertion delay takes nothing from
  the 650 ps that the PHY leaves us, and the chip balances the PHY's clock to
  that mean arrival (see the Shannon-GBX integration notes). Counted from the
  pin, our insertion of about 300 ps would come out of those 650 ps
  (Shannon-GBX design review, row R12). Sign-off holds the port registers
  near the mean, within 50 ps on clk_phy. In r17 they were within 16.8 ps on
  clk_phy and 1.7 ps on aclk, at SS.
* **DFI.** The budget counts from the ``dfi_clk`` pin, where the controller
  takes its clock. The delays name ``-clock dfi_clk`` and no reference pin,
  so the propagated latency of dfi_clk to its pin (345.0 ps at SS and
  210.1 ps at FF in r17) enters every DFI path. Every DFI port thus gets the
  clock that crosses the boundary with it.
* **Scan ports.** The chains stay connected in func, where ``scan_in`` reaches
  only SI pins with ``scan_en`` at 0 and ``scan_out`` repeats the last flop of
  each chain. The specification gives these ports a budget in shift only, and
  sign-off needs every port constrained in every mode. They take the PHY's
  350 ps on clk_phy, the tightest budget of the block, and the sign-off
  configuration holds them to the same figure. The figure has no functional
  meaning, and the chip has nothing to meet on these ports in func.

Asynchronous reset
~~~~~~~~~~~~~~~~~~

``rst_phy_n`` gets ``set_max_delay 2000 -ignore_clock_latency`` and
``set_false_path -hold``. It reaches only the asynchronous clears of five
two-flop synchronizers (``gbx_sync`` with ``ASYNC_CLEAR``), which are 10
flops: ``u_alive_sync``, ``u_phy_sync``, ``u_d2_sync`` and ``u_d4_sync`` in
the reset controller, and ``u_regs.u_phy_reset_record`` on aclk. The
exceptions cover exactly these 10 endpoints.

At release the recovery check is bounded by 2.0 ns, the specification's
bound on ``set_max_delay`` (section Crossings), which the sign-off limits also
apply to asynchronous inputs. In r20 it had +1790.2 ps at SS. Removal is cut
because the release has no relation to any clock edge. When the clears lift,
only ``u_alive_sync`` has a 1 at its input. A metastable first stage there is
taken up by its second stage, and ``u_run_sync`` adds two more stages before
the dividers see the run request. The other three synchronizers see 0 at
their inputs, since the release requests stay low until the release sequence
has started, and ``u_regs.u_phy_reset_record`` sees ``d2_ready``, which
``rst_phy_n`` clears too, so their release cannot go metastable.

The assertion has no timing at the port, but it is not free of hazards. The
five outputs fall at once, with no relation to any clock, and flops of their
own clock take them as data. A flop whose capture window holds the fall can
take the old value or the new one, or go metastable. Each such consumer, as
read in the RTL:

* ``phy_rst``, ``d2_rst`` and ``d4_rst``, and the transaction resets built
  from them, are synchronous resets of their own domains. A flop that misses
  the fall at one edge is cleared at the next edge of its clock. clk_d4 can
  stop before that edge, and the flop then keeps its stale value until the
  release sequence runs the clocks in reset for at least two clk_d4 cycles. A
  stale value reaches only flops that are in reset themselves, replay buffer
  entries, which are written again before they are read, and output ports
  whose valids are forced low.
* ``phy_out_enable`` and ``d4_out_enable`` only gate output ports, which the
  interface forces low at once.
* ``sequence_alive`` clears the release sequence on clk_phy. Those flops drive
  only the inputs of the three domain synchronizers, which ``rst_phy_n`` holds
  cleared, and they are cleared again at the next clk_phy edge, well within
  the 16-cycle minimum length. It reaches the dividers through ``u_run_sync``,
  a plain synchronizer.
* The domains reach aclk only in the register block. ``rst_phy_n`` clears
  ``u_regs.u_phy_reset_record`` at once, which then takes ``d2_ready`` at
  aclk edges, so a reset that begins and ends while aclk is stopped still
  reaches the aclk logic once aclk runs. The record falls without a clock and
  reaches the aclk logic only through ``u_regs.u_datapath_ready_sync``, a
  plain two-flop synchronizer, so every aclk flop sees the reset begin at the
  same edge, the second or third after ``rst_phy_n`` falls. A
  configuration or counter acknowledge raised after the fall passes one aclk
  flop more than the copy before it can end an access, so it cannot complete
  an access that the reset cuts short. The counter result does not change
  while ``d2_rst`` is high, and after it the clk_d2 side serves no counter
  request until it has seen the copy asserted and released through
  ``u_regs.u_event_counters.u_ready_sync``. ``init_complete`` and the sticky flags are levels
  that cross through their own synchronizers.

The sign-off crossing check confirms the structure of the reset crossings
(r20, with the 10 endpoints above). The bench runs
``reset_phy`` and ``reset_random`` assert and release ``rst_phy_n`` at a
fraction of a cycle, and the divider phase simulation repeats it over 485
restarts. No assertion or formal proof covers these paths, except the
counter handshake, whose proof (``make formal-counters``) lets the first
stage of each of its synchronizers take the old or the new value.
A zero-delay simulation shows neither metastability nor a flop that misses
the fall. In the aclk logic the reset race runs let each flop that takes the
fall without a clock take the old or the new value at that edge; in the
other domains the synchronizer structure is the only backing.

aclk crossings
~~~~~~~~~~~~~~

Paths from aclk to clk_phy and clk_d2, and back, get
``set_max_delay 2000 -ignore_clock_latency`` and ``set_false_path -hold``. In
r17 they cover 525 endpoints from aclk and 51 towards it. The crossings
are:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - made safe by
   * - configuration request, counter request
     - aclk to clk_phy, aclk to clk_d2
     - two-flop synchronizer
   * - configuration acknowledge, counter acknowledge
     - clk_phy to aclk, clk_d2 to aclk
     - two-flop synchronizer
   * - configuration word (``gbx_config_sender``, one per pseudo-channel)
     - aclk to clk_phy
     - four-phase handshake, the word held from before the request rises
       until the acknowledge returns
   * - counter command of ``gbx_event_counters`` (channel, index, mask,
       sticky, write)
     - aclk to clk_d2
     - four-phase handshake, the command held under the raised request
   * - counter result
     - clk_d2 to aclk
     - four-phase handshake, the result held from the acknowledge until the
       next request
   * - 28 sticky event flags
     - clk_d2 to aclk
     - a two-flop synchronizer each, since every flag is a level
   * - ``d2_ready``, ``init_complete``
     - clk_d2 to aclk, clk_phy to aclk
     - two-flop synchronizer
   * - aclk copy of the PHY reset (``datapath_ready``), which the counter
       handshake waits for after a reset
     - aclk to clk_d2
     - two-flop synchronizer
   * - scan chain links between domains (SI pins)
     - both ways
     - not used in func, where ``scan_en`` is 0

**Why 2.0 ns.** The bound is the specification's (section Crossings). A
handshake's data must have settled before the far side acts on the
synchronized request. The far side acts two of its clock cycles after it
first samples the request. For the configuration word that is two clk_phy
cycles, 2.0 ns. For the counter command it is two clk_d2 cycles, 4.0 ns, and
for the counter result two aclk cycles after the acknowledge is first
sampled, 4.0 ns. A 2.0 ns bound on every path, clock latency aside, keeps the
data settled in each case. The configuration word is the tight case. The
bound itself leaves only the request's own path delay as margin, less the
skew between the synchronizer and the configuration register. In r17 the
word paths had 1453 ps to spare within the bound at SS.

**Why no hold.** The data changes only while the far side is idle, with the
request low and the acknowledge fallen, so no capture edge can see it change.
Hold has no meaning between asynchronous clocks.

No functional path joins aclk and clk_d4, and the exceptions do not name
clk_d4. In r17 no scan chain link joins the two domains either, and sign-off
times no path between them in either direction. In r11 five scan links did
(three from aclk, two towards it). They ended on SI pins, so they carried
nothing in func, and the timer treated them as synchronous paths, with at
least +20.4 ps of hold at FF.

The sign-off crossing check confirms the structure of every crossing (3,436
in all), namely that each synchronized signal enters a two-flop synchronizer
and that each data path is qualified by a synchronized control. It does not
check that the data is held stable, and no assertion in the RTL or the
bench and no formal proof does either. The Murphi models cover only the replay
protocol. Only the bench tests the handshakes, in the ``registers``,
``reset_axi`` and ``reset_random`` runs, the last with resets in each cycle of
a transfer between clocks.

**scan_out[7] and scan_out[8].** The last flops of chains 7 and 8 are aclk
registers (in r23 ``u_regs.u_axi_slave.write_address_q[9]`` and
``u_regs.access_wdata[9]``; the chains are stitched by location, so the two
flops can change with the layout), and their paths to ``scan_out[7]`` and
``scan_out[8]``, timed against clk_phy, fall under the same exception
(+1447.4 ps and +1434.9 ps at SS in r23). No
synchronizer, handshake, assertion or proof backs them. They are safe only
because ``scan_out`` carries no data in func. The sign-off configuration lists
the two crossings with that reason, and sign-off reports them as listed and
not verified. The integration notes pass the rule on to the chip.


Shift mode
----------

scan_clk has a period of 10,000 ps, 300 ps of setup uncertainty and 10 ps of
hold uncertainty. ``test_mode`` and ``scan_en`` are set to 1, so every clock
mux passes scan_clk, the dividers are bypassed, and every flop shifts on the
one clock (specification, section Scan and clock gating). Drivers, loads and
derates are the same as in func.

Every input except ``scan_clk``, and every output, has 3000 ps in and out
against the mean scan_clk arrival, the specification's budget for every port
in shift. There is only one clock, so the aclk and reset exceptions of func do
not appear, and ``rst_phy_n`` is timed as a synchronous input with recovery
and removal (+32.3 ps of removal at FF in r17).

In shift ``dfi_clk`` carries scan_clk through the clock muxes and its output
buffer, and the timer treats it as a data output from the ``scan_clk`` port.
It is the worst setup path of the mode, +1611.0 ps at SS, and its hold is
+13.8 ps at FF. The registers on port paths lie within 167 ps of the mean
scan_clk arrival at SS, against the 500 ps that sign-off allows.


Open points
-----------

* The capture cycle of a scan test (``test_mode`` 1, ``scan_en`` 0) is not
  timed in either mode.
* The 10% macro derate is a rule, the macro's setup and hold requirements
  carry no derate, and every path at a macro pin is an estimate until the
  chip's SRAM with real corner views replaces ``fakeram_256x64``.
* No assertion or proof checks that handshake data stays stable under the
  request, and no simulation shows metastability. The aclk and reset
  exceptions rest on the synchronizer and handshake structure and on the
  bench.
* The paths from aclk registers to ``scan_out[7]`` and ``scan_out[8]`` have
  no backing beyond the rule that ``scan_out`` is not read in func.
