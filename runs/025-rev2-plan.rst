=====================================================
025: release 2.0's island plan and reset trees
=====================================================

Release 2.0 builds new base layers for release 1.4's function with the spare
islands placed before global placement (*Design specification*, Release 2.0).
This record gives the island plan and the reset trees as the flow designed
them, from ``make rev2`` in the working copy at the code of commit
``9816a12``. Both are made before the clock tree, so the later fixes of run
026 leave them as they are, and the release run (027) rebuilt them unchanged.
Figures of the final layout are run 027's.

Island plan
===========

The trial placement put 7,363 functional flops, 6,479 on ``clk`` and 884 on
``hclk``. The ``hclk`` flops lie in the south-west, x 100 to 500 um and
y 300 to 1,100 um, with a few near the middle band's crossings.

The first plan took 68 islands, 59 with two ``clk`` spare flops and 9 with a
``clk`` and an ``hclk`` one. With 9 ``hclk`` islands, 3 more of each of
``and2``, ``or2`` and ``a21oi`` in each of them give the bus its 32 gates
(36). The check placement round those islands then left 3 flops over 200 um::

  islands: clk: 6479 flops, farthest 214.6 um from a clk spare flop (u_warp_front.u_tile_fetch.response_pixels\[10\]$_DFF_P_)
  islands: hclk: 884 flops, farthest 193.1 um from a hclk spare flop (u_ahb_regs.write_index\[7\]$_DFF_PN0_)
  islands: 3 flops over 200 um

Fixed islands move flops by more than the 20 um allowed for. In the first
trials, adding islands only for the flops that missed (at 150 um) did not
settle in five rounds, since each added island moved others past 200 um. The
stage therefore takes every place that a flop had in each check placement as
a target of its own at 180 um. The second round added 14 islands and left
none over::

  islands: 82 islands (72 with two clk spare flops, 10 with a clk and an hclk one), 1842 cells
  islands: clk: 6479 flops, farthest 193.4 um from a clk spare flop (u_warp_front.u_tile_fetch.response_pixels\[45\]$_DFF_P_)
  islands: hclk: 884 flops, farthest 181.3 um from a hclk spare flop (u_ahb_regs.holding_border\[0\]$_DFF_P_)

After the flow's own detailed placement the farthest flops are at 192.9 um
(``clk``) and 181.3 um (``hclk``), and on the final layout the island check
measures 192.9 um and 183.2 um.

+----------------------------------+-------------+-------------------------+
| figure                           | release 2.0 | release 1.3 and 1.4     |
+==================================+=============+=========================+
| islands                          | 82          | 65                      |
+----------------------------------+-------------+-------------------------+
| spare cells, tie cells           | 1,484, 358  | 1,105, 325              |
+----------------------------------+-------------+-------------------------+
| area of the islands              | 26,178 um2  | 20,403 um2              |
+----------------------------------+-------------+-------------------------+
| spare flops, on ``clk``/``hclk`` | 154 / 10    | 130, 15 of them usable  |
+----------------------------------+-------------+-------------------------+
| ``and2``, ``or2``, ``a21oi`` in  | 40 each     | 7 each                  |
| the ``hclk`` islands             |             |                         |
+----------------------------------+-------------+-------------------------+
| islands in the north channel     | 19          | none between x 1545 and |
|                                  |             | 1910 um                 |
+----------------------------------+-------------+-------------------------+
| farthest ``clk`` flop            | 192.9 um    | 288.1 um (any island)   |
+----------------------------------+-------------+-------------------------+
| farthest ``hclk`` flop           | 183.2 um    | not measured by domain  |
+----------------------------------+-------------+-------------------------+

Keep-outs
=========

The island stage wrote 21,488 routing obstructions on Metal1, Via1 and Metal2
and 420 placement blockages over the islands' free sites and edges. Fill
removed them all. Global routing found 8 gcells over capacity in the whole
block, all between the north memories of row N2 (x 712 to 821 um,
y 1,159 to 1,289 um), and none in the north channel
(``make rev2-north-channel``). Its last pass reported 8 gcell edges over the
adjusted capacity, all with free tracks. Detailed routing ended with no
violation.

Reset trees
===========

Timing-driven global placement had buffered both resets: 232 buffers sat
below the core's synchronized reset and 81 below ``hresetn``. The detailed
placement stage removed them and built::

  tree         net                       sinks levels
  reset_core   _01974_                    1171      4
      level 1: 147 x sg13g2_buf_4     at most 8 loads
      level 2:  19 x sg13g2_buf_8     at most 8 loads
      level 3:   3 x sg13g2_buf_16    at most 7 loads
      level 4:   1 x sg13g2_buf_16    at most 3 loads
  reset_ahb    hresetn                     483      3
      level 1:  61 x sg13g2_buf_4     at most 8 loads
      level 2:   8 x sg13g2_buf_8     at most 8 loads
      level 3:   1 x sg13g2_buf_16    at most 8 loads

The trees' cells and nets are held against repair, and the reset-tree check
finds the same trees on the final layout: depth 4 and 3, 242 nets of at most
8 loads, and all 1,653 reset flops (1,016 and 473 functional, 154 and 10
spare) under their own domain's tree. The two flops of the reset synchronizer
drive the core tree's root and are reset by ``rst_n``.

Scan chains
===========

With the spare flops, the chains hold 949, 947, 947, 948, 947, 947 and 948
flops on ``clk`` and 894 on ``hclk`` (7,527), against 927, 925, 925, 926, 925,
925, 926 and 884 in release 1.4. Every spare flop is on exactly one chain,
with at most one hold cell ahead of it and two behind it.
