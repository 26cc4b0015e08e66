============================================================
020: island plan and ECO 2 on release 1.2's filled layout
============================================================

ECO 2 adds islands of spare cells to release 1.2's filled layout for later
metal-only changes (*Design specification*, Spare cells for metal-only
changes). This run derived the island plan and its targets with ``make
eco2-plan`` and made the ECO with ``make eco2`` in the working copy, on
release 1.2's ``build/eco1/flow/fill.odb``, whose ``fill.def`` is byte for
byte that of run 019. The plan went through several versions while the tap
trial (run 021) was run on it. Once the survey was mended and the planner
placed the last islands at the nearest buildable candidates, the islands, and
so the layout, stayed the same, and later versions changed only the taps. The figures here
are those of commit ``f3fe745``, the one that run 022 signed off.

Survey and free sites
=====================

``eco/eco2_survey.tcl`` maps every row segment (603) of release 1.2's layout:
sites taken by a cell other than a filler, and sites under held Metal1, Via1
or Metal2 widened by 0.21 um. It lists the 7,363 flip-flops, the 1,035 clock
leaves with the arrivals of their sinks at slow, typical and fast, the
ungated nets of both clock trees, the core's synchronized reset tree (from
``_39338_``, behind ``u_reset_sync``, 1,016 flops), the ``hresetn`` tree (473
flops), the ``scan_en`` tree, and the hold, setup and recovery slack that
each net's flops have at 7.5 ns.

A first survey mapped only one row segment where a macro splits a row, and
the first ECO put 79 spare cells on top of existing cells (DPL-0033 in the
spare-cell step). A second took the tie net that holds the reset pins of the
5,461 flops without reset for the core's reset, and followed inverters into
the reset and ``scan_en`` trees. The first tap trial found both (run 021).

Grid
====

``eco/islands.py`` gave::

  islands: 7363 flip-flops, 10965 candidate centres on a 20 um grid
  islands: 63 islands, 166 flip-flops with no island within 200 um that fits
  islands: 65 islands, 166 flip-flops farther than 200 um from the nearest, at most 288.1 um
  islands: 65 islands after the redundant ones are dropped
  islands: spare_cells 1105, tie_cells 325, tie_nets 325, cell_area_um2 20402.9
  islands: north_channel_max_distance_um 262.7

The 200 um limit is missed by 166 flops in the middle of the north channel,
between x = 1545 um and 1910 um, and in the gap of row N2 beside it. Three
attempts gave:

=========================================================  ===============  =============
attempt                                                    islands          largest (um)
=========================================================  ===============  =============
greedy cover at 200 um alone                               63               166 flops
                                                                            uncovered
then islands at widening reaches (230 to 400 um)           67 (after drop)  289.1
then the nearest buildable island, farthest flop first     65 (after drop)  288.1
=========================================================  ===============  =============

The survey shows why: the longest free runs in the rows of the channel's
middle and of the N2 gap are 27 sites, and a spare flop needs 37. That part
of the channel carries the vertical Metal2 into the pins of the banks and
filter memories. The miss is in ``signoff/pending``.

Targets
=======

Written into the specification and into
``signoff/fusion_blender_eco2.common.toml`` before the layout run: 1,430 cells
added (65 islands of 17 spare and 5 tie cells), none removed, moved or
resized, and 325 nets routed, the tie nets.

The ECO
=======

``make eco2`` runs the survey, the plan, the spare-cell step, the scratch
routing of the tie nets with every other net held as special wiring, the
splice and the final stage, in under four minutes::

  eco2: 1430 spare and tie cells made
  eco2: 2319 fillers gave way, 3002 fill cells added
  [INFO DRT-0199]   Number of violations = 0.
  splice: 325 named nets with new routes, 54542 nets with the start's wiring
  eco2: 1430 cells added, 325 tie nets routed

The first sign-off of the ECO layout, at 120 MHz, passed every check but
``grid`` and ``ir``: 9,258 supply pins of the spare cells and their fill were
on no net. The start database had been read from DEF by ECO 1's last stage,
which keeps no global connection rules, so ``global_connect`` joined nothing.
The spare-cell step now gives the rules again, and both ECO 2 stages stop on
any unconnected supply pin. The same run gave ``frozen`` 6 of 6 (with 134
clock-tree exceptions, the spare flops of that plan), ``goals`` 7 of 7,
DRC, LVS and ``routing`` clean.

Own checks on the layout
========================

``make eco2-own-checks`` on the corrected layout (the tap plan of that time)
passed every step::

  PASS 54542 nets not named hold the start's wiring, 325 named nets differ
  clk tree nets 1323, that differ 0; hclk tree nets 163, that differ 0
  scan flush: pass, 8 chains, 7363 flops (chain 7: 884)
  PASS 130 spare flops off the chains, tied low in their islands, outputs open
  clock tree: pass (slow clk 1.343 to 1.871 ns, skew 0.528 ns)
  frames identical: sky130, ihp, 16384 pixels; four-state run passed
  Verdict: EQUIVALENT (hand-off netlist against the synthesized netlist)
  spare islands: OPEN (items listed as pending, nothing else fails)

The spare cells drive nothing: every spare output is open
(``spare-islands``). In the proof of the hand-off netlist against the
synthesized netlist, the checker paired the same 7,393 registers as for
release 1.2, compared the same 25,225 points and left the 130 spare flops
unpaired, since no output and no register reads them (``report.json``:
``unpaired [0, 130]``). ``spare-islands-bad`` failed on each of its
seven spoiled inputs and ``spare-scan-bad`` on both of its own, as they
should.

What went unchecked
===================

* The figures of the layout are run 022's, not repeated here.
* The vectorless power bound toggles the tie nets too, as it does every data
  net, so it counts the islands (run 022).
