=====================================================================
032: make test on an idle machine, and sign-off's time-outs doubled
=====================================================================

No layout was built. Commit ``3dffcc2`` changes documents only; this run
shows that the tests still pass and measures them on an idle machine.

First attempt (discarded)
=========================

A first ``.ci/run`` in a fresh clone of ``3dffcc2`` was started while an
earlier one, launched without the machine's environment, was still
compiling its benches in the same clone. With two runs building at once,
both sign-off benches failed by time-out: "make exited with 2: no output"
after 1,200.5 s. The result says nothing about the commit and is not used,
but it showed how close the bench's build runs to sign-off's time-out.

make test
=========

``.ci/run`` in a fresh clone of ``3dffcc2`` with an empty home, on an
otherwise idle machine: passed in 1,367 s (22 minutes 47 seconds). Its
lanes ended with the ``STATUS`` test before the mend (1,188 s), the bench at
133 MHz (1,207 s) and the bench at 120 MHz with coverage and mutants
(1,291 s). Sign-off's bench step took 1,197 s at 120 MHz and 1,206 s at
133 MHz, almost all of it the simulator's build of one large C++ file,
against that build's time-out of 1,200 s.

Time-outs doubled
=================

Commit ``effb367`` sets ``patience = 2`` in ``signoff/fusion_blender.common.toml``,
which every configuration includes; it doubles each sign-off time-out and
changes no bar and no figure. ``make eco5-bench-133`` in the same clone,
alone on the machine: PASS bench, 16 of 16 items, in 1,220 s. The build
alone outran the old 1,200 s time-out here, so without the setting this
step would have failed.

Not run: a whole sign-off with the new setting (the bars and the layouts are
unchanged, and run 031's verdicts stand).
