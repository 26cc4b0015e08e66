==============================================
016: power and electromigration at both rates
==============================================

We ran ``make em`` at commit ``2dd8c73`` on the layout built at 7.5 ns with
the SRAM clocks ahead (run 015, with the idle leaf of commit ``bca722b``
removed). The analysis is that of run 012, now made once at 120 MHz
(8.333 ns) and once at 133 MHz (7.5 ns). Nothing is over its derated limit
at either rate, and ``doc/power_em.rst`` holds every table.

The gate-level workload run of the hand-off netlist gives 221,735 cycles at
120 MHz and 221,736 at 133 MHz, both BENCH PASS with 1353 cycles per
thousand pixels. At 133 MHz the SAIF spans 1.664 ms, and the check found all
191,491 pins and 54,362 nets annotated (54,115 nets from the file and 247
clock tree nets from the clocks).

Power and feed points
=====================

=======================================  ================  ================
figure, fast corner unless named         120 MHz           133 MHz
=======================================  ================  ================
workload, typical                        56.1 mW           62.3 mW
workload, fast                           71.5 mW           79.4 mW
bound                                    251.1 mW          278.5 mW
bound, supply current                    190.2 mA          211.0 mA
largest feed point, bound                1.359 mA          1.510 mA
largest feed point, workload             0.568 mA          0.631 mA
=======================================  ================  ================

Everything but leakage scales with the clock, so the 133 MHz figures are
about 11% above the 120 MHz ones. The largest feed point under the bound is
on ``VDD`` at (1893, 675) um in the east of the middle band.

Margins
=======

Judged at 0.9 eV and a current exponent of 2 (factor 0.371), as in run 012:

=======================================  ================  ================
least margin                             120 MHz           133 MHz
=======================================  ================  ================
supply grid, bound                       1.23              1.11
supply grid, workload                    2.05              1.85
clock nets (wire)                        2.19              1.97
clock trunk                              6.53 (via)        5.87 (via)
grid other than Metal1 rails             3.36              3.02
=======================================  ================  ================

The least grid margin is again on a ``VDD`` Metal1 rail right of the via
stack at x = 758.68 um, now at y = 1285.20 um. Two ``sg13g2_inv_16`` at the
root of a gated clock tree sit on that rail within 25 um of the stack. On
the released layout the same place held three size-16 clock cells and gave
1.12 at 120 MHz and 1.007 at 133 MHz, so this layout gains about 10%. The
clock net with the least margin, ``clknet_2_0__f__00673_``, lists Metal1
0.01 um as its narrowest shape, a router patch 0.015 um across. The kit's
narrow-line limit for Metal1 covers every shape up to 0.36 um, so it is
judged at the same 0.133 mA as a 0.16 um wire.

With a current exponent of 1 (factor 0.137) every figure under 2.7 would be
over its limit, as in run 012. RMS currents up to 1.01 mA on the clock nets
at 133 MHz are reported and not judged.
