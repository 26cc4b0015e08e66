==============================================
026: release 2.0's layout runs and their fixes
==============================================

Release 2.0's flow takes about three minutes from synthesis to GDS on 8
threads, so each idea was judged on a whole layout with sign-off's slack,
electrical, frozen and clocks checks (``signoff run ... --only``, 3 to 5
minutes) and the own checks that it touched. The first layouts were built in
``build/rev2`` and the later ones in copies (``build/rev2b`` to
``build/rev2f``) with ``REV2_BUILD`` set, so that a check reading one layout
was never overwritten. The last, ``build/rev2g``, is what ``make rev2``
builds from commit ``ebcb357``.

Islands and keep-outs
=====================

The first routed layout kept 2,812 violations after detailed routing, nearly
all Metal1 shorts within a few microns of an island. The placer had put
functional cells into the free sites left in an island's rows, under the
routing obstructions, where their pins could not be reached. A placement
blockage over the whole island failed the placement check, because the
spares themselves then lay under it, so the blockages now cover only the
free sites and one site beside the island. Detailed routing then ended with
no violation.

The island check then found 10 shapes of other nets' Metal2 over tie cells in
the top rows of 7 islands, up to 1.36 um into the island. A hole around a pin
near the island's top edge reached past the edge, and a wire from the row
above came down into it. Holes now stop 0.21 um short of the island's top and
bottom edges, and the check passes on every later layout.

Sign-off of that layout failed in two ways that the flow did not see. Its
netlist reader refused a cell and a net of the same name (``reset_ahb_l1_0``),
so the reset-tree nets now end in ``_out`` and the tie nets are
``spare_iNN_lo_K`` beside tie cells ``spare_iNN_tie_K``. And ``[frozen]``
found 218 pins moved and 170 out of order, since the floorplan script places
pins by the netlist and release 2.0's netlist differs from release 1.1's. The
island stage now places every signal pin from ``rev2/pins.tsv``, written from
release 1.4's ``fill.def``, and ``[frozen]`` passes.

Reset trees
===========

The trees were built as planned (4 and 3 levels), but on the routed layout the
reset-tree check measured 31 and 12 levels, with 184 and 87
``sg13g2_buf_1``. Hold repair after the clock tree had padded them for the
removal margin of 0.1 ns, and recovery at 133 MHz and slow had fallen to
+0.832 ns, on the core tree. The trees' cells and nets are now held against
repair. The routed layout then keeps 4 and 3 levels, removal passes at every
corner without the padding (+0.197 ns at fast, on ``hresetn``), and the worst
recovery at 133 MHz and slow is +0.888 ns, on ``rst_n`` into the reset
synchronizer, which no tree drives.

SRAM clocks
===========

With the pins and holes fixed (``build/rev2b``), sign-off's electrical check
failed on one pin::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pixel_delay.u_delay_ram_1.u_macro/A_CLK 0.6544 ns (at most 0.5952)

The tree step had tapped that SRAM's clock buffer, a ``sg13g2_buf_2``, seven
levels up the tree for its arrival, and it drove the whole way to the macro.
Sizing it up in the ECO stage cured the edge (``build/rev2c``), but the own
clock-tree check then failed: ``clk`` skew 0.727 ns at slow against 0.6. The
earliest sinks were SRAM clock pins. The tree step aims each SRAM's clock
0.3 ns ahead of its capture registers on placement estimates, and on
extracted wires two of them were 0.63 and 0.65 ns ahead, before any sizing.

The ECO stage now sets each SRAM's lead again on extracted wires, choosing
the buffer size and, where needed, a delay cell ahead of the buffer. Three
settings were tried, each on a full layout:

============================  ============  ==============  ============  ==============
layout                        lead aimed    ``clk`` skew,   setup at 133  worst 133 path
                              at (ns)       slow (ns)       MHz (ns)
============================  ============  ==============  ============  ==============
``rev2c``, size for the edge  none          0.727 (FAIL)    not run
``rev2d``, closest to lead    0.30          0.411           +0.022        ``u_weight_ram``
``rev2e``, not later          0.30          0.450           +0.021        ``u_stats_ram``
``rev2f``, not later          0.40          0.483           +0.183        ``u_cache_bank_1``
============================  ============  ==============  ============  ==============

A lead of 0.3 ns on extracted wires took the SRAM reads at 133 MHz down to
+0.02 ns, since release 1.4's SRAMs had come out further ahead than 0.3 ns.
0.4 ns restores release 1.4's +0.179 ns and keeps the skew 0.12 ns under the
limit, so it was kept. Where even the strongest buffer is late (``u_cache_bank_0``
and ``_2``), the stage takes the earliest choice.

Rail EM
=======

On ``build/rev2f`` a whole sign-off at 133 MHz passed every check but
``record``, which needs the release run's rows, and the own checks passed
but for two. The layout's proof gave no answer, since the spare flops have
no partner in the synthesized netlist; it now compares registers free from
the reset, and fails on a spoiled netlist (``make rev2-equiv-bad``). And
``make em`` failed at 133 MHz under the power bound::

  FAIL 133 MHz (7.5 ns) bound: Metal1 0.44 um rails, cell currents carries 0.1725 mA at VSS (2157.28, 805.14) left, over the derated 0.1631 mA

Five ``sg13g2_inv_16``, the first buffers of the block statistics' gated
column clocks, sat in the two rows on that rail within 50 um, between two of
its feeds. The clock stage now keeps 16 free sites beside each
``sg13g2_inv_16`` and ``sg13g2_buf_16`` and legalizes again (``build/rev2g``).
The same rail's margin rose to 1.26 at 120 MHz and 1.14 at 133 MHz, and
``make em`` passed at both rates.

Results of the kept layout
==========================

``build/rev2g``, which ``make rev2`` builds from commit ``ebcb357``, with
``--only slack,electrical,frozen,clocks``:

=======================================  ==============  ==============
figure                                   120 MHz         133 MHz
=======================================  ==============  ==============
setup, slow                              +1.006 ns       +0.173 ns
hold, fast                               +0.060 ns       the same
electrical, frozen, clocks               pass            pass
``clk`` skew at slow, own check          0.470 ns        the same
least EM margin, rails, bound            1.26            1.14
=======================================  ==============  ==============

The release run (run 027) rebuilt this layout from a clean clone and signed
it off.
