=====================================================================
028: the output-held patch, its trial and ECO 4 on release 2.0
=====================================================================

ECO 4 adds ``STATUS.OUTPUT_HELD`` and ``ID`` 0x46422001 from spare cells
alone (*Design specification*, Release 2.1). This run derived the patch and
its targets with ``make eco4-patch``, timed the new paths on estimated wires
(``make eco4-estimate``), ran the trial that review finding DR-36 asks for
(``make eco4-trial``) and then made the ECO with ``make eco4`` in the working
copy, on release 2.0's ``build/rev2/flow/fill.odb``, whose ``fill.def`` is
that of run 027.

The patch
=========

The equivalence checker, comparing release 2.0's synthesized netlist with the
patched RTL's, named the changed and the new registers that the
specification predicts, and the derivation found every tapped net by its
function::

  derive: 6 registers changed or new: u_ahb_regs.hrdata[0]$_DFF_PN0_, u_ahb_regs.hrdata[7]$_DFF_PN0_,
          u_ahb_regs.output_held$_DFF_PN0_, u_ahb_regs.u_output_held_sync.first_stage$_DFF_PN0_,
          u_ahb_regs.u_output_held_sync.second_stage$_DFF_PN0_, u_config_sync.output_held$_DFFE_PP0P_
  derive: index_status       _11344_ (2 loads)
  derive: not_index_id       _11527_ (3 loads)
  derive: read_transfer      _11380_ (3 loads)
  derive: not_read_transfer  net2570 (5 loads)
  derive: write_status       _11438_ (3 loads)
  derive: take               net3469 (6 loads)
  derive: clear: 5 repeaters, hops 86, 414, 340, 492, 358, 413 um, 2103 um in all
  derive: crossing: 5 repeaters, hops 14, 399, 444, 472, 208, 324 um, 1862 um in all
  derive: 25 spare cells, 61 nets to route

The first run of the derivation stopped at the equivalence checker's list,
because the checker reports new registers as registers without a partner and
not as changed outputs; the tool macro now reads both. ``take`` is driven by
``rebuffer3469``, an ``inv_1`` that repair put beside the configuration
synchronizer, and its net rises to 7 loads, the largest of the patch. One island,
``spare_i39``, gives a ``buf_4`` to the clear and a ``buf_2`` to the
crossing.

