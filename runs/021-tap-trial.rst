================================================
021: tap trial of release 1.3's spare flops
================================================

A spare flop is of use only if a metal-only change can clock it, reset it
and put it on a chain (DR-22). ``make eco2-trial`` joins every spare flop of
release 1.3's database to its designated taps in a copy (``build/eco2/trial``):
CLK to the clock tap, RESET_B to the reset tap and SCE to the ``scan_en`` tap,
each pin taken off its tie net, D and SCD left tied. Only the changed nets
are routed, with every other net held, the copy is extracted, and the own
clock-tree check and sign-off's slack, clocks, electrical and crossings checks
run at both rates. The trial is not released. It ran seven times in the
working copy while the tap rules were set; the last one, on the plan of
commit ``f3fe745`` (the one that run 022 signs off), passed.

The trials
==========

=====  ==========================================  ===================================================
trial  plan                                        result
=====  ==========================================  ===================================================
1      nearest net with room, 2.4 ps/fF for a      the guard stopped 139 of 402 taps: 97 reset taps
       ``sg13g2_buf_2``, no sum over taps          on the tie net of the flops without reset, 24 on
                                                   inverted branches, 18 ``scan_en`` taps inverted.
                                                   With those replaced: ``clk`` skew 0.927 ns at
                                                   slow, hold -0.134 ns at slow, recovery -0.44 /
                                                   -1.27 ns, clock pin slew 269 ps at typical
2      survey mended; drive resistances from the   ``clk`` 1.290 to 1.991 ns, skew 0.701 ns; the
       timer, delays summed over the tree          ``hresetn`` port net tapped (``port_buffers``);
                                                   recovery -0.035 ns at 120 MHz
3      delay doubled for slew; 40 fF a net, 400    skew 0.594 ns, 120 MHz passed; 133 MHz recovery
       um a tap; hold and setup of the flops       -0.712 ns: six spare flops on one weakly driven
       below counted                               reset net
4      one spare flop a reset net, 0.3 ns of       a ring on a tie net stopped the wiring check
       recovery kept                               (tie nets are now checked apart); then skew
                                                   0.600 ns, stopped
5      45 ps of skew margin at slow                skew 0.613 ns: a tap on a net above
                                                   ``sg13g2_buf_1`` stages moved the leaves below it
                                                   by 114 ps
6      clock taps on ungated leaves only           skew 0.533 ns; recovery -1.40 ns at 120 MHz on 62
                                                   functional flops: reset taps on weak nets along
                                                   one path of the reset tree
7      reset taps on nets of a ``sg13g2_buf_4``    every check passed at both rates
       or stronger, within 200 um, 0.5 ns kept
=====  ==========================================  ===================================================

The last trial joins 197 pins to 131 tap nets and routes 266 nets. It
routes with no violation and no wiring fault but a ring on one tie net,
through a pin's own metal, which the router left in every attempt; the tie
net only holds constants, and the check counts tie nets apart.

Figures of the last trial
=========================

``build/eco2/trial/summary.txt``::

  130 spare flops joined to 131 tap nets
  largest tap fanout after the joins: 8 (net9477, scan_en), limit 8

  clock  corner  trial          skew   release 1.2    skew
  clk    slow    1.344-1.872   0.528   1.343-1.871   0.528
  clk    typ     0.862-1.200   0.338   0.862-1.199   0.338
  clk    fast    0.587-0.833   0.246   0.586-0.833   0.247
  hclk   slow    0.923-1.011   0.088   0.923-1.011   0.088
  hclk   typ     0.599-0.660   0.061   0.599-0.660   0.061
  hclk   fast    0.405-0.448   0.043   0.405-0.448   0.043

  PASS  crossings, electrical (19 of 19), slack (42 of 42), clocks (16 of 16), at 120 and at 133 MHz

=========================================  ======================  ======================
figure                                     release 1.2 (run 019)   trial, all taps joined
=========================================  ======================  ======================
``clk`` skew, slow / typical / fast        0.528 / 0.338 / 0.247   0.528 / 0.338 / 0.246
``hclk`` skew, slow                        0.088 ns                0.088 ns
largest fanout of a tapped net             8 (limit)               8 (limit)
hold, fast, both grades                    +0.061 ns               +0.061 ns
setup, slow, 120 / 133 MHz                 +1.013 / +0.180 ns      +1.009 / +0.176 ns
recovery, slow, 120 / 133 MHz              +1.442 / +1.025 ns      +1.443 / +0.691 ns
=========================================  ======================  ======================

With every spare flop joined, setup at slow loses 4 ps in both grades and
the worst recovery at 133 MHz 0.334 ns, on the paths from the core's reset to
the spare flops. Skew and hold keep release 1.2's figures. A metal-only change
that uses a few spare flops moves less than this.

The taps that the trial checked belong to 31 spare flops for the clock (3 on
``hclk``), 36 for the reset (1 on ``hresetn``) and all 130 for ``scan_en``; 15
spare flops have all three. The trial joins each pin that has a tap; a pin
without one stays tied. Both shortfalls are in ``signoff/pending``.

What went unchecked
===================

* The trial checks the base; it is not released, and it ran in the working
  copy, not in run 022's clean clone. Its island plan and layout are those of
  commit ``f3fe745``, which run 022 rebuilt.
* The trial's own clock-tree check and extraction are the flow's, on one
  nominal extraction; sign-off's checks use sign-off's own.
* The tap rules rest on estimates that these trials calibrated. A tap plan
  that changes must be tried again.
