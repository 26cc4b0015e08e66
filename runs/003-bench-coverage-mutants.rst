=====================================
003: bench, coverage and mutant runs
=====================================

The first sign-off runs of the function group on the full RTL, with the
twelve bench runs at ``STRIP_BLOCKS`` = 8.

==========  =============================================  =======
check       result                                          time
==========  =============================================  =======
bench       16 of 16 items, FIGURE cycles_per_kpixel 1306  76 s
coverage    3 of 3 items (lines and branches over 90%)     165 s
mutants     first draw: 25 of 30 and 19 of 20 caught       444 s
mutants     after the new case: 27 of 30 and 20 of 20      263 s
==========  =============================================  =======

Five mutants survived the first draw::

    survivor 6 (all): rtl/warp_divide.sv:204: y_low[20] stuck at 0 in 's6_y < y_low'
    survivor 11 (all): rtl/tile_fetch.sv:192: '!ring_restart' stuck at 1 in '!address_valid && !ring_restart'
    survivor 13 (all): rtl/warp_stepper.sv:29: coord_y is never reset
    survivor 23 (all): rtl/guided_filter.sv:247: part_target is never reset
    survivor 109 (control): rtl/frame_sequencer.sv:507: queue_shift stuck at 0 as the condition of 'if (queue_shift)'

Bit 20 of the clamp bound matters only when a row's lower bound is negative
and a pixel's divided y falls below it. Survivor 109 keeps a stale restart
flag, which shows when a strip starts on rows that are already in the ring.
No case had either. The new case ``warp_top_edge`` (256 x 16, vertical scale
1/8, ``H8`` chosen so that the reciprocal runs one step high) has both. Its
bench run fails on each mutant built by hand, and the model with the first
mutant differs on 3,515 of 4,096 pixels.

Three survivors stay, and no port can show them:

* Survivor 11 lets the row address multiply start during a ring restart.
  No burst can start while the restart is high, so the bursts are the same
  and only a strip's first request comes one cycle earlier (213,957 cycles on
  the workload against 213,966). The specification bounds the cycle count but
  does not fix it.
* Survivor 13: ``coord_y`` is loaded by the same edge that sets the flag that
  allows issue, and the flag is reset, so the value before the first load is
  never used.
* Survivor 23: ``part_target`` steers registers behind a clock gate that is
  closed in reset and in the first cycle after it, and it takes its value
  from a reset register on that first edge.

The last two are resets that the function does not need. They stay in the
RTL, and the mutants are listed here as weaknesses of the test, not removed.
