===================================================================
019: make signoff from a clean clone, release 1.2, 4 configurations
===================================================================

We cloned the repository at commit ``94d1b55`` into an empty folder beside
the folder that holds the specification's lock (no ``build/``) and ran::

  make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN="run 019"

It built release 1.1's layout from synthesis at 7.5 ns, made functional ECO 1
on it, signed off both layouts at 120 and 133 MHz, one configuration after
the other, and ran every own check on both layouts. It took 3 hours 33 minutes on 8 cores and ended with
exit 0.

Both layouts are byte for byte the ones of the working copy: ``fill.def`` of
release 1.1 equals run 017's, and the ECO's ``fill.def`` equals run 018's.
``runs/signoff.csv`` is the record that this run wrote, with rows for all four
configurations.

Every configuration gave SIGNOFF PASS with the lock check passed::

  SIGNOFF PASS fusion_blender: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS fusion_blender_eco1_133: 30 passed; not applicable: rebuilt, levels, faults, record

The two ECO configurations add ``frozen`` to the checks that pass, and their
goals include the ECO's own targets::

  PASS  frozen       6 of 6 items passed, 163 s
        note: placement: frozen.except allows 12 changes
        note: clock_tree: frozen.except allows 1 changes
  PASS  goals        7 of 7 items passed, 0 s     (8 of 8 at 133 MHz, with period_ns)

``record`` is not applicable because the run wrote the figures with
``--record``. The own checks on both layouts passed::

  release 1.1:  scan flush 8 chains (chain 7: 883), clock tree pass, TopMetal2 and floorplan
                checks, sky130 proof, frames identical (16384 pixels), four-state run,
                both proofs, hand-off LEF, SDC and Liberty checks, unit table, em: PASS
  release 1.2:  CHAIN 7 PASS 884 flops: 1047 bits compared (and chains 0 to 6)
                slow func clk 1.343 1.871 0.528 pass; slow func hclk 0.923 1.011 0.088 pass
                sky130 reference of the patched RTL and hand-off netlist: EQUIVALENT
                frames identical: sky130, ihp, 16384 pixels; four-state run passed
                handoff liberty: 40 arcs a corner, largest 6.89 ps (slow)
                em: PASS at 120 and 133 MHz; eco1-own-checks: every check passed
  eco-wiring:   PASS 54264 nets not named hold the start's wiring, 290 named nets differ
                clk tree nets that differ 0
  eco-clock-trace: PASS u_ahb_regs.bus_error$_DFF_PN0_ on port hclk true, gates none

Figures
=======

==========================================  ==================  ==================
figure                                      release 1.1         release 1.2 (ECO)
==========================================  ==================  ==================
setup, func, slow, 120 / 133 MHz            +1.013 / +0.180 ns  +1.013 / +0.180 ns
hold, func, fast, both grades               +0.061 ns           +0.061 ns
setup / hold, shift                         +15.84 / +0.061 ns  +15.84 / +0.061 ns
[frozen]: added, removed, moved, resized    --                  192, 12, 0, 0
[frozen]: nets routed again                 --                  290
synthesized cells                           44,246              44,354
cell area, wire length                      919,337 um2,        920,882 um2,
                                            2.759 m             2.774 m
power, workload, typical, 120 / 133 MHz     63.64 / 70.67 mW    63.64 / 70.68 mW
bench, cycles per thousand pixels           1353                1353
DRC, LVS                                    0, clean            0, clean
==========================================  ==================  ==================

The ECO's rows are those of run 018, now from whole runs.

What was not run or not judged
==============================

* The ``-bad`` targets are not part of ``make signoff``. Those of the ECO's
  own checks (``eco-wiring-bad``, ``eco-clock-trace-bad``, ``eco1-bad``) were
  run by hand on run 018's layout, which this run rebuilt byte for byte, and
  each failed as it should.
* Commit ``e7fba9c``, after this run's, changes only ``eco1-bad``, which
  ``make signoff`` does not run.
* The carried-over weaknesses of release 1.1 stand: one nominal extraction,
  density rules not run, the RTL comparison's random cycles for the blend
  multipliers, the two never-reset mutants, the assumed TopMetal2 pitch.
