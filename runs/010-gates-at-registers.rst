===================================================
010: clock gates at their registers, whole sign-off
===================================================

Run 009 lost 0.082 ns of setup at slow against run 007. Its worst path was the
statistics RAM's read into ``u_guided_filter.stats_word[41]``, with the RAM's
clock pin reached 0.204 ns after its capture register, which sits behind the
filter's datapath gate. The tree builder starts each gated tree at its gate,
and the placer leaves a gate beside its enable logic, so the capture side of
such a path begins wherever the enable was computed.

The clock-tree stage now moves every clock gate to the mean position of the
registers it clocks before the gated trees are built (``flow/cts.tcl``,
commit ``3675f2a``, report ``cts.gates.txt``). The 30 gates moved 62 to
541 um (Manhattan), half of them less than 175 um. We first judged the change
with ``--only slack,clocks,ir`` on a copy of the layout, then rebuilt it in
``build/flow`` (the same DEF, byte for byte) and signed it off whole in
34 minutes on 8 cores::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fusion_blender: 30 passed; not applicable: frozen, rebuilt, levels, faults

The statistics path now has +0.689 ns, and the worst path at slow is bank 1's
read into the interpolator at +0.647 ns, 0.010 ns better than run 007.
``hclk``'s tree is 0.23 ns shorter than in run 009, and sign-off's clock
skew figure is 0.185 ns against run 007's 0.201 ns. The ECO stage on its own extraction found no miss, padded 12
endpoints that met hold narrowly with 8 hold buffers, resized 2 cells and
routed 20 nets again (``tools/logs/010-eco.txt``). Every own check passed,
the hand-off checks among them.

==================================  ==================  ==================  ==================
figure                              007                 009                 010
==================================  ==================  ==================  ==================
die (um)                            2618.88 x 1765.26   2630.88 x 1753.92   2630.88 x 1753.92
setup slack, func, slow / fast      +0.637 / +2.908 ns  +0.555 / +2.856 ns  +0.647 / +2.891 ns
hold slack, func, slow / fast       +0.147 / +0.029 ns  +0.175 / +0.066 ns  +0.178 / +0.060 ns
setup slack, shift, slow / fast     +15.59 / +20.56 ns  +14.93 / +20.29 ns  +15.42 / +20.44 ns
hold slack, shift, slow / fast      +0.147 / +0.029 ns  +0.175 / +0.066 ns  +0.178 / +0.060 ns
clk insertion, slow (own check)     1.618 to 1.833 ns   1.722 to 1.958 ns   1.713 to 1.954 ns
clk insertion, fast (own check)     0.714 to 0.817 ns   0.749 to 0.861 ns   0.754 to 0.867 ns
clk skew, slow / fast (own check)   0.215 / 0.103 ns    0.236 / 0.112 ns    0.241 / 0.114 ns
hclk insertion, slow (own check)    1.230 to 1.292 ns   1.147 to 1.238 ns   0.941 to 1.006 ns
sign-off's clock skew figure        0.201 ns            0.172 ns            0.185 ns
IR drop, worst rail                 0.128% (1.54 mV)    0.133% (1.60 mV)    0.149% (1.79 mV)
utilization, floorplan / routed     52.3% / 55.1%       52.5% / 55.3%       52.5% / 55.2%
hold cells (``hold*``)              771                 785                 669
DRC markers, LVS                    0, clean            0, clean            0, clean
router violations                   0                   0                   0
==================================  ==================  ==================  ==================

Three figures stay behind run 007, each within its limit, and the reports give
the reasons.

* clk insertion rose by 0.12 ns at slow (limit 3.0 ns) and the skew by
  0.026 ns (limit 0.6 ns). The deepest gated tree is still that of
  ``u_config_sync``'s shadow gate, whose 393 registers hold the copied
  register set and sit beside the units that read it, from the register file
  to the filter. Its tree is 7 levels and 0.89 ns deep against 5 levels and
  0.71 ns in run 007 (``cts.log``, net ``_00650_``), and the builder pads the
  root tree to it. Moving the gate did not shorten it, because the spread of
  its registers sets its depth.
* The worst drop rose from 0.128% to 0.149%, against the 1.5% that the block
  may use. It sits at a repair buffer at (1807, 506) um, in the 120 um gap
  between the two columns of pixel-delay RAMs, as did run 009's (a clock
  buffer at (1792, 521) um). The figure follows the cells that placement puts
  in that gap, and we did not look further at 10% of the block's share.
* Setup in shift mode fell by 0.17 ns of its 40 ns period. That path is
  ``rst_n`` through the test-mode reset bypass to the far registers, a
  recovery check, so its length follows the placement of the reset tree.

Not checked: density rules, and DRC inside the kit's SRAMs.
