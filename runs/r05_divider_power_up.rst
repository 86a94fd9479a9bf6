r05: a short dfi_clk pulse at power-up
======================================

The divider phase simulation (``make divider-phase``, 500 resets of
rst_phy_n from random states) failed on the RTL at commit 9e264d8's parent::

    dfi_clk shortest high / low pulse, in a reset that began from a power-up state  2.000 / 1.000 ns

From one power-up state (div4 = 1, div2 = 0, and the run synchronizer, which
has no reset, holding 1 in its first stage and 0 in its second) the
dividers took one stop step and then one run step. clk_d4 fell, was low for
one clk_phy cycle, and rose again. Every restart after a reset was in phase.

The dividers now leave the parked state 00 only once clk_d4 has been low for
two edges, and the phase register that tells the datapath which quarter of
the clk_d4 period is current follows the same step signal. After the change::

    DIVIDER_PHASE restarts                                                   483
    DIVIDER_PHASE   clk_d2 and clk_d4 first rise on one clk_phy edge         483 of 483
    DIVIDER_PHASE dfi_clk shortest high / low pulse (ns)                     2.000 / 2.000 over 21664 pulses
    DIVIDER_PHASE   in a reset that began from a power-up state              2.000 / 10.000 over 20 pulses

The four-state reset check and all ten bench runs passed with the change.
The simulations have no delays, so a reset edge that meets a clock edge is
not covered here.
