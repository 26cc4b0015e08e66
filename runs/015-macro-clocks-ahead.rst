==========================================
015: SRAM clocks ahead of capture, 7.5 ns
==========================================

Run 014 left one class of failing path at 7.5 ns: SRAM reads whose macro
clock arrived after the capture register. We rebuilt the layout from
synthesis twice, each time in a folder of its own, and judged both at the
routed stage.

Baseline, the flow at 7.5 ns alone
==================================

At commit ``6ea81d5`` synthesis and every layout stage work to 7.5 ns. With
nothing else changed, repair brought the register paths well clear, but the
reads stayed short, since no cell on them can be resized (flow extraction,
slow corner)::

  stage          setup WNS   hold WNS
  repair          -0.11       +0.10
  global route    -0.06       +0.10
  detailed route  -0.10       +0.06

Macro clocks ahead
==================

At commit ``22bb1af`` the clock-tree stage gives each SRAM's clock pins a
buffer of their own, tries it on each tree net above the macro's leaf at
four sizes, and keeps it where the pins arrive closest to 0.3 ns before the
mean of the macro's capture registers (``cts.macro_clocks.txt``). A first
version placed that buffer beside the macro. Its input then hung a long wire
on the tapped tree net, which slowed a ``sg13g2_buf_2`` of the tree to 0.43
ns, and the placement estimate put the macro clock 0.3 ns earlier than
extraction found it: bank 1 missed by 0.357 ns. Placed beside the tree
buffer that it taps, with a second pass to settle taps that later ones had
loaded, the buffer drives the way to the macro itself::

  stage          setup WNS   hold WNS
  repair          +0.01       +0.10
  global route    +0.20       +0.10
  detailed route  +0.15       +0.05
  ECO             +0.15       +0.08

Sign-off's slack, clocks and electrical checks (``--only``) on their own
parasitics passed in both configurations:

=====================================  ==========  ==========
figure                                 120 MHz     133 MHz
=====================================  ==========  ==========
setup, func, slow                      +1.001 ns   +0.168 ns
setup, func, typical                   +2.442 ns   +1.785 ns
setup, func, fast                      +2.984 ns   +2.210 ns
hold, slow                             +0.208 ns   +0.208 ns
hold, typical                          +0.125 ns   +0.125 ns
hold, fast                             +0.072 ns   +0.072 ns
sign-off clock skew                    0.135 ns    0.135 ns
=====================================  ==========  ==========

The own clock-tree check (``make clock-tree`` on ``fill.def`` with the
flow's extraction) passes: ``clk`` insertion 1.349 to 1.867 ns at slow,
skew 0.518 ns (limit 0.6), 0.338 at typical and 0.246 at fast. The SRAM
clock pins now set the early end of the range.

Worst path of each class at 7.5 ns, slow, on sign-off's parasitics
(``make slack-classes``):

======================  ===============================  ===========  ===========
class                   worst path                       run 014      run 015
======================  ===============================  ===========  ===========
SRAM read               bank 1 to ``s3_word``            -0.186 ns    +0.169 ns
SRAM read               weight memory                    -0.170 ns    +0.306 ns
register to register    ``bilinear_interp``              +0.015 ns    +0.406 ns
register to register    ``guided_filter``                +0.043 ns    +0.470 ns
register to register    ``warp_divide``                  +0.073 ns    +0.318 ns
fetch port budget       ``fetch_req_ready``              +0.986 ns    +1.020 ns
other port budget       ``rst_n``                        +0.845 ns    +1.034 ns
SRAM input setup        least of the ten macros          +1.843 ns    +1.462 ns
======================  ===============================  ===========  ===========

No endpoint fails, and 112 of the 16,962 lie within 0.3 ns. The SRAM inputs
gave up about 0.4 ns, as expected. Cell area is 2,423,435 um2 (55%), against
2,419,759 um2 for release 1.0.1. DRC, LVS, the bench at 7.5 ns and the
electromigration margins at 133 MHz were not run on this layout here; the
whole sign-off in both configurations follows.
