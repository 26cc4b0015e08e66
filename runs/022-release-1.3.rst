===================================================================
022: make signoff from a clean clone, release 1.3, 2 configurations
===================================================================

We cloned the repository at commit ``0e9317a`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 022"

It built release 1.1's layout from synthesis at 7.5 ns, made functional
ECO 1 and ECO 2 on it in turn, signed release 1.3 off at 120 and 133 MHz,
one configuration after the other, and ran every own check on its layout.
It took 1 hour 58 minutes 4 seconds on 8 cores and ended with exit 0. A first attempt at commit
``f3fe745`` stopped at once: sign-off refuses a pending row whose name is a
configuration's but whose check is not one of its own, and the island
check's rows then used ``fusion_blender_eco2``. They now use
``spare_islands``.

The three layouts are byte for byte those of the working copy: release
1.1's and release 1.2's ``fill.def`` equal runs 017 and 019, and release
1.3's equals run 020's, on which the tap trial (run 021) ran. Its island list
and taps equal the working copy's too. ``runs/signoff.csv`` now has rows for
both configurations.

Both configurations gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco2_133: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
        note: clock_tree: frozen.except allows 130 changes
  PASS  goals        7 of 7 items passed      (8 of 8 at 133 MHz, with period_ns)
  cells_added 1430, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 325

``record`` is not applicable because the run wrote the figures. The own
checks on the layout (``make eco2-own-checks``) all passed, the island check
with its open items::

  spare islands: OPEN (4 items listed as pending, nothing else fails)
  PASS 54542 nets not named hold the start's wiring, 325 named nets differ
    (clk tree nets that differ 0 of 1323; hclk tree nets that differ 0 of 163)
  scan flush: pass, 8 chains, 7363 flops (chain 7: 884)
  PASS 130 spare flops off the chains, tied low in their islands, outputs open
  clock tree: pass (slow func clk 1.343 1.871 0.528; hclk 0.923 1.011 0.088)
  frames identical: sky130, ihp, 16384 pixels; four-state run passed
  PASS no TopMetal2; floorplan, layer, eight chains and 130 spare flops off them
  sky130 reference of the patched RTL: EQUIVALENT; hand-off netlist: EQUIVALENT to
    the synthesized netlist (130 spare flops unpaired, read by nothing) and to the RTL
  handoff lef, sdc (func, func_133, shift), liberty (6 views): all passed,
    40 arcs a corner, largest 6.89 ps slow, 4.67 typical, 5.08 fast
  em: PASS at 120 and 133 MHz

Before and after
================

Release 1.2 is run 019. Both columns are sign-off's figures, or the own
checks' where a row says so.

=========================================  =======================  =======================
figure                                     release 1.2 (run 019)    release 1.3 (run 022)
=========================================  =======================  =======================
cells added, removed, moved, resized       --                       1,430, 0, 0, 0
fillers removed, added                     --                       2,319, 3,002
nets routed again                          --                       325 tie nets
clk / hclk nets changed                    --                       0 of 1,323 / 0 of 163
setup, func, slow / fast, 120 MHz          +1.0126 / +2.9612 ns     +1.0124 / +2.9612 ns
setup, func, slow / fast, 133 MHz          +0.1796 / +2.1512 ns     +0.1794 / +2.1513 ns
hold, func, slow / fast, both grades       +0.2108 / +0.0608 ns     +0.2108 / +0.0609 ns
setup / hold, shift, slow / fast           +15.8418 / +0.0608 ns    +15.8416 / +0.0609 ns
clk insertion and skew, slow (own check)   1.343 to 1.871, 0.528    the same
hclk insertion and skew, slow (own check)  0.923 to 1.011, 0.088    the same
power, workload, typical, 120 / 133 MHz    63.645 / 70.678 mW       63.652 / 70.686 mW
static IR drop, worst rail, 120 / 133      0.118% / 0.131%          the same
power, bound, fast, 120 / 133 MHz          251.4 / 278.9 mW         253.3 / 281.1 mW
largest feed point, bound, 120 / 133       1.359 / 1.510 mA         1.379 / 1.532 mA
EM, grid under the bound, 120 / 133 MHz    1.23 / 1.11              1.23 / 1.11
EM, grid with the workload, 120 / 133      2.05 / 1.85              2.05 / 1.85
EM, clock nets, 120 / 133 MHz              2.19 / 1.97              2.19 / 1.97
utilization, routed                        55.30%                   55.76%
cell area / wire length                    920,882 um2 / 2.774 m    941,285 um2 / 2.792 m
=========================================  =======================  =======================

What moved: setup at slow lost 0.17 ps in both grades (+1.012585 to
+1.012415 ns, +0.179583 to +0.179416 ns), and the shift mode's setup at slow
0.2 ps, from the coupling of the new tie wires beside existing nets in
sign-off's extraction. The latest ``clk`` arrival at slow in sign-off's
report rose by 0.1 ps (1.913941 to 1.914059 ns). The workload power rose by
0.007 mW. The vectorless power bound rose by 1.9 mW at 120 MHz (2.2 mW at 133 MHz), and
the largest feed-point current under it by 0.020 mA (0.022 mA), because the
bound toggles every net, the islands' tie nets and spare flops among them,
which never switch. The least EM margins did not change. Hold, the skew of both trees and the IR drop did not
change.

The hand-off views are written anew from the layout. The abstract LEF's
obstructions include the tie wires; its pins are the same 246. The timing
models keep their pins and arcs, but 1,471 of the 68,420 values of the slow
model move by more than 5 ps (63 ps at most, at the far end of an ``hclk``
setup table), while the hand-off check, at the operating points, finds the
same largest differences as for release 1.2. The hand-off SDC names other
reference registers for the port budgets, since the one nearest the tree's
mean arrival moved by a fraction of a picosecond. The views' first line says
``0e9317a36d89-dirty``: the own checks write them again after sign-off's
``--record`` has changed ``runs/signoff.csv``.

What was not run or not judged
==============================

* The tap trial is not part of ``make signoff``; it ran in the working copy
  on the same layout and taps (run 021).
* The ``-bad`` targets are not part of ``make signoff``. Those of the spare
  checks (``spare-islands-bad``, ``spare-scan-bad``, ``eco2-trial-bad``) were
  run in the working copy on this layout and each failed as it should.
* The four open items of ``signoff/pending`` (the island distance in the north
  channel and the spare flops without a clock or reset tap) are printed as
  OPEN by the island check and are not signed off.
