=============================================
011: make signoff from a clean clone, release
=============================================

We cloned the repository at commit ``2ab071e`` into an empty folder (no
``build/``) and ran::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record HANDOFF_RUN="run 011"

It took 38 minutes 58 seconds on 8 cores: synthesis through fill, the GDS and
the views in about 2 minutes, the sign-off command 33 minutes (1,938 s of it
the kit's DRC deck with the extra rules), then the own checks. The rebuilt
``fill.def`` is the same file, byte for byte, as run 010's, and every figure
that sign-off reported equals run 010's but the simulator's run time::

  PASS  drc          3 of 3 items passed, 1938 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fusion_blender: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the record that this run wrote. The lock check had
nothing to compare with, because the clone did not lie beside the folder that
holds the specification's lock. Run from a clone of the same commit that did,
it passed (``signoff run --only lock``: 2 of 2 items passed), and in run 010,
made in the working copy, it passed as part of the whole run.

Every own check passed in the same run:

===================================  ==================================================
check                                result
===================================  ==================================================
scan flush, hand-off netlist         8 chains pass, 7,362 flops (883 to 927 a chain)
clock tree, 3 corners, 2 modes       pass, clk insertion at most 1.954 ns, skew 0.241 ns
TopMetal2 and TM2.bR                 no shape, nothing to measure
floorplan, pins, layers, 3:2 die     all pass, 8 chains with the clock rule
sky130 reference against RTL         synthesized again and proved equivalent (exit 0)
map table                            16 sky130 and 10 IHP macros, 262,144 bits each;
                                     the regenerated table equals the committed one
frame comparison                     sky130 reference and hand-off netlist give
                                     identical frames, 16,384 pixels
four-state run                       no control output unknown after reset
ring runs at 7 and 10 blocks         3 of 3 pass
hand-off netlist against RTL         proved, synthesized netlist to RTL and hand-off
                                     netlist to synthesized, both exit 0
hand-off LEF against routed DEF      outline and 244 signal pins equal, supply on
                                     TopMetal1
hand-off SDCs read back              func and shift, no warning, no unconstrained
                                     endpoint, no source line
timing models against own timing     96 arcs at 3 corners within 10 ps plus 0.5%
cells and area by unit               regenerated table equals the committed one
===================================  ==================================================

The views in ``build/handoff/`` each name ``commit 2ab071e7ce02, run 011`` in
their first line, and ``MANIFEST.txt`` lists them with their checksums.

Each own check was also seen to fail on its spoiled input on this layout, in
the working copy after the run (the same layout): ``equiv-bad``,
``check-floorplan-bad`` (the old outline among its faults), ``unit-area-bad``,
``scan-flush-bad``, ``clock-tree-bad``, ``top-metal-bad``, ``macro-map-bad``,
``frame-compare-bad``, ``xcheck-bad``, ``handoff-lef-bad``,
``handoff-sdc-bad`` and ``handoff-liberty-bad`` each ended with its "fails as
it should" line. ``make signoff`` does not run these targets.

Not run here: ``make test``, which CI runs (6 minutes 6 seconds in a fresh
clone of commit ``1a89bb6`` with an empty home), and density rules.
