===================================================================
024: make signoff from a clean clone, release 1.4, 2 configurations
===================================================================

We cloned the repository at commit ``e20d7be`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 024"

It built release 1.1's layout from synthesis at 7.5 ns, made ECO 1, ECO 2
and ECO 3 on it in turn, signed release 1.4 off at 120 and 133 MHz, one
configuration after the other, and ran every own check on its layout.
It took 2 hours 22 minutes 23 seconds on 8 cores and ended with exit 0, with
``make test`` running beside it at low priority for its first 25 minutes.

The four layouts are byte for byte those of the working copy: ``fill.def`` of
releases 1.1, 1.2 and 1.3 equal runs 017, 019 and 022, and release 1.4's and
its island list equal run 023's. The hand-off views' first line names commit
``e20d7be4cebd`` and run 024, not a changed tree, since the commit is now read
once when make starts. ``runs/signoff.csv`` has rows for both configurations.

Both configurations gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco3_133: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed
        base_layers 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0
  PASS  goals        7 of 7 items passed      (8 of 8 at 133 MHz, with period_ns)
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44 (at most 45)
  PASS  electrical   19 of 19 items passed    (fanout at most 8 everywhere)
  PASS  coverage     99.494% lines, 98.281% branches; mutants 28/30 and 20/20

One of the 45 named nets, a tie net that crosses a used spare, came back
with the same wires, so sign-off counts 44. ``record`` is not applicable
because the run wrote the figures. The own checks on the layout (``make
eco3-own-checks``) all passed, the island check with release 1.3's open
items::

  PASS every pin of a used spare has a Metal1 point clear of held Metal1, Via1 and Metal2: 42 pins
  spare islands: OPEN (4 items listed as pending, nothing else fails)
    (pins of the 15 used spares on their listed nets; every other spare input tied, output open)
  PASS 54837 nets not named hold the start's wiring, 44 named nets differ
    (clk tree nets that differ 0 of 1323; hclk tree nets that differ 0 of 163)
  masks: 9 to be made again: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    (no layer below Metal1, no cell and no placed instance differs)
  +test=registers on build/eco3/flow/fill.v: 6 s, exit 0, BENCH PASS
  +test=resets on build/eco3/flow/fill.v: 5 s, exit 0, BENCH PASS
  model: 34 passed, 0 failed
  scan flush: pass, 8 chains, 7363 flops (chain 7: 884)
  clock tree: pass (slow func clk 1.343 1.871 0.528; hclk 0.923 1.012 0.088)
  frames identical: sky130, ihp, 16384 pixels; four-state run passed; ring capacity passed
  sky130 reference of the patched RTL: EQUIVALENT; hand-off netlist: EQUIVALENT to
    the synthesized netlist and to the RTL
  handoff lef, sdc (func, func_133, shift), liberty (6 views): all passed,
    largest 6.89 ps slow, 3.39 typical, 4.31 fast
  em: PASS at 120 and 133 MHz

Before and after
================

Release 1.3 is run 022. Both columns are sign-off's figures, or the own
checks' where a row says so.

+-------------------------------------------+--------------------------+---------------------------+
| figure                                    | release 1.3 (run 022)    | release 1.4 (run 024)     |
+===========================================+==========================+===========================+
| spare cells used                          | --                       | 15, on 10 islands         |
+-------------------------------------------+--------------------------+---------------------------+
| cells added, removed, moved, resized      | 1,430, 0, 0, 0           | 0, 0, 0, 0                |
+-------------------------------------------+--------------------------+---------------------------+
| nets routed again                         | 325 tie nets             | 44 (target 45)            |
+-------------------------------------------+--------------------------+---------------------------+
| masks to be made again                    | --                       | 9: Metal1 to Metal5, Via1 |
|                                           |                          | to Via4; no base layer    |
+-------------------------------------------+--------------------------+---------------------------+
| clk / hclk nets changed                   | 0 of 1,323 / 0 of 163    | 0 of 1,323 / 0 of 163     |
+-------------------------------------------+--------------------------+---------------------------+
| clk insertion and skew, slow (own check)  | 1.343 to 1.871, 0.528    | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| hclk insertion and skew, slow (own check) | 0.923 to 1.011, 0.088    | 0.923 to 1.012, 0.088     |
+-------------------------------------------+--------------------------+---------------------------+
| hclk mean arrival, slow (sign-off)        | 1.0123 ns                | 1.0131 ns                 |
+-------------------------------------------+--------------------------+---------------------------+
| setup, func, slow / fast, 120 MHz         | +1.0124 / +2.96119 ns    | +1.0124 / +2.96117 ns     |
+-------------------------------------------+--------------------------+---------------------------+
| setup, func, slow / fast, 133 MHz         | +0.1794 / +2.15127 ns    | +0.1794 / +2.15125 ns     |
+-------------------------------------------+--------------------------+---------------------------+
| hold, func, slow / fast, both grades      | +0.2108 / +0.060854 ns   | +0.2108 / +0.060846 ns    |
+-------------------------------------------+--------------------------+---------------------------+
| setup / hold, shift, slow / fast          | +15.8416 / +0.060853 ns  | +15.8412 / +0.060845 ns   |
+-------------------------------------------+--------------------------+---------------------------+
| AHB read data, func, slow / typ / fast    | +2.934 / +5.307 / +6.627 | +1.275 / +4.483 / +6.190  |
+-------------------------------------------+--------------------------+---------------------------+
| (both grades)                             | (``hrdata[28]``)         | (``hrdata[22]``)          |
| AHB read data, shift, slow / fast         | +17.784 / +21.477 ns     | +16.125 / +21.040 ns      |
+-------------------------------------------+--------------------------+---------------------------+
| power, workload, typical, 120 / 133 MHz   | 63.652 / 70.686 mW       | 63.654 / 70.687 mW        |
+-------------------------------------------+--------------------------+---------------------------+
| power, bound, fast, 120 / 133 MHz         | 253.3 / 281.1 mW         | 253.4 / 281.2 mW          |
+-------------------------------------------+--------------------------+---------------------------+
| static IR drop, worst rail, 120 / 133     | 0.118% / 0.131%          | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| EM, grid under the bound, 120 / 133 MHz   | 1.23 / 1.11              | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| EM, grid with the workload, 120 / 133     | 2.05 / 1.85              | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| EM, clock nets, 120 / 133 MHz             | 2.19 / 1.97              | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| utilization, routed                       | 55.76%                   | the same                  |
+-------------------------------------------+--------------------------+---------------------------+
| wire length                               | 2.792 m                  | 2.801 m                   |
+-------------------------------------------+--------------------------+---------------------------+

Every figure that worsens is in the table. The AHB read data path pays for
the far ``or2`` spares: ``hrdata[22]``'s D net runs 560 um from its
``nand4_1`` to ``spare_i12_or2`` in island 12 and back, 107 fF and 119 fF, and
switches in 1.92 ns at slow (the Liberty allows 2.51 ns). Its slack falls by
1.66, 0.82 and 0.44 ns in the functional mode at slow, typical and fast, and
by 1.66 and 0.44 ns in shift, where the AHB inputs are timed against ``hclk``
too. The other changes come from coupling to the new wires, with no clock
wire changed: ``hclk``'s latest arrival at slow moves by 1 ps and its mean by
0.8 ps, setup at fast by 0.02 ps in both grades, the shift mode's recovery
by 0.4 ps and hold at fast by 0.008 ps. The bound's power rises by 0.1 mW
with the new nets. In the timing models the setup requirement of
``haddr[2]`` at slow grows from 4.79 / 4.61 ns (rise / fall) to 5.84 / 6.08
ns for the same reason as the read data path, within the port budgets. The least EM margins, the IR drop and the clock trees'
skew are unchanged.

What went unchecked
===================

* ``make test`` ran beside this run at low priority (25 minutes 13 seconds),
  and again on an otherwise idle machine in a fresh clone of ``100c7c4``
  after it (23 minutes 25 seconds).
* The mask list rests on the flattened GDS; the masks were not made.
