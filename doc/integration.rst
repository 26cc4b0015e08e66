=================
Integration notes
=================

The fusion blender is one flat hard block of 2618.88 x 1765.26 um on IHP
SG13G2. It has three streaming ports and an AHB-Lite slave, two asynchronous
clocks, and its supply pins on TopMetal1. This note gives what the chip needs
to place, feed, clock and reset it. The ports and registers are specified in
``interface.rst``. Figures come from run 007 (``runs/007-signoff.rst``) unless
another run is named.

Placement and pins
==================

The block is placed in R0, with its south-west corner at the chip's clock root.
Signal pins are on Metal2 (north and south edges) and Metal3 (east and west
edges).

=====================  =======  ==============================================
pins                   edge     neighbour
=====================  =======  ==============================================
``fetch_*``            north    frame-store controller, across the die
``sv_*``               west     renderer
``h*``                 west     AHB fabric
``out_*``              east     symbology mixer
``clk``, ``rst_n``     south    chip clock root, within 45 um of the corner
``scan_*``,            south    test controller
``test_mode``
=====================  =======  ==============================================

The exact pin positions are in the block's LEF (``make handoff`` writes
``build/flow/views/fusion_blender.lef``).

Clocks
======

``clk`` runs at 120 MHz (8.333 ns) and ``hclk`` at 66 MHz (15.15 ns). They are
asynchronous and may start in either order. In scan shift both run at 25 MHz.

Measured insertion delay and skew of the routed block (run 007), from the pin
to every sink (flip-flops and SRAM clock pins), by ``make clock-tree``. The
clock reaches a root at the die's centre through a trunk of four
``sg13g2_buf_16`` from the south-west pin.

======  =====================  ===========  ======================  ============
corner  clk insertion (ns)     clk skew     hclk insertion (ns)     hclk skew
======  =====================  ===========  ======================  ============
slow    1.618 to 1.833         0.215 ns     1.230 to 1.292          0.062 ns
typ     1.041 to 1.188         0.147 ns     0.791 to 0.834          0.043 ns
fast    0.714 to 0.817         0.103 ns     0.530 to 0.566          0.036 ns
======  =====================  ===========  ======================  ============

The limits are 3.0 ns of insertion and 0.6 ns of skew at every corner. The
chip's clock root should balance its other leaves to the mean of the block's
range (about 1.73 ns at slow).

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, in
functional mode. The chip must meet them outside the block.

======================================  =======  ==============  =========
ports                                   clock    input delay     output
======================================  =======  ==============  =========
``fetch_*``                             clk      4.2 ns          4.2 ns
``sv_*``, ``out_*``                     clk      3.3 ns          3.3 ns
``h*`` (``hresetn`` included)           hclk     6.0 ns          6.0 ns
``rst_n``, ``scan_*``, ``test_mode``    clk      50% of period   50%
======================================  =======  ==============  =========

Inputs are taken as driven by an ``sg13g2_buf_4`` and outputs load 10 fF.

Resets
======

``rst_n`` is the reset of the whole core-clock neighbourhood. The frame-store
controller, the renderer and the symbology mixer must be reset with it,
because the ports carry no burst tag and no frame marker: a frame store that
still answers an old request after ``rst_n``, or a renderer that goes on in
mid-frame, would shift every later frame. It may be asserted at any time and
must stay low for at least 16 ``clk`` cycles and 4 ``hclk`` cycles with both
clocks running.

``hresetn`` is the AHB fabric's reset, released on an ``hclk`` edge as AHB
requires. It must stay low for at least 8 ``hclk`` cycles. The block takes a
transfer in the first cycle after the release. Resetting the fabric alone
leaves the core running the frames it was given.

In test mode (``test_mode`` high) ``rst_n`` reaches the flip-flops without the
synchronizer. ``scan_en`` and ``test_mode`` must be low in functional
operation. ``scan_out`` is not defined in functional mode.

Scan
====

Every flip-flop is a scan flip-flop. Eight chains are stitched by location:
chains 0 to 6 on ``clk`` (925 to 927 flip-flops each) and chain 7 on ``hclk``
(883). Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Clock gates
pass the clock while ``scan_en`` is high. ``make scan-flush`` shifts a pattern
through every chain of the final netlist.

Power
=====

The supply nets are ``VDD`` (1.2 V) and ``VSS``. The block's supply pins are
its TopMetal1 straps, 2.2 um wide, north-south every 75.6 um from 13.6 um past
the core's west edge, alternating ``VDD`` and ``VSS``. The chip feeds them from
its TopMetal2 straps where these cross. The drop figures assume chip straps
running east-west every 150 um per net, ``VDD`` at 75 um and ``VSS`` at 150 um
from the block's south edge, which gives 408 feed points on ``VDD`` and 374 on
``VSS``. A coarser chip grid raises the block's drop.

The static drop limit of 3% is shared between the levels, since their drops
add. The block takes 1.5% and leaves 1.5% to the chip's grid. The sign-off
analysis of run 007 gives 0.128% (1.54 mV) on the worst rail at the
workload's 64.0 mW.

TopMetal2 belongs to the chip and the block draws nothing on it
(``make top-metal``). Where the chip runs TopMetal2 lines wider than 5 um side
by side for over 50 um, over the block too, it must keep them 5 um apart (the
kit's rule TM2.bR).

Hand-off views
==============

``make handoff`` rebuilds every view from the committed sources:

==========================================  ===========================================
file (under ``build/flow/``)                content
==========================================  ===========================================
``fusion_blender.gds``                      layout, cells and SRAMs merged from the kit's GDS
``views/fusion_blender.lef``                abstract with pins and obstructions
``views/fusion_blender_slow.lib``           timing model at slow (1.08 V, 125 C)
``views/fusion_blender_typ.lib``            timing model at typical (1.2 V, 25 C)
``views/fusion_blender_fast.lib``           timing model at fast (1.32 V, -40 C)
``views/fusion_blender.v``                  final netlist with scan
``views/fusion_blender.spef``               extracted parasitics
``views/fusion_blender.sdc``                functional constraints
==========================================  ===========================================

Each Liberty file is written in a session with only its own corner loaded,
because with several loaded the fast view takes the slow clock-to-output
delays and hides hold problems at the chip. The SPEF comes from one extraction
model, which the kit provides for one corner only.
