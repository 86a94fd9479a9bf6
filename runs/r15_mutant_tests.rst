r15: tests for the two surviving mutants
========================================

The configuration word of each pseudo-channel crosses from aclk to clk_phy by
a four-phase handshake and is loaded at odd clk_phy edges only, where no
divided clock rises (design review row C7). The event counters take their
commands from aclk by a second handshake, and ``ready`` tells the register
file that no handshake is open. In r14 the mutant draw left two survivors:

.. list-table::
   :header-rows: 1

   * - number
     - draw
     - change
   * - 28
     - all
     - ``rtl/shannon_gbx.sv:264``: ``u_regs.phy_odd_edge`` stuck at 1, so the
       word is loaded at any clk_phy edge
   * - 92
     - control
     - ``rtl/gbx_event_counters.sv:45``: ``~request_q`` stuck at 1 in
       ``ready``

We answered both with tests in the testbench. The RTL and the draw are
unchanged.

Mutant 28: a directed case at the ports
---------------------------------------

In a simulation without delays a register on a divided clock takes a value
that clk_phy loads at the same edge. There are no clock gates in the RTL, so a
word loaded at an even edge only moves the edge at which the configuration
takes effect, and the Shannon-GBX interface (section Registers, configuration
changes) leaves that edge free between the write and its response. This is
why the mutant looked equal in RTL simulation.

The same paragraph also requires both bits of one CTRL write to change at one
clk_phy edge. ENABLE is taken by clk_d4 registers at the request's dfi_clk
edge, and REPLAY_EN by a clk_phy register at ``X + 2`` for a DERR captured at
``X``. A word loaded at a dfi_clk edge ``E`` therefore gives the new ENABLE to
the request at ``E`` and the old REPLAY_EN to a DERR applied at ``E``, which no
single change edge explains. The bench had never held the two bits against
each other. Its DERRs in register_traffic came on every fourth burst with
DERR_LATENCY 8, so they were applied at odd edges only.

The register_traffic run now:

* checks every write that changes both bits: the last edge that showed an old
  value must lie before the first edge that showed a new value, with DERRs
  counted at ``X + 2``
* adds eight cases (four aclk phases, on time and late) that change ENABLE
  from 1 to 0 and REPLAY_EN from 0 to 1, with a DERR on every burst and
  DERR_LATENCY 5, so a DERR is applied at every even edge. REPLAY_EN rises
  here, so the replay queue takes only the few DERRs that come after the
  change and cannot fill.

With the mutant, two of the eight cases fail (write driven in cycle 3, on
time and late), where the word lands on a dfi_clk edge. In the other six it
lands at an edge without a dfi_clk edge, where both bits still agree. The real
RTL passes all 56 cases.

Mutant 92: no legal stimulus reaches it
---------------------------------------

The mutant raises ``ready`` while a request is up and its acknowledge has not
come back, which lasted at most four aclk cycles after a start in the
registers, reset_axi and reset_sweep runs (measured with a probe bound in a
scratch copy). The register file
starts a counter access only while it has none issued, and inside that window
it has one issued unless ``axi_rst_n`` has cleared it. The clk_d2 side keeps
running through that reset and closes the handshake, so a reset of its
16-cycle minimum always outlasts the window. The reset_axi run already cuts a
counter clear with a 16-cycle reset and reads the counters at once after it.
A check on ``ready`` itself would only restate the mutated line, so we wrote
none. The mutant stays a survivor, as r04 found.

Bound checks in make bench
--------------------------

``tb/gbx_bound_checks.sv`` is bound into the RTL and reports through the
bench's own error count:

* the configuration registers change only at clk_phy edges where neither
  clk_d2 nor clk_d4 rises, loads under ``phy_rst`` aside (the Shannon-GBX
  specification, section Write path)
* the event counters start no operation while a request or its acknowledge
  is still up

Only ``make bench`` compiles it. The sign-off bench may not reach inside the
design, and its mutants run on a flattened netlist without internal names, so
these checks count neither for the mutant score nor in gatesim.

Failing inputs
--------------

``make bench-bad`` patches copies of ``rtl/`` and ``tb/`` and expects one run
to fail with a given message:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - run and first error
   * - ``bench-config-edge-bad``
     - mutant 28, bound checks left out
     - register_traffic: ``pc0 ENABLE 1 REPLAY_EN 0 to ENABLE 0 REPLAY_EN 1,
       write driven in cycle 3: ENABLE and REPLAY_EN changed at different
       edges, a request at +9 saw the old value and one at +9 the new``
   * - ``bench-bound-config-edge-bad``
     - mutant 28
     - reset_phy: ``configuration word changed at a clk_phy edge where clk_d4
       rose`` (997 ns)
   * - ``bench-bound-counter-start-bad``
     - mutant 92, and the counter clear in reset_axi cut by a one-cycle
       ``axi_rst_n``
     - reset_axi: ``counter operation started with the last handshake open
       (request 1, acknowledge 0)``, followed by ``CORRECTED counter reads 5,
       expected 28``

All three failed as expected. By hand, mutant 92 with the bench unchanged
passed all 12 runs without a report from the bound check, and the one-cycle
reset on the real RTL passed reset_axi.

Results
-------

``make bench`` passed 12 of 12 runs and ``make latency`` passed (replay loop 8,
read path 8 clk_phy cycles). On 2026-12-25 at commit a5a162c, ``signoff run
signoff/shannon_gbx.toml -j 4 --only lock,design,bench,coverage,mutants``
(4.5 minutes) gave::

    PASS  bench        17 of 17 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  mutants      2 of 2 items passed, 268 s
            note: survivor 92 (control): rtl/gbx_event_counters.sv:45: '~request_q' stuck at 1, in the logic of u_regs.u_event_counters.ready
    SIGNOFF PARTIAL shannon_gbx (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - mutant 28
     - survived
     - caught by register_traffic
   * - mutant 92
     - survived
     - survived
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The draw is the same as in r14. Not run here: gatesim and the rest of the
sign-off checks. ``bench-bad`` is not part of CI or of our own checks. The
directed case catches mutant 28 only in the phase where the bench's aclk
places the load on a dfi_clk edge, while the bound check sees every load at
an even edge.
