===============================================================
012: power by corner, feed-point currents and electromigration
===============================================================

We ran ``make em`` at commit ``52b992e`` on the layout of release 1.0, the
same ``fill.def`` as runs 010 and 011. It found no figure over its derated
limit, so the layout stays as released. The integration notes (Power and
reliability) give the method, and ``doc/power_em.rst`` holds every table
that this run wrote.

Activity
========

The gate-level workload run builds the testbench with the hand-off netlist,
the cell models of the frame comparison and the kit's SRAM models in
Verilator (about 2.5 minutes on 4 threads), and runs ``+test=workload``
with a SAIF of the design's nets and cell pins (under 2 minutes)::

  workload: 221735 cycles for 163840 output pixels, 11957 bursts, at most 4 outstanding

The counts equal those of the RTL run. The 20 MB SAIF spans 1.848 ms, and
the annotation check found every one of the 190,578 pins and 53,932 nets
annotated, 53,649 nets from the file and the 283 ungated clock nets from the
clock definitions. The clk port toggles 2.0000 times a period in the file,
which confirms its time scale. A first dump of the design's top-level nets
alone annotated only the ports, because the power engine matches a SAIF by
cell pin, so the dump now takes the pins of every cell too.

Method and assumptions
======================

Power comes from the router's power analysis with the hand-off SPEF and the
functional constraints (``scan_en`` and ``test_mode`` low), one corner a
session. The bound gives every data net 0.5 transitions a core
clock period and runs clocks at their rate with their gates open. The fast
corner draws the most current with either activity, so the grid analysis
runs there at 1.32 V, fed at the 408 ``VDD`` and 374 ``VSS`` crossings of
the assumed TopMetal2 straps.

The grid analysis joins each cell to the nearest via stack of its rail, so
its Metal1 pieces carried 0.010 mA at most, while the stacks carried up to
0.047 mA a cut. The rail currents are computed from each cell's supply
current instead, split between the stacks on either side of it.

Limits are the kit's DC figures for 11 years at 105 C (*SG13G2 Process
Specification*, section "Maximum Current Densities"), derated to 20 years at
125 C by Black's equation with an assumed current exponent of 2. Over the
assumed span of activation energy, 0.5 to 0.9 eV, the factor runs from
0.504 to 0.371, and every figure is judged at 0.371. Clock currents are C V
f at 1.32 V with gates open, judged on each net's narrowest wire and its via
with the fewest cuts.

Figures
=======

Supply grid at the fast corner, bound activity (run 012). The margin is the
derated limit over the largest current.

=========  =================================  ============  ============  ======
layer      kind                               largest (mA)  derated (mA)  margin
=========  =================================  ============  ============  ======
Metal1     0.44 um rails, from cell currents  0.1457        0.163         1.12
Metal1     0.44 um rails, grid analysis       0.0100        0.163         16.23
Metal4     2.81 um SRAM pins                  0.0371        2.083         56.11
Metal5     1.20 um straps                     0.0930        0.889         9.56
Metal5     2.20 um SRAM straps                0.3069        1.631         5.31
Metal5     5.00 um ring                       0.0628        3.706         59.06
TopMetal1  2.20 um straps                     0.8284        12.230        14.76
TopMetal1  5.00 um ring                       0.0413        27.796        673.35
Via1-4     arrays under TopMetal1, ring       0.0325 a cut  0.148         4.56
Via1-4     single cuts under Metal5 straps    0.0470 a cut  0.148         3.15
Via4       arrays at SRAM pins                0.0074 a cut  0.148         19.92
TopVia1    arrays                             0.1141 a cut  0.519         4.55
=========  =================================  ============  ============  ======

Least margins (run 012):

===============================  ======================================  ==========  ==========
figure                           where                                   at 0.5 eV   at 0.9 eV
===============================  ======================================  ==========  ==========
supply grid, workload activity   ``VSS`` rail at (494.08, 691.74)        1.88        1.38
supply grid, bound activity      ``VDD`` rail at (758.68, 1428.84)       1.52        1.12
clock nets                       ``clknet_4_2__f__00663_``, Metal1       2.90        2.13
                                 0.16 um
clk trunk                        ``clk_root_out``, single-cut vias       6.13        4.51
===============================  ======================================  ==========  ==========

The rail with the least margin has three clock inverters and buffers of
size 16 within 30 um of its via stack, on gated branches that the bound
runs all the time. The trunk's narrowest wire, 0.20 um on Metal2 where it
meets the buffers' pins, has a margin of 6.76. Power at the fast corner is 71.7 mW with the workload's
activity and 250.6 mW under the bound, and the largest feed point carries
1.35 mA under the bound.

While the check was written, a stack of single cuts on Via1 to Via4 at one
place was first counted as one array shared by four vias, which read 0.189
mA a cut, over the limit. The arrays are now told apart by their layers, and
that stack carries 0.047 mA a cut. A first version also read the
constraints as the flow does, with ``scan_en`` free, so the bound toggled the
scan enable tree as well: 252.4 mW at the fast corner in place of 250.6 mW.

Checks on spoiled inputs
========================

``make em-bad`` cuts every limit to a third and fails, as it should::

  FAIL bound: Metal1 0.44 um rails, cell currents carries 0.1462 mA at VDD (758.68, 1428.84) right, over the derated 0.0538 mA
  FAIL clock net clknet_4_2__f__00663_ carries 0.0626 mA on Metal1 0.16 um, over the derated 0.0440 mA

``make workload-activity-bad`` feeds the annotation check a SAIF whose scope
is renamed and one whose flip-flops are renamed. Both fail: the first does
not read, and the second annotates 8.00% of the register outputs.

Not assessed
============

The inside of the SRAMs, RMS heating (the kit gives no RMS limit, so the
estimate, up to 0.97 mA on a gated clock branch, is only reported), data
nets other than clocks, and device aging. The figures rest on the assumed
exponent and activation energy, and on the assumed chip feed.
