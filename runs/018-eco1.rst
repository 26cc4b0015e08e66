===========================================================
018: functional ECO 1 on release 1.1's filled layout
===========================================================

ECO 1 gives the AHB slave the ERROR response and ``STATUS.BUS_ERROR``
(*Design specification*, Functional ECO 1). This run made it on release 1.1's
filled database with ``make eco1`` at commit ``7f56dad`` and signed the
result off in both ECO configurations, group by group, with the release's own
checks on the ECO's layout. Release 1.1's database was the working copy's
``build/flow``, whose ``fill.def`` is byte for byte that of run 017.

What changed
============

The equivalence checker compared release 1.1's synthesized netlist with the
patched RTL's (``make eco1-diff``) and gave::

  diagnosis: points that differ, with registers paired by name or behaviour (3):
    u_ahb_regs.hrdata[6]$_DFF_PN0_:data, u_ahb_regs.hresp$_DFF_PN0_:data,
    u_ahb_regs.hreadyout$_DFF_PN1_:data
  diagnosis: registers without partner (none found): candidate u_ahb_regs.bus_error$_DFF_PN0_
  Verdict: NOT-EQUIVALENT (exit 1)

No write enable and no clock gate's enable is in the list, as the plan
expected. The cones of those four registers in the patched netlist hold 185
gates (43 inverters, 41 buffers and 101 other gates) and reach 49 nets: 28
register outputs and 21 input ports. ``eco/cones.py`` writes them for the
layout script.

Netlist, placement and routing
==============================

The netlist step copied the 185 gates and the new scan flop, and six of the
cone's inputs met nets that already drove eight loads, so a ``sg13g2_buf_2``
took the load nearest the copies off each: three gates, the D pin of
``write_index[2]`` and the scan inputs of ``homography[40]`` and
``homography[136]``, whose chain-7 links now pass a buffer. The sweep removed 12 cells: the
old bit-6 read path of ``STATUS`` (``_47050_`` to ``_47067_``, 11 gates) and
``rebuffer483_9535``, the tie cell that held the D pins of ``hreadyout`` and
``hresp``. The new flop ``u_ahb_regs.bus_error$_DFF_PN0_`` went on
``clknet_leaf_1_hclk``, an ungated leaf with room under the fanout limit,
and into chain 7 ahead of ``u_ahb_regs.write_index[4]``. 290 nets are named:
192 new, 12 removed and 86 with other pins.

The first placement used the legalizer on the new cells alone, and the
scratch routing then ended with 227 violations (shorts and spacing on Metal1
and Metal2). The new cells sat on sites under held Metal1 wires, which the
router may not move. The placer was replaced by a search for free sites clear
of held Metal1 and Via1, which left 46 violations, nearly all held Metal2
shorts at the new cells' pins. With Metal2 added to what a site must be clear
of, the route closed with no violation in 12 rounds. The new cells lie at
most 76 um from the mean of their connections. 251 fillers gave way and 388
new fill cells (``eco1_fill_*``) fill the sites left over beside them.

Before the scratch copy, routing the named nets in the database itself moved
101 other nets, because the router shifts loaded wires to make way; holding
them with dont-touch changed nothing. That is why the held nets are made
special in a copy.

The whole ECO takes 80 s from a built release layout, and a second build in
another folder gave the same ``fill.def`` byte for byte.

Checks on the ECO's layout
==========================

Sign-off ran on the ECO's layout in parts (``--only``) while the bench was
being written, so this run has no single verdict; run 019 signs both ECO
configurations off whole. Every group that ran passed:

* 120 MHz, ``--only size,equiv,rtl,structure,crossings,frozen,placement,
  macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,
  electrical,sdc,constrained,exceptions,goals``: every check passed, DRC in
  1992 s. ``goals`` failed only on the throughput, which needs the bench.
* 120 MHz, ``--only lock,design,bench,gatesim,power,ir,goals,record,...``
  with the patched testbench: bench, gate-level runs (24 of 24), power and IR
  passed. ``record`` failed because ``runs/signoff.csv`` had no row for the
  ECO yet, and ``goals`` on the figures of the first part.
* 133 MHz, ``--only slack,clocks,electrical,frozen,corners,parasitics``:
  every check passed.
* The patched testbench through lock, design, bench, coverage and mutants
  passed (99.5% lines, 98.3% branches, mutants 28 of 30 and 20 of 20, the one
  drawn in the new logic caught).

``[frozen]`` gave exactly the netlist step's figures::

  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 12 changes
        note: clock_tree: frozen.except allows 1 changes
  cells_added 192, cells_removed 12, cells_moved 0, cells_resized 0, nets_rerouted 290

