====================================
002: synthesized size by strip width
====================================

The plan lets the strip width move the size, and the width is chosen to come
nearest the planned 31,000 cells. We synthesized the same RTL at the slow
corner with the 8.333 ns clock for three widths, with ``STRIP_BLOCKS`` set as
a synthesis parameter and nothing else changed.

=============  ======  =========  ==============  ===================
STRIP_BLOCKS   cells   registers  area (um2)      estimate worst (ns)
=============  ======  =========  ==============  ===================
7              43,407  7,176      2,191,716       -1.67
8              43,649  7,274      2,197,775       -1.56
10             44,274  7,470      2,212,921       -1.33
=============  ======  =========  ==============  ===================

Cells include the ten macros, buffers and ties. The worst slack is the
synthesis estimate with ideal clocks and fan-out wires, before repair, so it
only compares the widths.

A block column costs about 290 cells (its statistics accumulators, clock gate
and the blend and filter row registers), so the width moves the size by under
1% a block. The rest of the design is fixed by the arithmetic. Every width
lies about 40% above the plan's estimate, and 7 blocks comes nearest to it.

We take 7 blocks. At 7 a 1280-pixel frame has twelve strips and processes
1,632 pixels a row for 1,280 output, so the workload run is expected near
1,370 cycles per 1000 output pixels, against the bound of 1525. The run at 8
blocks measured 1,306.

Not checked here: timing after placement at 7 and 10 blocks.
