=====================================
004: power grid, clock tree and route
=====================================

This run takes the block from placement to a routed, filled DEF and a merged
GDS, with the hand-off views. It was made on the RTL with the tile fetch and
divider products pipelined, synthesized at 92% of the period. The die grew to
2618.88 x 1765.26 um with the new cell area (44,054 cells, 7,362 registers).

Metal5 straps over the core
===========================

In the first run the grid generator gave up on the core's Metal5 straps with
PDN-0179. The cause is that Metal1 rails and Metal5 straps both run east-west.
A rail's via stack up to TopMetal1 cannot pass through a Metal5 strap, so every
rail under or near a strap was left unfed, and the generator reported those
bands as channels it could not repair. Moving the straps between rails did not
help, because the generator still treats the band beside each strap as
blocked.

The fix puts each Metal5 strap over a rail of its own net (VDD on odd row
edges, VSS on even ones, counted from the core's bottom, at a pitch of 22 rows)
and joins Metal1 to Metal5 as well. Joined along their whole length, the two
gave via arrays 2,600 um long, which put a wall of Metal2 to Metal4 across every
vertical track, so the cuts are split to one every 9.6 um. The first routed run
then showed 7,071 minimum-cut markers on Via4, because a 1.6 um strap is wide
enough to need two cuts a via. The straps are now 1.2 um wide, under the 1.4 um
at which that rule starts.

=================================  ============================  ======================
figure                             001 (placed)                  004 (routed)
=================================  ============================  ======================
Metal5 core straps                 none                          1.2 um every 83.16 um
worst setup, slow, flow            -0.422 ns                     +0.784 ns
worst setup, sign-off              not run                       +0.760 ns (slow)
worst hold, sign-off               -0.66 ns unrepaired           +0.053 ns (fast)
router violations                  not routed                    0
utilization                        54.4% placed                  54.6% routed
=================================  ============================  ======================

Clock tree
==========

The builder is bounded to 0.3 ns of skew with clusters of 8 sinks at most. It
placed 1,211 buffers on ``clk`` (6,507 sinks, 14 of them SRAM clock pins) and
151 on ``hclk``. No trunk is drawn by hand yet, and the builder is left to find
its own way round the macros.

======  ===================  ==============  ===================  ==============
corner  clk insertion (ns)   clk skew (ns)   hclk insertion (ns)  hclk skew (ns)
======  ===================  ==============  ===================  ==============
slow    1.469 to 1.864       0.396           1.155 to 1.188       0.033
typ     0.955 to 1.199       0.244           0.739 to 0.765       0.025
fast    0.661 to 0.815       0.154           0.501 to 0.520       0.019
======  ===================  ==============  ===================  ==============

These are the clock tree check's figures, without derates. With the 5% derates
the flow's own report reads a clk skew of 0.56 ns at slow, which is near the
0.6 ns limit if the limit is meant that way.

Repair and routing
==================

The SDC is read again after the tree, so port budgets count from the tree's
mean arrival. Repair at slow and fast added 372 hold cells with a hold margin of
0.1 ns, and 117 more on the global routes. The worst hold ends are the pixel
delay RAMs' ``A_DIN`` pins, whose hold time is 1.02 ns at slow.

Global routing ends with 7 gcell edges over the adjusted capacity, all with
free tracks, so there is no real overflow. The worst spots are the mouths of
the N2 gaps (x = 713 and 1800 um, y = 1361 um), one or two tracks over, so no
soft blockages were needed. Detailed routing is clean after its first pass. The
antenna repair left no violation.

Sign-off, on its own parasitics (``--only slack,clocks,electrical,macros,grid,placement,antenna,routing``)::

  PASS  slack        42 of 42 items passed, 84 s
  PASS  clocks       16 of 16 items passed, 157 s
  PASS  routing      6 of 6 items passed, 231 s
  figures: ... setup_slack_ns=0.76036 hold_slack_ns=0.053452

=====  ===================  ===================  ===================  ===================
mode   setup slow           setup fast           hold slow            hold fast
=====  ===================  ===================  ===================  ===================
func   +0.760 ns            +2.918 ns            +0.239 ns            +0.053 ns
shift  +15.52 ns            +20.57 ns            +0.239 ns            +0.053 ns
=====  ===================  ===================  ===================  ===================

Power
=====

The drop estimate feeds each TopMetal1 strap only where a chip TopMetal2 strap
of the same net crosses it. We assume the chip's straps run east-west every
150 um per net, VDD at 75 um and VSS at 150 um from the block's bottom edge,
which gives 408 feed points on VDD and 374 on VSS. At a flat toggle rate of 0.2
the block draws 119 mW at typical, and the worst drop is 0.58% on VDD and 0.42%
on VSS, against the 3% limit. Sign-off's own ``ir`` check with the workload's
activity was not run.

Not checked
===========

DRC and LVS of the GDS, power and IR drop with the workload, crossings and the
RTL check were not run in this round. The ECO stage ran once on sign-off's own
parasitics, where it read the same worst slacks as sign-off (+0.75 ns setup,
+0.05 ns hold), and added 8 hold cells with 22 nets rerouted and no router
violation. Its result is not the hand-off layout, which stays the routed one.

The views hold one SPEF for all corners, because the kit's flow has a single
extraction model. The tool messages behind these figures are in
``tools/logs/004-routed.txt``.