The own checks on the ECO's layout (``make eco1-own-checks``, ``make
eco-wiring eco-clock-trace``) all passed::

  PASS 54264 nets not named hold the start's wiring, 290 named nets differ
  clk tree nets 1323, clk tree nets that differ 0
  PASS u_ahb_regs.bus_error$_DFF_PN0_ on port hclk true, gates none, 6 cells
  CHAIN 7 PASS 884 flops: 1047 bits compared
  frames identical: sky130, ihp, 16384 pixels
  sky130 reference and hand-off netlist: EQUIVALENT to the patched RTL
  handoff lef, sdc, liberty: all passed
  clock tree: pass;  em: PASS at 120 and 133 MHz

The Liberty check of the ECO's views now takes the arcs of ``hreadyout`` and
``hresp`` too. Run once more on its own with them, it passed at every corner
of both grades, the largest difference 1.55 ps (``hresp`` at slow).

The table of cells by unit was dropped from the ECO's checks: it pairs layout
cells with the synthesized netlist by name, and the patched synthesis
numbers its gates anew while the layout keeps release 1.1's names, so it
failed on ``_37523_``. The netlist step lists the ECO's own cells, and
``runs/018-eco1-cells.txt`` keeps every added and removed cell, fillers
included.

Before and after
================

Release 1.1 is run 017. Both columns are sign-off's figures, or the own
checks' where a row says so.

=========================================  ======================  ======================
figure                                     release 1.1 (run 017)   ECO 1 (run 018)
=========================================  ======================  ======================
cells added, removed, moved, resized       --                      192, 12, 0, 0
fillers removed, added                     --                      251, 388
nets routed again / clk nets changed       --                      290 / 0 of 1,323
flip-flops in scan chain 7                 883                     884
setup, func, slow / fast, 120 MHz          +1.013 / +2.961 ns      +1.013 / +2.961 ns
setup, func, slow / fast, 133 MHz          +0.180 / +2.151 ns      +0.180 / +2.151 ns
hold, func, slow / fast, both grades       +0.211 / +0.061 ns      +0.211 / +0.061 ns
setup / hold, shift, slow / fast           +15.84 / +0.061 ns      +15.84 / +0.061 ns
clk insertion, slow (own check)            1.343 to 1.871 ns       1.343 to 1.871 ns
clk skew, slow / typ / fast (own check)    0.528 / 0.338 / 0.247   the same
hclk insertion, slow (own check)           0.921 to 1.005 ns       0.923 to 1.011 ns
hclk skew, slow / typ / fast (own check)   0.084 / 0.058 / 0.041   0.088 / 0.061 / 0.043
power, workload, typical, 120 MHz          63.64 mW                63.64 mW
static IR drop, worst rail                 0.118%                  0.118%
EM, grid under the bound, 120 / 133 MHz    1.23 / 1.11             1.23 / 1.11
EM, clock nets, 120 / 133 MHz              2.19 / 1.97             2.19 / 1.97
cell area / wire length                    919,337 um2 / 2.759 m   920,882 um2 / 2.774 m
=========================================  ======================  ======================

Every slack is the same to the picosecond, since the ECO's paths are on
``hclk`` (15.15 ns) and none of them is near the worst. The registers that
the ECO feeds keep at least 4.70 ns of setup and 0.23 ns of hold on the
flow's own extraction (``eco1_endpoints.txt``).

One margin moved. ``hclk`` reaches its latest sink 6 ps later at slow and its
skew grows by 4 ps (0.084 to 0.088 ns), because ``clknet_leaf_1_hclk``
gained the new flop and the wire to it. The limits are 3.0 ns and 0.6 ns.
The power rose by 0.006 mW, and the largest feed-point current of the west
region under the bound by 0.035 mA, from the new cells there. The least EM
margins lie elsewhere and did not change.

What went unchecked
===================

* The ECO's script has no repair of its own: it checks that every register
  that the ECO feeds meets setup and hold and stops if one does not. No
  repair was needed.
* Sign-off ran in parts here. Run 019 is the first whole run of the ECO's
  configurations.
* The scan chain lengths in ``reports/scan_chains.txt`` of the ECO are
  traced on the final layout, while release 1.1's were written at stitching,
  so the wire-length column differs for every chain. The flop counts of
  chains 0 to 6 are the same.
* The wiring check compares shapes as the DEF writer gives them and does not
  merge them, so it can fail on a route that is only written differently,
  never pass a changed one.
