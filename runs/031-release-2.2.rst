===================================================================
031: make signoff from a clean clone, release 2.2, 2 configurations
===================================================================

We cloned the repository at commit ``964796d`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 031"

It built release 2.0 from its own synthesis, made ECO 4 on release 2.0's
filled database (release 2.1) and ECO 5 on release 2.1's (release 2.2),
signed release 2.2 off at 120 and 133 MHz, one configuration after the
other, and ran every own check on its layout. It took 3 hours 27 minutes 39 seconds on 8 cores and
ended with exit 0.

While the 133 MHz sign-off ran, the own checks were started once more by
hand in the same clone (``make eco5-own-checks HANDOFF_RUN="run 031"``, from
the 84th minute), so that the last step of ``make signoff`` would find the
benches that they build already built; that pass also ended "every check
passed", after 5,678 s. ``make test`` ran in a
fresh clone of the same commit with an empty home, at a lower priority, from
the 21st to the 44th minute.

The three layouts are byte for byte those of the working copy: ``fill.def``
of release 2.0 equals run 027's (sha256 ``2b3fd21f7e0d``), release 2.1's run
029's (``5ce8f637c0b7``) and release 2.2's the one that ``make eco5`` built
in the working copy (``92217a72c78a``, run 030), and so do the patch and the
island list. The hand-off views' first line names commit ``964796d6370d``
and run 031. ``runs/signoff.csv`` has rows for both configurations.

Sign-off
========

Both configurations gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender_eco5: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco5_133: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed      base_layers, pins, pin_order, outline, clock_tree unchanged
  PASS  goals        7 of 7 items passed      cells added, removed, moved, resized 0; nets_rerouted 10 <= 10
                                              (8 of 8 at 133 MHz, with period_ns <= 7.5)
  PASS  crossings    9 of 9 items passed      447 crossings
  PASS  equiv        6 of 6 items passed
  PASS  bench        16 of 16 items passed    12 runs, the new STATUS case in the resets run
  PASS  coverage     3 of 3 items passed      99.496% lines, 98.288% branches
  PASS  mutants      2 of 2 items passed      28/30 and 20/20; the two survivors as before
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed

Own checks
==========

``make eco5-own-checks``, the last step of ``make signoff``, ended "eco5-own-checks:
every check passed", as the pass started by hand had::

  status-before        the resets test fails on the copy without the mend at the first STATUS read
                       after hresetn alone (0x00000001 in reads 1 and 2), as it should
  gate-registers       +test=registers, +test=resets, +test=output_held: BENCH PASS on the routed netlist
  reset-tree           PASS, hresetn tree of 3 levels, at most 8 loads, 467 functional and 10 spare flops
  islands              PASS, 25 used spares on their listed nets (58 pins), unused spares tied and open
  wiring               PASS 55,544 nets not named hold release 2.1's wiring, 10 named nets differ
                       (clk tree 1,288 nets and hclk tree 156 nets, none differ)
  chains               PASS 8 chains of the same length, each in the start's order
  masks                9 to be made again: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
                       Metal5; no layer below Metal1, no cell and no placement differs
  model                34 passed, 0 failed
  scan flush           pass, 8 chains, 7,527 flops
  clock tree           pass: clk 1.403 to 1.873 ns at slow, skew 0.470 ns; hclk 0.939 to 0.989 ns, 0.050 ns
  top metal, floorplan and layers: pass
  sky130 reference     EQUIVALENT; frames identical, 16,384 pixels; four-state run passed; ring bench passed
  proofs               synthesized netlist EQUIVALENT to the RTL; layout EQUIVALENT to it from the reset
  hand-off LEF, SDC, Liberty of both grades: pass (Liberty within 6.43, 3.24 and 1.67 ps)
  em                   PASS at both rates (least margins 1.26 and 1.14 under the bound, 1.81 and 1.63
                       under the workload, 1.93 and 1.74 on clock nets)

The new checks were each seen to fail on a bad input in the working copy, on
the same layout (run 030 and ``make eco5-own-checks-bad``): ``eco5-wiring-bad``
(a ``clk`` leaf wire moved, and a named net that the ECO did not route),
``eco5-islands-bad`` (a used pin listed on another net, an unused spare's
input taken off its tie), ``eco5-chains-bad`` (two flops of chain 3 swapped,
chain 5 one flop short), ``eco5-masks-bad`` (an Activ square and a cell's
GatPoly changed), ``eco5-gate-registers-bad`` (release 2.1's netlist fails
at the ID read and the first ``STATUS`` read after ``hresetn`` alone) and
``eco5-status-before-bad`` (the check fails on the mended copy, where the
test passes).

Release 2.2 against release 2.1
===============================

+-------------------------------------------+---------------------------+---------------------------+
| figure                                    | release 2.1 (run 029)     | release 2.2 (run 031)     |
+===========================================+===========================+===========================+
| ``STATUS`` reads after ``hresetn`` alone, | 0x00000001, 0x00000001,   | 0x00000022 in all four    |
| mid-run: E1, E2, E3, E4                   | 0x00000022, 0x00000022    |                           |
+-------------------------------------------+---------------------------+---------------------------+
| cells added, removed, moved, resized      | 0, 0, 0, 0                | 0, 0, 0, 0                |
+-------------------------------------------+---------------------------+---------------------------+
| nets routed again                         | 61, target 61             | 10 (9 routed, 1 removed), |
|                                           |                           | target 10                 |
+-------------------------------------------+---------------------------+---------------------------+
| masks made again                          | 9: Metal1 to Metal5, Via1 | the same                  |
|                                           | to Via4                   |                           |
+-------------------------------------------+---------------------------+---------------------------+
| setup, slow, 120 / 133 MHz                | +1.006 / +0.173 ns        | +1.006 / +0.173 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| setup, typical, 120 / 133 MHz             | +2.384 / +1.735 ns        | +2.384 / +1.735 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| setup, fast, 120 / 133 MHz                | +2.936 / +2.186 ns        | +2.936 / +2.186 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| hold, fast / slow, both grades            | +0.0592 / +0.271 ns       | +0.0592 / +0.268 ns       |
+-------------------------------------------+---------------------------+---------------------------+
| shift mode, setup slow / hold fast        | +18.28 / +0.0592 ns       | +18.27 / +0.0592 ns       |
+-------------------------------------------+---------------------------+---------------------------+
| recovery, slow, 120 / 133 MHz             | +1.392 / +0.976 ns        | +1.392 / +0.976 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| removal, fast                             | +0.196 ns                 | +0.196 ns                 |
+-------------------------------------------+---------------------------+---------------------------+
| AHB read data path, slow / typ / fast     | +3.425 / +5.667 / +6.898  | +3.418 / +5.663 / +6.895  |
+-------------------------------------------+---------------------------+---------------------------+
| ``clk`` insertion, latest at slow; skew   | 1.873 ns; 0.470 ns        | 1.873 ns; 0.470 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| ``hclk`` insertion, latest at slow; skew  | 0.987 ns; 0.047 ns        | 0.989 ns; 0.050 ns        |
+-------------------------------------------+---------------------------+---------------------------+
| synthesized cells of the RTL              | 44,339                    | 44,463                    |
+-------------------------------------------+---------------------------+---------------------------+
| cell area; wire length                    | 952,373 um2; 2.854 m      | 952,373 um2; 2.854 m      |
+-------------------------------------------+---------------------------+---------------------------+
| power, workload, typical, 120 / 133 MHz   | 65.74 / 73.00 mW          | 65.74 / 73.00 mW          |
+-------------------------------------------+---------------------------+---------------------------+
| power, bound, fast, 120 / 133 MHz         | 255.4 / 283.3 mW          | 255.4 / 283.4 mW          |
+-------------------------------------------+---------------------------+---------------------------+
| static IR drop, worst rail, 120 / 133 MHz | 0.129% / 0.144%           | 0.129% / 0.144%           |
+-------------------------------------------+---------------------------+---------------------------+
| EM, rails under the bound / workload      | 1.26 / 1.14; 1.81 / 1.63  | the same                  |
+-------------------------------------------+---------------------------+---------------------------+
| EM, clock nets                            | 1.93 / 1.74               | the same                  |
+-------------------------------------------+---------------------------+---------------------------+
| DRC and LVS                               | clean                     | clean                     |
+-------------------------------------------+---------------------------+---------------------------+
| excepted endpoints                        | 4,020                     | 4,020                     |
+-------------------------------------------+---------------------------+---------------------------+

What changed, and why:

* The AHB read data path at slow falls by 7 ps, to +3.418 ns, on ``hrdata[7]``
  through the coupling of the new wires; ``hrdata[1]``, which now passes the
  ``or2``, is next at +3.454 ns. The timing models' setup of ``hwdata[1]``
  rises by 0.41 ns and that of ``hwdata[0]`` moves by 0.2 ns, because a read
  right after a write of ``STATUS`` now passes the ``or2`` on bit 1 and not
  on bit 0 (*Integration notes*, Release 2.2).
* Hold at slow falls by 3 ps and ``hclk``'s latest arrival rises by 2 ps,
  its skew by 3 ps, through the coupling of the new wires; no clock wire
  moved (``eco5-wiring``: 0 of the 1,288 ``clk`` and 156 ``hclk`` tree nets
  differ).
* The synthesized netlist of the patched RTL has 124 more cells (44,463
  against 44,339); the cause was not traced. It is only the reference that
  sign-off's equivalence compares the layout with, and the layout's cells
  are release 2.1's.
* Setup, hold at fast, recovery, removal, the ``clk`` tree, IR drop and the
  EM margins are unchanged.

CI
==

``.ci/run`` in a fresh clone of ``964796d`` with an empty home passed in
1,403 s (23 minutes 23 seconds) at priority 10, beside this run's sign-off
at 120 MHz and the working copy's own checks. Its three lanes ended with the
bench at 120 MHz (1,304 s, three bench builds at once), the bench at 133 MHz
(1,225 s, last in the second lane) and the ``STATUS`` test before the mend
(1,204 s, one bench build). Each lane is bound by a bench build of about 20
minutes under load, so CI stays over its 20-minute aim; it was not measured
on an idle machine.