The patched netlist was proved equal to the patched RTL's synthesized netlist
from the reset before any routing (``make eco4-proof``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
  (not paired one to one), assuming inputs held at constants: scan_en=0

Estimates and trial
===================

On wires estimated from the placement, at slow (``reports/eco4_estimate_*.txt``):

=========================================  ===========  ===========
path                                       120 MHz      133 MHz
=========================================  ===========  ===========
clear, ``frame_running`` to ``held``       +3.381 ns    +2.548 ns
set, ``out_ready`` to ``held``             +3.391 ns    +2.558 ns
crossing, maximum delay of one period      +5.723 ns    +4.890 ns
read data bit 7                            +3.132 ns    +3.132 ns
read data bit 0                            +3.106 ns    +3.106 ns
=========================================  ===========  ===========

The trial joined the chosen flops and stitched chain 7 again on a copy of
release 2.0's database, before any routing, and ran sign-off's crossing check
and slack in every mode and corner at both rates on it
(``build/eco4/trial``)::

  SIGNOFF PARTIAL fusion_blender_eco4 (not signed off): 2 passed
  SIGNOFF PARTIAL fusion_blender_eco4_133 (not signed off): 2 passed
  crossings 447; hold, shift, fast +0.0595 ns at both rates (release 2.0's worst path, not a new one)

The new links carry no wire there, which makes their hold only harder.

The layout runs
===============

The ECO's connection, proof and final stages ran as planned from the start.
Routing took seven runs, each judged by the router's own check on the
spliced layout (``detailed_route -check_only``), which finds nothing on
release 2.0's ``fill.def``.

1. Release 1.4's way, the patch's nets first with Metal2 barred over the
   unused spares, then the tie nets, both on Metal1 to Metal3. The splice
   missed ``u_ahb_regs.homography[232]``, a chain-7 link that the patch
   moves, since the layout writes its name with escaped brackets; the old
   wire then dangled (an open and five dead ends in the wiring check). The
   names go to the splice escaped now. The tie pass then left a short
   between ``eco4_held_d`` and ``spare_i32_lo_0``: the held flag's D pin sits
   beside its twin's, which keeps its tie, and the patch pass had taken the
   only access.
2. Tie nets first, then the patch: three shorts in ``spare_i23`` and
   ``spare_i25``, the same crowding the other way round.
3. Both groups in one pass, with release 2.0's keep-out over the islands
   (Metal1, Via1 and Metal2, holes at the pins of the routed nets), on
   Metal1 to Metal3: five violations left after 64 rounds, at ``take``'s
   driver and in ``spare_i23``.
4. The same on Metal1 to Metal5: three violations after 29 rounds. Routing
   on every signal layer costs no mask, since 37 of the rerouted nets had
   Metal4 wires in release 2.0 and 6 had Metal5. Two were at the output of
   ``rebuffer3469``, where the router reached the pin by a Metal1 jog
   against a neighbour's Via1 and the ``VDD`` rail; one was a Metal3 spacing
   between ``spare_i23_lo_0`` and a held net over the island.
5. A repair pass that routes again, in a new scratch copy, only the named
   nets left in a violation, with everything else held, on Metal2 to Metal5:
   ``take``'s driver came clean, ``spare_i23_lo_0`` came back the same.
6. The repair pass also takes the named nets with a pin within 5 um of a
   violation (``eco4_output_held_d`` beside it): the same spacing again. The
   tie must now reach the unused ``clk`` spare flop's D from Metal3, since
   the ``hclk`` twin's D, whose net it shared, is the patch's, and the hole
   in the keep-out allows only a via stack.
7. The repair pass drops the keep-out over an island with a violation. No
   violation is left, the wiring check shows only release 2.0's three loops
   on untouched nets, and the island check judges what runs over the unused
   spares of ``spare_i23``.

8. A whole sign-off of that layout at 120 MHz then failed one check::

     FAIL  antenna      0 of 1 items passed
       fail nets: 1 nets break an antenna rule: eco4_crossing_0 on Metal3 at
       spare_i39_buf2/A (ratio 217.37, at most 200.00)

   The flow's own antenna check had found nothing. The crossing's first
   hop, 259 um of Metal3, reached the repeater's gate below the layer where
   its driver joined, so the Metal3 was etched with the gate alone on it.
   The ECO now runs the open router's antenna check, the command sign-off
   runs, on the repaired layout, and an antenna pass routes each flagged
   net again on Metal4 and Metal5 alone, below them only to reach pins.
   ``eco4_crossing_0`` came clean, and the check of the final layout finds
   no violation.

The final stage now fails on any violation of the router's check and on any
wiring fault on a net that the patch routes (the first run's dangling link
was such a fault), and the ECO fails on any antenna violation in the open
router's check.

Sign-off of the working copy
============================

A whole sign-off of the last layout at 120 MHz passed every check but
``record``, which wants a row of ``runs/signoff.csv`` that only a recorded
run writes::

  SIGNOFF FAIL fusion_blender_eco4 (not signed off): 30 passed; failed: record
  figures: synth_cells=44339 power_mw=65.742 setup_slack_ns=1.0063 hold_slack_ns=0.059216
           excepted_endpoints=4020

At 133 MHz, slack, clocks, electrical and frozen passed (setup +0.173 ns,
hold +0.059 ns). ``make eco4-own-checks`` passed every step on the same
layout. The release run (029) repeats both from a clean clone.

Sign-off's equivalence check pairs the four spare flops with the new
registers of the patched RTL unaided, and the crossing check takes the
held flag's synchronizer under its own entry. The exceptions cover 4
endpoints more than in release 2.0 (4,020 against 4,016). Listed with
``checks/excepted_endpoints.tcl`` on this run's folder and compared with
release 2.0's lists, they are exactly ``spare_i25_flop_1/D``, the first
stage, reached from ``spare_i32_flop_0/Q`` under the ``set_max_delay`` and
the ``set_false_path -hold`` from ``clk`` to ``hclk``, in each mode, as for
every other synchronizer of the block. No other endpoint is new or lost.

Timing on the flow's own extraction, at 7.5 ns (``reports/eco4_paths.txt``):

============================================  ==========  ==========
path                                          slow        fast
============================================  ==========  ==========
clear, setup                                  +3.280 ns   +5.630 ns
set, setup / hold                             +2.718 ns   +0.244 ns
crossing, maximum delay                       +5.300 ns   +6.612 ns
``OUTPUT_HELD``, setup / hold                 +7.005 ns   +0.313 ns
read data bit 7, setup / hold                 +3.721 ns   +0.477 ns
read data bit 0, setup / hold                 +3.813 ns   +0.618 ns
chain 7, first stage to second, hold          +0.493 ns   +0.172 ns
chain 7, second stage to the next, hold       +0.745 ns   +0.239 ns
chain 7, the link that fed the second, hold   +0.553 ns   +0.196 ns
============================================  ==========  ==========

The chains keep their lengths (949, 947, 947, 948, 947, 947, 948, 894), and
the block's worst slack on that extraction is +0.189 ns setup and +0.088 ns
hold at 7.5 ns.
