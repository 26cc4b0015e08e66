====================================
008: make signoff from a clean clone
====================================

To show that every result rebuilds from the committed files, we cloned the
repository at commit ``c1aee25`` into an empty folder (no ``build/``) and ran
``make signoff SIGNOFF_JOBS=10``. It took 40 minutes 22 seconds: synthesis to
GDS and the views in about 3 minutes, the sign-off command 36 minutes, then
the ECO stage and the own checks.

The rebuilt layout gave the same figures as run 007, so the command's record
check, which compares the main figures with ``runs/signoff.csv`` within 2%,
passed this time::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fusion_blender: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks in the same run:

==============================  ==================================================
check                           result
==============================  ==================================================
scan flush, final netlist       8 chains pass, 7,362 flops (883 to 927 a chain)
clock tree, 3 corners, 2 modes  pass, insertion at most 1.833 ns, skew 0.215 ns
TopMetal2 and TM2.bR            no shape, nothing to measure
floorplan, pins, layers         all pass, 8 chains with the clock rule
sky130 reference against RTL    equivalent (exit 0)
map table                       16 sky130 and 10 IHP macros, 262,144 bits each
frame comparison                identical frames, 16,384 pixels
four-state run                  no control output unknown after reset
ring runs at 7 and 10 blocks    3 of 3 pass
==============================  ==================================================

The regenerated ``doc/macro_map.rst`` equalled the committed one. Not run
here: ``make test``, which CI runs (6 minutes 22 seconds in a fresh clone
with an empty home).
