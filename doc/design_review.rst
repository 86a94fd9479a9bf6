Shannon-GBX design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding below came with a failing case, and the plan now carries its fix.
Rows R1 to R12 are the findings of the design review, and rows S1 to S3 those
of a second review of the plan. Bench runs and scripts are named as in the
Shannon-GBX specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - While ``rst_phy_n`` is held the divided clocks stop, so their
       synchronous resets never act. At release a stale burst and stale
       valids reach the PHY and the controller, and at power-up those outputs
       are unknown.
     - high
     - Dividers restart first, domain resets are held two clk_d4 cycles with
       the clocks running and released together on a clk_d4 edge, control
       outputs are gated by their domain's reset, and ``dfi_init_complete``
       stays low until the configuration is resent.
     - reset_phy, reset_random, four-state reset check
   * - R2
     - A late read burst is popped by the next read, so every later read
       returns its predecessor's data with clean ECC. An overflow shifts the
       other way, and reads issued before a ``dfi_rst_n`` feed the first new
       read.
     - high
     - Bursts are matched to reads in order by count. Owed bursts are
       discarded on arrival, dropped ones return poison without a pop, and
       unsolicited ones are discarded, each counted.
     - readpath, reset_dfi
   * - R3
     - ``rst_phy_n`` alone clears the datapath's copy of the configuration
       while the registers still read back the programmed values, and clears
       the burst index while the controller keeps counting. An AXI access
       waiting on a domain in reset stalls the bus.
     - high
     - The configuration is resent before ``dfi_init_complete`` rises, the
       controller restarts its count then, and the aclk side answers such
       accesses with SLVERR at once.
     - reset_phy, registers
   * - R4
     - With a synchronizer on ``dfi_rst_n``, a transfer on the first
       ``dfi_clk`` edges after the reset is lost, and DFI has no ready to
       refuse it, so the controller's burst count runs one ahead.
     - high
     - ``dfi_rst_n`` is synchronous to ``dfi_clk`` and used directly, with
       timed crossings of fixed latency to the other clocks. ``axi_rst_n`` is
       used alike.
     - reset_dfi, reset_axi
   * - R5
     - An index whose buffer address has been overwritten 256 bursts later is
       reissued with another burst's data and valid check bits. A marked slot
       with nothing queued has no defined result.
     - medium
     - Overwritten entries are invalidated. A marked slot that finds an
       invalid entry or an empty queue is counted, flagged and sent poisoned.
       The reissue deadline is given in bursts.
     - Murphi message model, replay
   * - R6
     - The divided clocks pass the divider register, the generated-clock cell
       and a second mux, about 70 ps at SS, which leaves 10 ps of the 80 ps
       crossing skew. Delay added to the clk_phy root would break the PHY
       budget and reverse the offset in shift.
     - high
     - The divided trunks are built about 35 ps faster, so the offset is about
       +35 ps in func and -35 ps in shift. Nothing is added to the clk_phy
       root.
     - skew script at SS and FF in both modes, sign-off timing checks
   * - R7
     - A linear spine with taps every 50 um reaches its far taps three or four
       buffer stages late, 60 to 100 ps at SS, over the skew target before any
       local imbalance.
     - medium
     - Balanced one-dimensional H-tree trunks from the middle with equal
       branches to eight taps.
     - skew script (spread between taps)
   * - R8
     - Serving a marked slot from the oldest accepted index misses the
       12-cycle replay loop in two of the four clk_d4 phases, because the
       acceptance comes after the buffer read must start.
     - high
     - Marked slots are served from the head of the queue, offered or
       accepted. The specification draws the whole timeline.
     - Murphi pipeline model, replay
   * - R9
     - A sideband of one index per ``dfi_clk`` cycle against one DERR per
       clk_d2 cycle lets a run of errors fill the queue, so a failing burst is
       never offered.
     - medium
     - Two indices per ``dfi_clk`` cycle and a queue of eight.
     - replay
   * - R10
     - Poisoning every burst with a parity error throws away data whose
       single-bit link error the SEC-DED code has corrected.
     - high
     - Poison only for an uncorrectable codeword, a parity mismatch that the
       corrected bit does not explain, or the device's uncorrectable severity
       code. Raw parity mismatches are counted.
     - ecc
   * - R11
     - A burst that the device flags as uncorrectable is delivered clean when
       our decoder miscorrects it.
     - medium
     - Severity code 11 poisons the burst.
     - ecc
   * - R12
     - The PHY output budget was checked from the ``clk_phy`` pin: 300 ps of
       insertion plus clock-to-output exceeds the 350 ps left.
     - no fault
     - The budgets count from the mean clock arrival at the port registers,
       and the integration notes require the PHY's clock to be balanced to
       it, so insertion delay does not use the budget.
     - sign-off timing checks on the PHY ports at SS and FF
   * - S1
     - Read data still in flight when ``dfi_rst_n`` is asserted arrives after
       the reset and is given to the next read with no error.
     - high
     - The minimum length of ``dfi_rst_n`` covers the longest read latency
       plus a lateness bound, and every PHY arrival during the reset is
       discarded.
     - reset_dfi
   * - S2
     - A poisoned write that takes a DERR is replayed with valid check bits,
       because the buffer holds data only.
     - medium
     - A poison bit per buffer address, written with each burst and read with
       its replay data, poisons the reissue again.
     - replay, Murphi message model
   * - S3
     - Asserting ``rst_phy_n`` can put a short pulse or a metastable edge on
       ``dfi_clk``.
     - high
     - The dividers are reset through a clk_phy synchronizer with no
       asynchronous clear, and stop only once clk_d2 and clk_d4 have
       completed their high phases and are both low.
     - reset_phy (``dfi_clk`` pulse widths), reset_random, divider phase
       simulation
