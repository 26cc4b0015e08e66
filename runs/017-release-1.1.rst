===========================================================
017: make signoff from a clean clone, release 1.1, 2 grades
===========================================================

We cloned the repository at commit ``50c5c98`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 017"

It built the layout from synthesis at 7.5 ns, signed it off in both
configurations, one after the other, and ran every own check. It took
87 minutes 19 seconds on 8 cores and ended with exit 0. Both configurations gave
SIGNOFF PASS with the lock check passed::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  drc          3 of 3 items passed, 2224 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fusion_blender: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  lock         2 of 2 items passed, 1 s
  PASS  drc          3 of 3 items passed, 2154 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fusion_blender_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The grade's three goals are the throughput, the die area and its period of
7.5 ns at most. The rebuilt ``fill.def`` is the same file, byte for byte, as
the layout that run 016 read, built in the working copy after commit
``bca722b``, and ``runs/signoff.csv`` is the record that this run wrote, with
rows for both configurations.

Sign-off figures
================

=======================================  ==================  ==================
figure                                   120 MHz             133 MHz
=======================================  ==================  ==================
setup, func, slow / typical / fast       +1.013 / +2.418 /   +0.180 / +1.702 /
                                         +2.961 ns           +2.151 ns
hold, func, slow / typical / fast        +0.211 / +0.126 /   the same
                                         +0.061 ns
setup / hold, shift, slow / fast         +15.84 / +0.061 ns  the same
clk mean arrival, slow / typ / fast      1.91 / 1.25 /       the same
                                         0.87 ns
sign-off clock skew, port skew           0.147, 0.065 ns     the same
power, workload, typical                 63.6 mW             70.7 mW
static IR drop, worst rail               0.118% (1.42 mV)    0.131% (1.57 mV)
DRC markers, LVS                         0, clean            0, clean
bench, cycles per thousand pixels        1353                1353
coverage, lines / branches               99.5% / 98.3%       the same
mutants, all / control                   28 of 30, 20 of 20  the same
synthesized cells, utilization           44,246, 55.3%       the same
=======================================  ==================  ==================

The two configurations time the same layout and parasitics, so everything but
the functional setup at the core clock, the workload's power and the drop
is the same in both. The 133 MHz bench and the gate-level runs ran at 7.5 ns.
The two mutants that survive in both draws are registers that are never
reset (``coord_y`` of the warp stepper and ``part_target`` of the guided
filter), which no port can show. The RTL comparison rests on random cycles
for 453 of 25,124 compare points in the blend multipliers.

Own checks
==========

===================================  ==================================================
check                                result
===================================  ==================================================
scan flush, hand-off netlist         8 chains pass, 7,362 flops (883 to 927 a chain)
clock tree, 3 corners, 2 modes       pass, clk insertion 1.343 to 1.871 ns at slow,
                                     skew 0.528 ns (0.338 typical, 0.247 fast)
TopMetal2 and TM2.bR                 no shape, nothing to measure
floorplan, pins, layers, 3:2 die     all pass, 8 chains with the clock rule
sky130 reference against RTL         synthesized again and proved equivalent (exit 0)
map table                            16 sky130 and 10 IHP macros, 262,144 bits each
frame comparison                     sky130 reference and hand-off netlist give
                                     identical frames, 16,384 pixels
four-state run, ring capacity        four-state run passed; ring runs at 7 and 10
                                     blocks (3 runs) BENCH PASS
hand-off netlist against RTL         proved equivalent with ``scan_en`` low (exit 0),
                                     after the synthesized netlist was proved equal
                                     to the RTL
hand-off checks, both grades         LEF 246 pins, SDC read-back at 8.333, 7.5 and
                                     40 ns, six timing models within tolerance
                                     (largest 9.6 ps)
unit table                           44,246 cells in synthesis, 53,610 in the layout;
                                     the committed table matches
``make em``, 120 and 133 MHz         pass at both rates; the tables equal the
                                     committed ``doc/power_em.rst``, so every figure
                                     of run 016 was reproduced
===================================  ==================================================

Not run here: ``make test``, which CI runs. In a fresh clone of the same
commit with an empty home it passed in 8 minutes 45 seconds.
