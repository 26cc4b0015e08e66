=======================================================
013: make signoff from a clean clone, release 1.0.1
=======================================================

We cloned the repository at commit ``b6e50df`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 013"

It took 48 minutes 56 seconds on 8 cores and ended with exit 0. The sign-off
command gave SIGNOFF PASS, with the lock check among the passed checks::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2194 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fusion_blender: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rebuilt ``fill.def`` is the same file, byte for byte, as that of runs 010
and 011, and the record that the run wrote is the committed
``runs/signoff.csv``, unchanged. So every sign-off figure of release 1.0
stands.

Every own check passed in the same run, ``make em`` among them:

===================================  ==================================================
check                                result
===================================  ==================================================
scan flush, hand-off netlist         8 chains pass, 7,362 flops (883 to 927 a chain)
clock tree, 3 corners, 2 modes       pass, clk insertion at most 1.954 ns, skew 0.241 ns
TopMetal2 and TM2.bR                 no shape, nothing to measure
floorplan, pins, layers, 3:2 die     all pass, 8 chains with the clock rule
sky130 reference against RTL         synthesized again and proved equivalent (exit 0)
map table                            regenerated table equals the committed one
frame comparison                     sky130 reference and hand-off netlist give
                                     identical frames, 16,384 pixels
four-state run                       no control output unknown after reset
ring runs at 7 and 10 blocks         3 of 3 pass
hand-off netlist against RTL         proved in two steps, both exit 0
hand-off LEF, SDCs, timing models    all pass, largest model difference 6.14 ps
cells and area by unit               regenerated table equals the committed one
workload activity                    bench built in 168 s, run in 113 s, BENCH PASS;
                                     every pin and net of the layout annotated
power, currents, electromigration    most current at the fast corner; no figure over
                                     its derated limit; the generated tables equal
                                     ``doc/power_em.rst``
===================================  ==================================================

Because ``make em`` compares its tables with the committed ones, the power,
feed-point and margin figures of run 012 were reproduced exactly: 250.6 mW
and 189.9 mA at the fast corner under the bound, least margins 1.12 on the
supply grid and 2.13 on the clock nets.

The views in ``build/handoff/`` each name ``commit b6e50dfeb9ef, run 013`` in
their first line. The release commit adds to ``b6e50df`` only this record,
its line in ``runs/runs.csv``, the sentence of the README that cites it and
the closing lines of the release section. The build reads none of these.

Not run here: the ``-bad`` targets, which ``make signoff`` does not run
(``em-bad`` and ``workload-activity-bad`` fail as they should in the
working copy, run 012), and density rules. ``make test`` in a fresh clone of
``b6e50df`` with an empty home is recorded in the README.
