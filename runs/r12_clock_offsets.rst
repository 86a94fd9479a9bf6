r12: clock offsets between clk_phy and the divided clocks, and the scan chain order
=================================================================================

r11 passed sign-off with the clk_d4 to clk_phy crossing at -79.8 ps at SS
against the 80 ps limit. The goal here was every crossing at least 15 ps
inside 80 ps, at SS and FF in both modes, with insertion inside 350 ps
(clk_phy) and 420 ps (divided clocks).

Where the clk_d4 delay comes from
---------------------------------

Mean arrivals along each path on r11's final database with its SPEF, func at
SS, in ps (``u_clock_gen`` cells by their instance names):

.. list-table::
   :header-rows: 1

   * - point
     - clk_phy
     - clk_d2
     - clk_d4
   * - root mux output (clk_phy), divider clock pin
     - 50.7
     - 51.3
     - 51.8
   * - divider QN, generated-clock buffer output
     - 
     - 99.5, 128.3
     - 101.7, 133.1
   * - divided root mux output
     - 
     - 152.1
     - 158.2
   * - trunk root output
     - 76.8
     - 180.2
     - 187.7
   * - taps (clk_phy after 3 stages, divided quarters)
     - 194 to 198
     - 224 to 233
     - 231 to 241
   * - registers, mean
     - 265.7
     - 298.9
     - 318.6

clk_d4 ends 19.7 ps behind clk_d2. Of that, 6.1 ps come from the generator
(the divide-by-4 register's output net carries more load, and each stage
after it is slower), 1.4 ps from the ``dfi_clk`` branch on the clk_d4 trunk
root, and the rest from the local trees. Nearly all clk_d4 registers sit
behind clock gates, and below a gate the leaf stage is about 10 ps slower
than below a branch buffer in every domain (the gate's output edge is
slower). The outer quarters of the divided trunks reach their taps 8 to
12 ps after the inner ones, which is the divided trees' tap spread.

The divider path (register, inverter, buffer, mux) takes 101 to 107 ps from
the clk_phy root in func. In shift, three BUFx4 stand-ins took 69 ps, so
the offsets moved by 40 to 46 ps between the modes: +33 and +53 ps in func,
-7 and +7 ps in shift (clk_d2, clk_d4 against clk_phy, r11).

Attempts at the tree stage
--------------------------

Each attempt built the tree on r11's placement and measured it with the
skew script before repair, on global routes (which read insertion about
25 ps higher than the extracted final database). Offsets are mean register
arrival minus clk_phy's, func at SS; margin is 80 ps less the largest
crossing skew over both modes and both corners.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_phy insertion func / shift
     - func offset clk_d2 / clk_d4
     - shift offset clk_d2 / clk_d4
     - clk_d4 to clk_phy, lowest
     - margin
   * - r11 tree
     - 337.4 / 348.2
     - +33.0 / +52.7
     - -12.8 / +1.1
     - -76.6
     - 3.4
   * - gates ICGx8DC
     - 366.9 / 377.8
     - +22.2 / +43.7
     - -23.4 / -7.8
     - -67.4
     - 12.6
   * - gates ICGx5
     - 336.0 / 346.8
     - +32.6 / +52.6
     - -13.1 / +1.1
     - -75.2
     - 4.8
   * - branch buffers BUFx4, BUFx6f
     - 348.4 / 359.2, 338.2 / 349.0
     - +35.7 / +51.5, +31.4 / +52.9
     - about the same
     - -76.5
     - 3.5
   * - 4 clk_phy tap stages, 4 stand-ins
     - 353.6 / 364.5
     - +18.9 / +38.3
     - -5.8 / +7.8
     - -62.7
     - 17.3
   * - the same, 5 stand-ins
     - 353.6 / 364.5
     - +18.9 / +38.3
     - +15.5 / +29.1
     - -62.7
     - 17.3
   * - 4 tap stages, 4 stand-ins, 16 registers a leaf
     - 357.8 / 368.7
     - +17.8 / +37.9
     - -7.0 / +7.3
     - -67.3
     - 12.7
   * - 4 tap stages, 4 stand-ins, INVx6 and BUFx6f behind the dividers
     - 353.6 / 364.5
     - +11.7 / +31.2
     - -5.8 / +7.8
     - -55.5
     - 24.5
   * - the same with INVx8 and BUFx12f
     - 353.6 / 364.5
     - +13.8 / +32.8
     - -5.8 / +7.8
     - -57.2
     - 22.8

Larger clock gates made the gated leaves faster but loaded the taps, so
clk_phy moved as much as clk_d4. The branch buffer size and smaller leaf
clusters did not move the means. What worked, and went into the flow
(e7feb1c):

* a fourth BUFx12f at each clk_phy tap, which delays clk_phy by 14 ps in
  both modes without touching the dividers;
* a fourth stand-in buffer on ``scan_clk`` to the divided muxes, which
  delays the divided clocks by 21 ps in shift only;
* ``INVx6`` and ``BUFx6f`` behind each divider register
  (``CLOCK_DIVIDER_INVERTER``, ``CLOCK_GENERATOR_BUFFER``), which take 7 ps
  off the divided clocks in func only.

The offsets are now about +12 and +31 ps in func and -6 and +8 ps in shift.
A fifth tap stage was not tried, since clk_phy's insertion in shift would
then come within a few ps of 350 ps. clk_d4 stays about 20 ps behind clk_d2
(the gated leaves above), and the divided trees keep their 11 to 15 ps of
tap spread.

With repair, at the clock tree stage
------------------------------------

The full clock tree stage (tree, five repair sessions) on the same placement,
skew script on ``4_cts.odb`` with global routes: the worst crossing is
clk_d4 to clk_phy at SS in func, -55.4 ps (a margin of 24.6 ps, against the
15 ps asked), and clk_phy to clk_d4 +50.7 ps. In shift every crossing is
within -42.2 to +40.6 ps, at FF within -42.6 to +36.8 ps. clk_phy insertion
read 355.0 ps (func) and 365.8 ps (shift) on global routes; the confirming
figures on extracted wires are those of the release run r13.

The same measure on r13's ``4_cts.odb`` (chains by domain, below, and the
phase registers up-sized) reads a worst crossing of -52.5 ps (clk_d4 to
clk_phy, func, SS; margin 27.5 ps), and 360.0 ps of clk_phy insertion in
shift on global routes, which the skew check flags at that stage; global
routes read r11's insertion 24 to 27 ps above its extracted figure.

Scan chains by domain
---------------------

The SI pin of the scan flop has a hold check without a condition, so each
scan link between two domain trees is timed in the functional mode with the
func offsets. r11 had 1,687 hold cells on such links (record
``r12_hold_classes.rst``). ``flow/stitch.tcl`` now orders each chain's slice
by domain, clk_d4, clk_d2, clk_phy, then aclk, so a chain hops between trees
at most three times and, in func, always from the later tree to the earlier
one (c7e82ed). On the new tree, the clock tree stage's hold repair then
added 1,960 cells at func FF and 1,167 at shift FF, against 2,807 and 1,230
with the location-only chains: 53,877 instances after the stage against
54,930. The first attempt stopped in ``repair_design`` (RSZ-3006) on a chain
net that reached a divider register's SI pin, which the flow keeps
untouchable, so each divider's SI now has a buffer of its own.

What was not done
-----------------

* The gated leaves' extra 10 ps and the divided trunks' tap spread were not
  changed.
* The class of hold cells on DFI inputs (1,820 in r11, mostly needed in
  shift only) and the aclk tree's 100 ps lead on scan_clk were left as they
  are.
