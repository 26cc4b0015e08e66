===================================================
006: whole sign-off on the routed layout of run 004
===================================================

The first whole run of the sign-off command, both modes, slow, typical and
fast corners, on the routed and filled layout of run 004 (builder's clock
tree, 7 blocks a strip, 44,044 synthesized cells). It took 36 minutes on 10
cores, most of it the kit's DRC deck with the extra rules (2,142 s).

Every check passed but ``record``, which needs a run with ``--record`` to
write ``runs/signoff.csv`` first::

  PASS  slack        42 of 42 items passed, 204 s
  PASS  clocks       16 of 16 items passed, 349 s
  PASS  routing      6 of 6 items passed, 535 s
  PASS  ir           2 of 2 items passed, 837 s
  PASS  mutants      2 of 2 items passed, 912 s
  PASS  gatesim      24 of 24 items passed, 921 s
  PASS  drc          3 of 3 items passed, 2142 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL fusion_blender (not signed off): 29 passed; failed: record

======================================  ====================
figure                                  value
======================================  ====================
setup slack, func, slow                 +0.760 ns
hold slack, func, fast                  +0.053 ns
setup / hold slack, shift, slow / fast  +15.52 / +0.053 ns
clock latency (clk, slow)               1.83 ns
clock skew (sign-off's figure)          0.194 ns
port skew                               0.091 ns
clock slew at registers (typical)       53 ps
power, workload                         60.9 mW
IR drop, worst rail                     0.108% (1.30 mV)
DRC markers, router violations          0, 0
lines, branches covered                 99.5%, 98.3%
mutants caught                          28 of 30, 20 of 20
gate-level runs                         24 of 24
utilization (cells and macros)          54.6%
======================================  ====================

The IR figure is the sign-off's own analysis with the workload's activity,
fed only at the 408 and 374 points where the assumed chip TopMetal2 straps
cross the block's TopMetal1 straps. It is well under the 1.5% share that the
block keeps of the 3% limit.

The rtl check proved 24,670 of 25,124 compare points. The other 454, in the
blend multipliers (``u_blend.ir_share_2``), rest on 20,000 random cycles, as
the command allows for a restructured multiplier. The two surviving mutants
are the redundant resets explained in run 003.

Not run in this round: ``--record``, the ECO stage's result (not the hand-off
layout) and the project's own checks, which run from ``make signoff``.
