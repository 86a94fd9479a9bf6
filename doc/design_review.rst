Shannon-GBX design review
=========================

The plan was reviewed against the requirements before design work began. Each
finding below came with a failing case, and the plan now carries its fix.
Rows R1 to R12 are the findings of the design review, and rows S1 to S3 those
of a second review of the plan. Rows C1 to C8 are findings from closing the
layout, rows G1 to G6 from the first job after release 1.2, each from
the run records named, rows D1 to D3 defects found in release 1.2, row D4
a defect found in release 1.3, and rows D5 and D6 defects found in release
1.4. Bench runs and scripts are named as in the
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
       unsolicited ones are discarded, each counted. The owed count has a
       limit (row D1).
     - readpath, reset_dfi
   * - R3
     - ``rst_phy_n`` alone clears the datapath's copy of the configuration
       while the registers still read back the programmed values, and clears
       the burst index while the controller keeps counting. An AXI access
       waiting on a domain in reset stalls the bus.
     - high
     - The configuration is resent before ``dfi_init_complete`` rises, the
       controller restarts its count then, and the aclk side answers such
       accesses with SLVERR once its aclk copy of the reset is asserted
       (row D2).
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
       root. As built (C1): the divided trunks have two stages to clk_phy's
       six, stand-in buffers replace the dividers in shift, and the offsets
       measured in r13 at SS are +13 ps (clk_d2) and +31 ps (clk_d4) in func and -1 and +16 ps in shift.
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
   * - C1
     - r11 passed with the clk_d4 to clk_phy crossing at -79.8 ps against
       80 ps (func, SS). clk_d4 ran 20 ps behind clk_d2 (its registers sit
       behind clock gates, whose leaf stage is slower, and its generator
       stages are slower), and the divider path was 40 to 46 ps longer than
       the stand-ins that replace it in shift.
     - high
     - A fourth buffer at each clk_phy tap, a fourth stand-in on scan_clk
       and larger cells behind the dividers. Worst crossing in r17, the release run, on extracted wires: -60.7 ps (clk_d4 to clk_phy, func, SS), 19.3 ps inside 80 ps (r16: -60.9 ps, r14: -61.8 ps); clk_phy insertion 326.8 ps (func) and 340.1 ps (shift).
     - r12 (tree attempts), r13, r14, r16, r17, skew script at SS and FF in both modes
   * - C2
     - 5,453 hold cells in r11, 1,687 of them on scan links between domain
       trees, which the SI pin's unconditional hold check times in func with
       the func offsets.
     - medium
     - Chains ordered by domain within each slice (at most three hops, each
       from the later tree to the earlier one in func). r13, r14, r16 and r17 have no hold cell on a link between trees (1,687 in r11); hold cells in all: 5,453 (r11), 4,474 (r13), 4,593 (r14), 4,474 (r16 and r17). The 1,820
       cells on DFI inputs (mostly needed in shift only) and the aclk
       tree's lead on scan_clk were left as they are.
     - r12 (classes of r11), r13, r14, r16, r17 (classes of the release runs)
   * - C3
     - The incremental detailed route after a repair stopped with DRT-1231
       (a pin of a kept net without an access point) in r11's fix stage and
       twice in r13's ECO stage, 20 minutes an attempt.
     - medium
     - Found in the kept wires (r17 record): each stopping pin had a kept
       wire vertex exactly on a gcell edge that was a router tile edge in
       the pass that stopped, while the pin's preferred access point lay
       off that edge, so the tile on the wire's side saw the pin without
       an access point in its box. All four stopping pins whose inputs are
       kept (r11, r14, r15, the r15 record's test 2) meet this; about 200
       pins of some 180 kept nets do in each fix input. Since f42b5cf the
       fix stage routes those nets again with the repaired nets
       (``reports/fix_tile_edge_nets.txt``); the retry of f835597 stays as
       a logged guard (``ROUTE RETRY``). r14's fix input, which stopped
       after two minutes, then routed at the first attempt (20.4 minutes,
       hold +4.1 ps at FF). In the release run r17 the fix route ran at its first attempt (401 nets, 14.7 minutes, no retry); sign-off hold fell from +4.7 ps (r16) to +2.8 ps, as the repaired nets took other routes beside the 182 extra ones.
     - r12 ECO record, r13, r14, r15 fix-route record, r16, r17 record
   * - C4
     - ECO sessions after the first timed the nets that an earlier session
       had changed as ideal wires (shift FF read -44.0 ps where the wires
       gave -1.2 ps), and extraction in the session that wrote the database
       dropped the router's patches.
     - medium
     - Each session's input is extracted by a session of its own, nets
       without wires are estimated from their global routes, and the log
       gives the split.
     - r12 ECO record, r13, r14
   * - C5
     - The hand-off SDC resolved the port references on placement estimates
       (clk_phy mean 325.1 ps at SS where the SPEF gives 265.6 ps).
     - low
     - Resolved on the handed-over SPEF, one read per corner; the chosen
       registers move by under 3 ps. In shift our session sees the clock at
       only 2,371 of 14,675 registers, most likely because OpenSTA passes no
       edge through a clock gate whose SE is held at 1, so the shift
       reference is not the one sign-off picks (+20.2 ps at SS). With
       scan_en left free the reference falls behind a gate and a session
       that holds scan_en at 1 then times no shift port, so the ungated
       reference stays. Since 6631b4c the flow's own shift sessions read
       shift.sdc without its scan_en case analysis, and on extracted wires
       after the SPEF, which picks sign-off's register (r18); the hand-off
       SDC is still resolved the old way. Open.
     - r12 hand-off record, r14 hand-off Liberty record, r18 release record
   * - C6
     - r11's worst setup path started at the reset controller's phase flop,
       an SDFHx1 driving about a hundred loads (+20.5 ps at SS).
     - low
     - The two phase registers take the dividers' SDFHx4. The path is at +51.0 ps in r13, and the worst setup endpoint (+32.8 ps in r13, +31.9 ps in r14, +32.8 ps in r16, +32.6 ps in r17) now lies in the read path timer.
     - r12 hold and path record, r13, r14, r16, r17
   * - C7
     - The configuration registers are clk_phy sources of clk_d4 paths and
       were loaded at any clk_phy edge; the bench run register_traffic failed
       on both netlists (4 of 48 cases), with the DFI valid flops and the
       data clock gates taking different values at one clk_d4 edge.
     - high
     - The word is loaded at odd edges only, as the specification's rule for
       such sources asks (b2b516a). gatesim passes on both netlists. The
       mutant that loads the word at any edge is caught by register_traffic,
       which checks that both bits of one CTRL write change at one clk_phy
       edge (r15). make bench also checks the load edge with a bound check.
     - register_traffic on RTL and netlists (gatesim), r13, r15
   * - C8
     - The hand-off check failed in r13 on the Liberty views from
       ``write_timing_model``: one (late) delay per arc, so hold at the
       outputs read up to 130.4 ps optimistic, no arcs for the 2,112 DFI
       ports, and up to 150.3 ps off flat timing at ``rst_phy_n``.
     - medium
     - Views measured at the ports of the routed design on its SPEF, late
       and early per corner, over input transition and load, with DFI arcs
       on the ``dfi_clk`` output. In r14, r16 and r17 every port group is within 2.4 ps
       of flat timing (tolerance 5 ps). Scan arcs and the ``dfi_clk`` load
       range followed in r18 (row G6).
     - r14 hand-off Liberty record, hand-off check in r14, r16 and r17
   * - G1
     - Hold after the last route: the fix stage repaired hold to 5 ps on
       the ECO's wires and then routed the repaired and tile edge nets, and
       nothing timed hold again; r17 ended at +2.8 ps at FF.
     - medium
     - The trim stage (``flow/trim.sh``) repairs hold at SS and FF in both
       modes on the routed database's extracted wires with a 5.5 ps margin,
       routes what changed, times all four again, and patches the endpoints
       still under 5 ps with one hold cell at their pins; at most three
       passes, each logged (``TRIM PASS``, ``TRIM STOP``). In r18 the flow's reports read +5.4 ps at FF, but sign-off read -1.7 ps
       at four AXI outputs in shift at FF, against a port reference register
       that the flow had not picked. Since 6631b4c every shift session picks
       it as sign-off does, and on r18's fix result the stage then ended with
       sign-off's slack check passing (hold +5.1 ps). No clean run of that
       flow yet.
     - r18 trim record, r18
   * - G2
     - Hold cells that the final wires do not need stay in the layout.
     - low
     - The trim stage removes each hold cell whose paths keep the 5 ps
       margin plus a 2 ps guard at SS and FF in both modes without it and
       without the other removed cells that reach one of its endpoints, and
       joins its nets as before the cell was added. r17's fix result had
       102 such cells; r18 removed 86, and the stage of 6631b4c 104 on r18's
       fix result. The stage's repair inserted more than that (4,523 hold
       cells in r18 against 4,474 in r17), so the count stays open.
     - r18 trim record, r18
   * - G3
     - Hold cells stand in for offsets between trees in shift: aclk's
       registers lead by about 120 ps at FF, and the DFI input class
       (2,022 cells in r17) follows the shift reference register.
     - medium
     - Not fixed. Eight stand-ins ahead of the aclk mux took 876 cells out
       at the cts stage, but most of that came from the flow's shift
       reference moving to a clk_d4 register, which the later sessions and
       sign-off do not share. The flow's shift sessions pick the reference
       before parasitics and among ungated registers only, while sign-off
       picks on the extracted wires among every register. The hold cell
       target of release 1.3 stays open (``signoff/pending``).
     - r18 tree offsets record
   * - G4
     - Two runs of one commit differed: ``optimize_mirroring`` in the place
       stage mirrored 17,250 or 17,252 flops on the same input, and every
       later stage followed.
     - medium
     - Left out of the place stage (51b9856). On a saved database the step
       repeated six times out of six, so the difference came from the
       session's history. Two clean builds of the release commit, r18 and
       r18b, gave identical databases, DEF and netlist, and a GDS that differs
       only in its header dates.
     - r18 repeatability record
   * - G5
     - Power was given as one figure, with no share for the clock network,
       the registers or the hold cells.
     - low
     - ``make power-groups`` splits sign-off's power on the bench workload
       into macros, clock network, registers, hold cells and other logic,
       the last two from a session of our own; an own check since r18.
       The hold cells drew 0.318 mW of 54.91 mW in r17 and 0.317 mW of
       54.92 mW in r18.
     - power-groups in r17 and r18
   * - G6
     - The hand-off Liberty had no scan arcs, its DFI arcs were measured at
       10 fF on ``dfi_clk`` with no range given, and the crossing skew
       figures left out the clock skew report's outer bound (+46.6 ps in
       r17).
     - low
     - Scan arcs on scan_clk measured in shift at SS and FF (``scan_in``
       setup and hold, ``scan_out`` clock to output), checked against flat
       timing by ``make handoff-check`` (within 2.9 ps in r17, passing in
       r18); the DFI arcs hold
       within 5 ps for 7.6 to 12.7 fF on ``dfi_clk`` at SS (integration
       notes); the crossing skew document and the constraints document give
       the outer bound beside the register pairs.
     - hand-off check in r17 and r18, crossing skew document
   * - D1
     - After 255 owed read bursts the owed count stopped at its 8-bit limit,
       so the 256th late burst went into the FIFO and was released to the
       next new read unpoisoned, and every later read returned the burst of
       the read before it.
     - high
     - The owed count has 12 bits. A late read beyond 4,095 owed bursts sets
       a state in which every read returns poison and every arriving burst
       is discarded until ``dfi_rst_n`` or ``rst_phy_n`` (interface, Read
       path). Every other count of the matching logic is bounded by the
       design, with its bound at its declaration.
     - readpath (256 and 300 late reads), bench-bad late-owed
   * - D2
     - The aclk copy of ``rst_phy_n`` fell with ``rst_phy_n``, without
       aclk, and reached the response and handshake flops of the bus logic
       over paths of their own. A fall inside the capture window of an aclk
       edge could give two responses, none, or a write response with no
       write outstanding.
     - high
     - The copy passes a plain two-flop synchronizer on aclk, so its fall
       passes aclk flops before any consumer sees it, two or three aclk edges
       after ``rst_phy_n`` falls. The counter handshake fires nothing
       while the clk_d2 reset is asserted. The other signals that assert
       without a clock are listed with their consumers in the constraints
       document (Asynchronous reset).
     - reset_race, reset_race_aclk385, bench-bad reset-race
   * - D3
     - The clock skew report left out aclk, so its skew and its offset
       against the other trees in shift were never measured. At the clock
       tree stage its registers arrived 124.5 ps (FF) and 183.8 ps (SS)
       ahead of clk_phy's in shift, where they meet the other trees on scan
       links and in the port budgets.
     - medium
     - ``make clock-skew`` gives aclk's insertion and skew in both modes and
       its register pairs with the other trees in shift. Eight buffers on
       ``scan_clk`` ahead of the aclk mux stand in for the clk_phy trunk. In
       r19 aclk's skew is 2.5 ps and its pairs in shift lie within -14.6 to
       +14.4 ps.
     - clock-skew and clock-skew-aclk-bad in r19
   * - D4
     - A ``rst_phy_n`` that began and ended while aclk was stopped never
       reached the aclk copy, because its synchronizer took the clk_d2 reset
       only at aclk edges. The configuration was never sent again, so
       ``dfi_init_complete`` stayed low after aclk started.
     - high
     - ``rst_phy_n`` clears an aclk record of the reset at once, and the
       record reaches the bus logic through the plain synchronizer. The copy
       still falls at one aclk edge.
     - reset_phy (aclk stopped across the reset), bench-bad aclk-stop,
       reset_race, reset_race_aclk385
   * - D5
     - A counter read whose acknowledge had crossed to aclk but had not yet
       been taken when aclk stopped, followed by a ``rst_phy_n`` inside the
       stop, was answered OKAY with the counter's value from after the
       reset. The clk_d2 side served the still raised request again once its
       reset ended, and aclk took that result at its first edge, before the
       copy was asserted.
     - medium
     - The clk_d2 side serves a counter request only after it has seen the
       request low since its reset, so the answer is the value from before
       the reset or SLVERR, as the interface states.
     - reset_race, reset_race_aclk385 (aclk stopped through the reset),
       bench-bad counter-refire and aclk-stop-race
   * - D6
     - With aclk stopped through a PHY reset and the clk_d2 logic released
       before aclk starts, a clear of a counter or of the sticky flags
       taken at the last aclk edge before the stop, or presented during the
       stop, started its handshake at the first or second aclk edge, before
       the copy was asserted. The clk_d2 side served it, and the clear wiped
       the events counted since the release, while the access was answered
       SLVERR (or not at all under ``axi_rst_n``).
     - low
     - The copy crosses to clk_d2 as well. After its reset the clk_d2 side
       serves requests again only once it has seen the copy asserted, then
       released, and the request low with the copy released. The aclk side
       drops every request while the copy is asserted and starts none in
       the four aclk cycles after its release, so that low request is seen
       before the next one arrives. The repair of D5 is part of this.
     - reset_race, reset_race_aclk385 (aclk stopped through the reset, clears
       in flight and presented during the stop), bench-bad late-clear and
       counter-refire, formal-counters and formal-counters-bad
