============================================
007: whole sign-off with the drawn clk trunk
============================================

The layout of run 005's flow (clk trunk of four ``sg13g2_buf_16`` from the
south-west pin to a root at the die's centre) was rebuilt from synthesis in
``build/flow`` and signed off whole, both modes, slow, typical and fast, with
``--record``. The run took 36 minutes on 10 cores, 2,187 s of it the kit's
DRC deck with the extra rules. It wrote ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 157 s
  PASS  clocks       16 of 16 items passed, 319 s
  PASS  lvs          11 of 11 items passed, 791 s
  PASS  ir           2 of 2 items passed, 895 s
  PASS  mutants      2 of 2 items passed, 970 s
  PASS  gatesim      24 of 24 items passed, 984 s
  PASS  drc          3 of 3 items passed, 2187 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fusion_blender: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ================  ================
figure                              006 (tree only)   007 (trunk)
==================================  ================  ================
setup slack, func, slow             +0.760 ns         +0.637 ns
hold slack, func, slow              +0.239 ns         +0.147 ns
hold slack, func, fast              +0.053 ns         +0.029 ns
setup / hold, shift, slow / fast    +15.52 / +0.053   +15.59 / +0.029
clk skew with 5% derates, slow      0.56 ns           0.39 ns
sign-off's clock skew figure        0.194 ns          0.201 ns
port skew                           0.091 ns          0.073 ns
clock slew at registers (typical)   53 ps             53 ps
power, workload                     60.9 mW           64.0 mW
IR drop, worst rail                 0.108%            0.128% (1.54 mV)
utilization (cells and macros)      54.6%             55.1%
DRC markers, router violations      0, 0              0, 0
==================================  ================  ================

The project's own checks on this layout (``make own-checks``) all pass: eight
chains flush on the final netlist, clk insertion 1.618 to 1.833 ns with skew
0.215 ns at slow (0.714 to 0.817 ns and 0.103 ns at fast), no TopMetal2 shape,
the floorplan and routed-layer check, the sky130 reference proved equal to the
RTL, the map table, identical 256 x 64 frames from the sky130 reference and
the routed IHP netlist (16,384 pixels, 22,873 cycles), the four-state run and
the ring runs at 7 and 10 blocks. The frame comparison first failed because
its harness still expected 8 blocks a strip. It was set to 7 and passed.

The fast-corner hold margin of +0.029 ns is thin. The ECO stage
(``make eco``) repairs hold on the sign-off's own parasitics if a later change
moves it below zero. The hold repair margin was left at 0.1 ns.

Not checked: the rtl check rests on random cycles for 454 of 25,124 compare
points in the blend multipliers, and DRC does not look inside the kit's SRAMs.
Density rules were not run (``[decks] density`` is off).
