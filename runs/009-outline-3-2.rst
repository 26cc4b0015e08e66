======================================
009: whole sign-off in the 3:2 outline
======================================

The die of runs 007 and 008 was 2618.88 x 1765.26 um (1.484:1), because the
floorplan made the core 3:2 and then added the ring margins. The floorplan now
sizes the die itself at exactly 3:2 on the site and row grid, nearest 53%
utilization with the hold room, which gives 2630.88 x 1753.92 um (4,614,353
um2) and a core of 2577.12 x 1701.00 um (450 rows). The floorplan check holds
the die to 3:2 in database units and fails on the old outline::

  FAIL die width to height 3:2: 1
      2618.880 x 1765.260 um is 1.48358:1

The flow order changed in the same commit (``15ef259``): detailed route, the
ECO stage, then fill, with the GDS, the views and sign-off on the filled
database. The ECO stage, on its own extraction, found no setup or hold miss at
its 0.03 ns margin, but the repair padded 56 endpoints that met hold too
narrowly, so it added 50 hold buffers, resized 5 cells and routed 97 nets
again (``tools/logs/009-eco.txt``).

The layout was rebuilt from synthesis and signed off whole, both modes, slow,
typical and fast, in 41 minutes on 8 cores::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS fusion_blender: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die-area goal of 4,615,000 um2 is met (4.6144e+06). Every own check passed
as well.

==================================  =====================  =====================
figure                              007 (2618.88 x         009 (2630.88 x
                                    1765.26 um)            1753.92 um)
==================================  =====================  =====================
setup slack, func, slow / fast      +0.637 / +2.908 ns     +0.555 / +2.856 ns
hold slack, func, slow / fast       +0.147 / +0.029 ns     +0.175 / +0.066 ns
setup slack, shift, slow / fast     +15.59 / +20.56 ns     +14.93 / +20.29 ns
hold slack, shift, slow / fast      +0.147 / +0.029 ns     +0.175 / +0.066 ns
clk insertion, slow (own check)     1.618 to 1.833 ns      1.722 to 1.958 ns
clk insertion, fast (own check)     0.714 to 0.817 ns      0.749 to 0.861 ns
clk skew, slow / fast (own check)   0.215 / 0.103 ns       0.236 / 0.112 ns
sign-off's clock skew figure        0.201 ns               0.172 ns
IR drop, worst rail                 0.128% (1.54 mV)       0.133% (1.60 mV)
utilization, floorplan / routed     52.3% / 55.1%          52.5% / 55.3%
hold cells (``hold*``)              771                    785
DRC markers, LVS                    0, clean               0, clean
router violations                   0                      0
==================================  =====================  =====================

Setup at slow fell from +0.637 ns to +0.555 ns. The worst path is now the
statistics RAM's read into ``u_guided_filter.stats_word[41]``, and the report
shows why: the RAM's clock pin is reached at 2.047 ns, 0.204 ns after its
capture register (1.843 ns, behind the datapath gate), where run 007 had
0.143 ns. The tree below the root came out two levels deeper (8 to 10 against
6 to 9), because the deepest gated tree, that of ``u_config_sync``'s shadow
gate with 393 registers, took 0.88 ns against 0.71 ns, and the builder pads the
root tree to it. A trial ECO with a setup margin of 0.75 ns gained only
0.02 ns, since 6.78 ns of the path is the RAM's own access time. Run 010 deals
with the gates.

Not checked here: density rules, and DRC inside the kit's SRAMs.
