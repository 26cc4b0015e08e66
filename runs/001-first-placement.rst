=====================================
001: first synthesis and placement
=====================================

This is the first run of the whole RTL through synthesis, floorplan, scan
insertion, power grid and placement, at the slow corner (1.08 V, 125 C) with
5% derates and 0.25 ns of setup uncertainty. The RTL was taken once it had
stood unchanged for half an hour.

Size against the plan
=====================

The design came out a third larger than the plan assumed, so the outline grew
with it. The floorplan derives the core from the synthesized area (buffers
removed, scan flops counted, 25,000 um2 kept for macro hold buffers) at 53%
utilization and 3:2.

===============================  =============  ====================
figure                           plan           first synthesis
===============================  =============  ====================
logic cells, buffers and ties    about 31,000   42,015 (1,624 apart)
registers                                       7,274
cell area after scan             0.63 mm2       0.786 mm2
macro area                       1.503 mm2      1.503 mm2
core                             4.05 mm2       4.37 mm2
core outline                                    2559.36 x 1708.56 um
die                              2470 x 1650    2613.12 x 1761.48 um
===============================  =============  ====================

Synthesis estimated the 8.333 ns clock met with 5 ps to spare.

Fixes during the run
====================

With ``test_mode`` left free in the flow, the one-period bound on ``rst_n``
also covered the reset bypass into every core flop, and that path missed by
0.22 ns. Sign-off holds ``test_mode`` low in functional mode and bounds the
bypass at 40 ns in shift, so the flow now frees only ``scan_en``.

Metal5 straps over the standard cells stopped the rails' via stacks to
TopMetal1 under the other supply's strap, and the grid generator gave up on
those channels. Metal5 now carries only the core ring and the SRAM grid.

The flow platform's Liberty for the 512x64 SRAM states the output load limit as
6.4e-14 pF, so repair could never meet it. The flow and sign-off now read the
kit's own SRAM views, which give 0.064 pF.

Placement
=========

After detailed placement, 560 buffers for slew, load and fanout (the
``scan_en`` tree among them), the core is 54.4% full.

=======================  =====================
figure                   placed
=======================  =====================
clk worst setup          -0.422 ns
clk total negative       -0.53 ns, 3 endpoints
hclk worst setup         +3.95 ns
worst hold, unrepaired   -0.66 ns
=======================  =====================

The three late endpoints::

  u_warp_front.u_tile_fetch.burst_address[30]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.43    7.86   -0.42 (VIOLATED)
  u_warp_front.u_warp_divide.s5_x_high[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.73    7.83   -0.10 (VIOLATED)
  u_warp_front.u_warp_divide.s5_x_high[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.72    7.72    0.00 (VIOLATED)

The scan flops' setup time at the slow corner is 0.65 ns, which every path pays.

Long RTL paths
==============

=====================================  ==================================================  =====  ========
unit                                   from, to                                            depth  slack
=====================================  ==================================================  =====  ========
``tile_fetch``                         ``burst_x`` to ``burst_address``                    26     -0.42 ns
``warp_divide``                        ``s4_x`` to ``s5_x_high`` (x times r1)              33     -0.10 ns
``warp_divide``                        ``s4_reciprocal`` to ``s5_x_low``, ``s5_y_high``    39-43  +0.36 ns
``guided_filter``                      statistics RAM ``A_DOUT`` to ``stats_word``         5      +0.36 ns
``pixel_delay``                        delay RAM ``A_DOUT`` to ``captured``                3      +0.49 ns
``bilinear_interp``                    ``s5_bottom`` to ``s6_product``                     43     +0.50 ns
``warp_stepper``                       ``coord_w`` loop                                    38     +0.58 ns
=====================================  ==================================================  =====  ========

Depth counts the cells on the path, buffers included. The burst address adds
the row times the stride and the column offset in one cycle, and the divider
stage multiplies a 32-bit coordinate by the 16-bit reciprocal in one cycle;
both would meet with the product registered one stage earlier.

Checks
======

The floorplan check passed at the floorplan (52.3% of the core, 52.9% with the
hold buffer room) and after placement (macros, keep-outs, pin sides, layers,
eight chains of 959 or 960 flops on ``clk`` and 883 on ``hclk``). The early
sign-off run passed ``constrained``, ``sdc`` and ``exceptions``, and a run of
``size``, ``structure`` and ``crossings`` on the placed netlist passed with a
scratch copy of ``design.json`` that lists the RTL. The synthesized netlist is
equal to the RTL from reset, and the placed netlist, scan held off, equal to the
synthesized one.

Not done yet: hold repair, clock tree, routing, and the shift mode's own timing
in the flow. The tool messages behind these figures are in
``tools/logs/001-first-placement.txt``.
