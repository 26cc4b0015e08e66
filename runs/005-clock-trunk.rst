=========================
005: a drawn clock trunk
=========================

The clk port sits on the south edge at the south-west corner, while most clk
registers and the cache banks lie in the north half. In run 004 the tree
builder found its own way from the port. This run draws the trunk instead and
lets the builder work only below a root at the die's centre. It was made on the
same netlist and placement as 004, and both were rebuilt side by side from
synthesis.

Trunk
=====

Four sg13g2_buf_16 lie on the straight line from the clk port to the die's
centre, found by query. Every pair's bounding box is checked against the macro
outlines with their halos, so that the router's L between them cannot cross a
macro. One buffer every 1,100 um failed that check at delay RAM 2. One every
400 um (seven buffers) took 1.02 ns to the root, and one every 720 um (four
buffers) took 0.82 ns, so 720 um was kept. The buffers are held in place and
marked dont_touch, and the trunk nets carry a rule of double width and spacing.
The routed trunk lies on Metal4 and Metal5 at 0.4 um, with no wire over a
macro, and detailed routing is clean.

=============  ===============  ========  ========
instance       cell             x (um)    y (um)
=============  ===============  ========  ========
clk_trunk_0    sg13g2_buf_16      38.88     26.46
clk_trunk_1    sg13g2_buf_16     460.32    309.96
clk_trunk_2    sg13g2_buf_16     885.60    597.24
clk_root       sg13g2_buf_16    1304.16    880.74
=============  ===============  ========  ========

Below the root the builder runs with ``-clk_nets``. Nets behind the 30 clock
gates get a tree only when listed, but listed in the same call as the nets
above them they are not balanced against them. The first try read 1.55 ns of
clk skew and 0.93 ns of hclk skew. The gated nets are therefore built in a
first call and the root and hclk nets in a second, which counts the gated
trees' latency in. The builder's skew bound was lowered from 0.3 to 0.15 ns,
because the 5% derates add about a tenth of the insertion delay to the skew
that the timer reports.

Results
=======

Insertion and skew come from the clock tree check on the routed DEF and its
SPEF, without derates. The skew with derates is the flow's own report at slow
(latest late arrival minus earliest early arrival). Slacks come from the flow's
routed timing, one corner for each session.

=================================  =======================  ====================
figure                             004 tree (rebuilt)       drawn trunk
=================================  =======================  ====================
clk insertion, slow                1.469 to 1.864 ns        1.618 to 1.833 ns
clk insertion, typ                 0.955 to 1.199 ns        1.041 to 1.188 ns
clk insertion, fast                0.661 to 0.815 ns        0.714 to 0.817 ns
clk skew, slow / typ / fast        0.396 / 0.244 / 0.154    0.215 / 0.147 / 0.103
clk skew with derates, slow        0.562 ns                 0.388 ns
hclk skew, slow                    0.033 ns                 0.062 ns
trunk, port to root output         none                     0.82 ns (estimated)
worst setup, slow                  +0.784 ns                +0.643 ns
worst hold, slow                   +0.209 ns                +0.102 ns
worst hold, fast                   +0.069 ns                +0.037 ns
hold cells (repair, global route)  372 + 117                616 + 155
design area                        2,396,963 um2            2,422,377 um2
router violations                  0                        0
=================================  =======================  ====================

From the clock tree check of the trunk run::

  tree clk    6507 sinks, 9 to 12 buffers deep, widest clock net 8, 0 nets over 8
  slow   func   clk     6507    1.618    1.833    0.215  pass
  fast   func   clk     6507    0.714    0.817    0.103  pass

The trunk halves the skew and keeps the longest insertion where it was, so it
meets both limits with room. It is still worse on timing. The worst setup end
is ``u_guided_filter.stats_word[35]`` in both runs, at +0.64 ns against +0.80
ns. In 004 the builder had clocked the SRAMs first (the earliest sink at slow
was a bank's clock pin), and we think that gave the SRAM paths about 0.15 ns,
which the even tree takes away. The SRAM inputs, with 1.02 ns of hold at slow,
would also explain the extra hold cells. The paths were not traced to confirm
this.

Decision
========

The trunk was not kept in the flow, which still builds the tree of run 004.
It can be taken in once the SRAM clock pins are clocked early again on
purpose, for example by hanging them on a tap about 0.15 ns ahead of the
register leaves, after which setup and the hold cell count have to be
compared again.

Not checked
===========

Sign-off was not run on the trunk layout, so its slacks and its ``clocks``
check (port registers within 300 ps of the mean) are the flow's and the clock
tree check's figures only. Shift mode was measured only by the clock tree
check. The trunk delay is the placement estimate. Antenna, DRC and LVS of a
GDS were not run.
