===================================================================
029: make signoff from a clean clone, release 2.1, 2 configurations
===================================================================

We cloned the repository at commit ``668cff3`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 029"

It built release 1.1's layout from synthesis at 7.5 ns, made ECO 1, ECO 2
and ECO 3 on it in turn (release 1.4, the start of release 2.0's
``[frozen]`` comparison), built release 2.0 from its own synthesis, made
ECO 4 on release 2.0's filled database, signed release 2.1 off at 120 and
133 MHz, one configuration after the other, and ran every own check on its
layout. It took 3 hours 59 minutes 16 seconds on 8 cores and ended with exit 0.
For its first 30 minutes the working copy's sign-off at 120 MHz and its own
checks were still running beside it, and ``make test`` ran beside it at the
lowest priority from its 43rd to its 65th minute. The own checks' bench
builds (the ring bench and the activity bench for ``make em``) took most of
its last hour.

The six layouts are byte for byte those of the working copy: ``fill.def`` of
release 1.1 equals run 017's (sha256 ``58c523a1e808``), release 2.0's equals
run 027's (``2b3fd21f7e0d``), and release 2.1's equals the one that ``make
eco4`` built in the working copy (``5ce8f637c0b7``). The hand-off views'
first line names commit ``668cff3`` and run 029. ``runs/signoff.csv`` has
rows for both configurations.

Sign-off
========

Both configurations gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco4_133: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed      base_layers, pins, pin_order, outline, clock_tree unchanged
  PASS  goals        7 of 7 items passed      cells added, removed, moved, resized 0; nets_rerouted 61 <= 61
                                              (8 of 8 at 133 MHz, with period_ns <= 7.5)
  PASS  crossings    9 of 9 items passed      447 crossings, the held flag's synchronizer among them
  PASS  equiv        6 of 6 items passed      the four spare flops paired with the new registers
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  coverage     99.496% lines, 98.288% branches; mutants 28/30 and 20/20

The two surviving mutants are release 2.0's (``coord_y`` and ``part_target``
are never reset). The worst setup paths are release 2.0's SRAM reads, and
hold at fast is +0.0592 ns on the shift path from ``spare_i43_flop_1`` to
its chain neighbour.

Own checks
==========

``make eco4-own-checks`` passed every step::

  islands rev2: PASS   (58 pins of the 25 used spares on their listed nets; the unused spares tied,
                        open, clocked, reset, on scan_en and on exactly one chain; no other net over
                        a spare, 5,250 spare pins reachable)
  wiring               PASS 55,492 nets not named hold the start's wiring, 61 named nets differ
                       (clk tree 1,288 nets and hclk tree 156 nets, none differ)
  chains               PASS 8 chains of the same length, chain 7 with spare_i24_flop_1 now right
                       after spare_i25_flop_1, the others in the start's order
  masks                9 to be made again: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
                       Metal5; no layer below Metal1, no cell and no placement differs
  gate-registers       +test=registers, +test=resets, +test=output_held: BENCH PASS on the routed netlist
  model                34 passed, 0 failed
  scan flush           pass, 8 chains, 7,527 flops
  clock tree           pass: clk 1.403 to 1.873 ns at slow, skew 0.470 ns; hclk 0.939 to 0.987 ns, 0.047 ns
  top metal, floorplan and layers: pass
  sky130 reference     EQUIVALENT; frames identical, 16,384 pixels; four-state run passed; ring bench passed
  proofs               synthesized netlist EQUIVALENT to the RTL; layout EQUIVALENT to it from the reset
  hand-off LEF, SDC, Liberty of both grades: pass (Liberty within 6.4, 3.2 and 1.7 ps)
  em                   PASS at both rates (least margins 1.26 and 1.14 under the bound, 1.81 and 1.63 under the workload, 1.93 and 1.74 on clock nets)

The new checks were each seen to fail on a bad input in the working copy, on
the same layout: ``eco4-wiring-bad`` (a ``clk`` leaf wire moved, and a
named net that the ECO did not route), ``eco4-islands-bad`` (a used pin
listed on another net, an unused spare's input taken off its tie),
``eco4-chains-bad`` (two chain-7 flops swapped, a chain shortened),
``eco4-masks-bad`` (an Activ square and a cell's GatPoly changed),
``eco4-gate-registers-bad`` (release 2.0's netlist fails the first ID and
flag checks), ``eco4-held-mutants-bad`` (a mutant that changes a comment
survives), and the ECO's own final stage (a dangling link and an antenna
violation, run 028).

Release 2.1 against release 2.0
===============================

+----------------------------------------------+--------------------------+----------------------------+
| figure                                       | release 2.0 (run 027)    | release 2.1 (run 029)      |
+==============================================+==========================+============================+
| cells added, removed, moved, resized         | (new layout)             | 0, 0, 0, 0                 |
+----------------------------------------------+--------------------------+----------------------------+
| nets routed again                            | (new layout)             | 61, target 61              |
+----------------------------------------------+--------------------------+----------------------------+
| masks made again                             | all                      | 9: Metal1 to Metal5, Via1  |
|                                              |                          | to Via4                    |
+----------------------------------------------+--------------------------+----------------------------+
| setup, slow, 120 / 133 MHz                   | +1.006 / +0.173 ns       | +1.006 / +0.173 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| setup, typical, 120 / 133 MHz                | +2.384 / +1.735 ns       | +2.384 / +1.735 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| setup, fast, 120 / 133 MHz                   | +2.936 / +2.186 ns       | +2.936 / +2.186 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| hold, fast / slow, both grades               | +0.0595 / +0.275 ns      | +0.0592 / +0.271 ns        |
+----------------------------------------------+--------------------------+----------------------------+
| shift mode, setup slow / hold fast           | +18.36 / +0.0595 ns      | +18.28 / +0.0592 ns        |
+----------------------------------------------+--------------------------+----------------------------+
| recovery, slow, 120 / 133 MHz                | +1.392 / +0.976 ns       | +1.392 / +0.976 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| removal, fast / slow                         | +0.195 / +0.560 ns       | +0.196 / +0.558 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| held flag's D, setup slow, 120 / 133 MHz     | (none)                   | +3.539 / +2.706 ns         |
| (set and clear)                              |                          |                            |
+----------------------------------------------+--------------------------+----------------------------+
| crossing into the first stage, maximum delay | (none)                   | +6.057 / +5.224 ns         |
| of one period, slow, 120 / 133 MHz           |                          |                            |
+----------------------------------------------+--------------------------+----------------------------+
| ``OUTPUT_HELD``'s D, setup / hold            | (none)                   | +6.893 / +0.306 ns (slow / |
|                                              |                          | fast)                      |
+----------------------------------------------+--------------------------+----------------------------+
| chain 7's new links, hold at fast            | (none)                   | +0.171 ns at least         |
+----------------------------------------------+--------------------------+----------------------------+
| AHB read data path, slow / typ / fast        | +3.515 / +5.687 / +6.921 | +3.425 / +5.667 / +6.898   |
+----------------------------------------------+--------------------------+----------------------------+
| ``clk`` insertion, latest at slow; skew      | 1.873 ns; 0.470 ns       | 1.873 ns; 0.470 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| ``hclk`` insertion, latest at slow; skew     | 0.981 ns; 0.044 ns       | 0.987 ns; 0.047 ns         |
+----------------------------------------------+--------------------------+----------------------------+
| synthesized cells of the RTL                 | 44,516                   | 44,339                     |
+----------------------------------------------+--------------------------+----------------------------+
| cell area; wire length                       | 952,373 um2; 2.849 m     | 952,373 um2; 2.854 m       |
+----------------------------------------------+--------------------------+----------------------------+
| power, workload, typical, 120 / 133 MHz      | 65.74 / 72.99 mW         | 65.74 / 73.00 mW           |
+----------------------------------------------+--------------------------+----------------------------+
| power, bound, fast, 120 / 133 MHz            | 255.3 / 283.3 mW         | 255.4 / 283.3 mW           |
+----------------------------------------------+--------------------------+----------------------------+
| static IR drop, worst rail, 120 / 133 MHz    | 0.129% / 0.144%          | 0.129% / 0.144%            |
+----------------------------------------------+--------------------------+----------------------------+
| EM, rails under the bound / workload         | 1.26 / 1.14; 1.81 / 1.63 | 1.26 / 1.14; 1.81 / 1.63   |
+----------------------------------------------+--------------------------+----------------------------+
| EM, clock nets                               | 1.93 / 1.74              | 1.93 / 1.74                |
+----------------------------------------------+--------------------------+----------------------------+
| DRC and LVS                                  | clean                    | clean                      |
+----------------------------------------------+--------------------------+----------------------------+
| excepted endpoints                           | 4,016                    | 4,020                      |
+----------------------------------------------+--------------------------+----------------------------+

What worsened, and why:

* The AHB read data path at slow falls by 90 ps, from +3.515 to +3.425 ns,
  at typical by 20 ps and at fast by 23 ps. The read of ``STATUS`` bit 7
  now passes two ``and2`` and an ``or2`` spare in ``spare_i23`` before
  ``hrdata[7]``. The shift mode's setup at slow falls by 85 ps on the same
  path.
* Hold at fast falls by 0.3 ps, to +0.0592 ns, on the shift path from
  ``spare_i43_flop_1``, and at slow by 4 ps. The new clear wire passes that
  island, and its coupling slows the neighbouring scan link's clock and data
  alike.
* ``hclk``'s latest arrival rises by 6 ps and its skew by 3 ps. No clock wire
  changed (``make eco4-wiring``: 0 of 156 ``hclk`` nets), so this is the
  coupling of the new wires beside ``hclk`` leaves in the south-west.
* Power under the bound rises by 0.1 mW at 120 MHz and the feed current by
  0.1 mA, from the new wires' capacitance.
* The synthesized netlist of the patched RTL, which sign-off's equivalence
  compares with, has 177 cells fewer than release 2.0's: a new synthesis run
  maps the changed register file differently. The layout's cells are
  release 2.0's.
* The exceptions cover 4 endpoints more: the first stage's D under the two
  ``clk`` to ``hclk`` exceptions in each mode (run 028).
* For the next change, 334 ``hclk`` flops are now more than 200 um from an
  unused ``hclk`` spare flop, up to 344.6 um, since the three used were the
  only ones of their islands.

What was not run
================

Density rules, the inside of the SRAMs and RMS heating are not checked, as in
release 2.0. The bench's bound checks of the flag do not run in sign-off's
bench, which refuses a bench that reaches into the design; they run in the
bench's own runs, its self-test and the targeted mutants, and the same two
properties are assertions in ``config_sync`` in every run. ``make test``
passed in a fresh clone of ``668cff3`` with an empty home in 22 minutes 25
seconds at the lowest priority beside this run, and in a fresh clone of
``94790f5`` (the same code) in 19 minutes 9 seconds on an otherwise idle
machine after it, within the 20-minute aim (DR-31). Its two lanes end
together: the bench with coverage and mutants took 1,098 s, and the other
lane 1,009 s for the bench at 133 MHz after the lighter steps. Each is bound
by one compile of the bench, so the margin is small.
