=====================================================================
030: the STATUS patch and ECO 5 on release 2.1
=====================================================================

ECO 5 takes the synchronizers of ``CORE_RESET``, ``BUSY`` and
``WEIGHTS_VALID`` out of ``hresetn`` and sets ``ID`` to 0x46422002, by metal
alone on release 2.1's filled layout (*Design specification*, Release 2.2).
This run derived the patch with ``make eco5-patch``, proved it, made the ECO
with ``make eco5`` and its views with ``make eco5-handoff`` in the working
copy, and signed the layout off in parts. The working copy's ``build/`` had
been emptied before the session, so ``make rev2-handoff`` and ``make
eco4-handoff`` built releases 2.0 and 2.1 first: their ``fill.def`` files equal
those of runs 027 and 029 byte for byte (sha256 ``2b3fd21f7e0d`` and
``5ce8f637c0b7``). The first try, ``make eco4-handoff`` alone, stopped at the
ECO 4 patch, whose stage did not wait for release 2.0's layout;
``eco/eco4.mk`` now names that layout as a prerequisite.

The patch
=========

The equivalence job between release 2.1's synthesized netlist and the
patched RTL's named eight points. Its log lists four and then "and 4 more",
which the macro of release 2.1 would have passed on as a register name, so
the points are now read from the job's report (``tools/equiv_points.py``)::

  derive: 8 points differ, as expected: u_ahb_regs.hrdata[0]$_DFF_PN0_:data, u_ahb_regs.hrdata[1]$_DFF_PN0_:data,
          u_ahb_regs.u_busy_sync.first_stage$_DFF_PN0_:clear, u_ahb_regs.u_busy_sync.second_stage$_DFF_PN0_:clear,
          u_ahb_regs.u_core_reset_sync.first_stage$_DFF_PN0_:clear, u_ahb_regs.u_core_reset_sync.second_stage$_DFF_PN0_:clear,
          u_ahb_regs.u_weights_valid_sync.first_stage$_DFF_PN0_:clear, u_ahb_regs.u_weights_valid_sync.second_stage$_DFF_PN0_:clear
  derive: u_core_reset_sync resets to net1003 (84.9 um)
  derive: u_busy_sync resets to net1061 (87.4 um)
  derive: u_weights_valid_sync resets to net1067 (49.7 um)
  derive: spare_i23_or2_2 moves eco4_read_id from u_ahb_regs.hrdata[0]$_DFF_PN0_ to u_ahb_regs.hrdata[1]$_DFF_PN0_
  derive: 10 pins move, 9 nets to route, 1 removed

The constant-one tree below the synthesized ``tiehi`` holds 1,093 nets
through buffers and inverters, 1,025 of them at 1. The three chosen nets drive
``RESET_B`` pins only: ``net1003`` the acknowledge synchronizer and three
holding registers, ``net1061`` five holding registers, ``net1067`` one. The
patched netlist was proved equal to the patched RTL's synthesized netlist
before routing (``make eco5-proof``)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
  (not paired one to one), assuming inputs held at constants: scan_en=0

Layout
======

``make eco5`` in the working copy::

  eco4: first pass, 9 named nets
  eco4: 55354 nets held, 9 named nets to route
  eco4: 536 keep-out rectangles over 82 islands
  splice: 9 named nets with new routes, 55544 nets with the start's wiring
  splice: the repair pass named no net and the layout stays as it was
  [INFO ANT-0002] Found 0 net violations.
  splice: the antenna pass named no net and the layout stays as it was
  eco5: 3 wiring faults, as many as in release 2.1
  eco5: 10 pins moved, 9 nets routed

(The routing stages run release 2.1's script, whose messages begin
``eco4:``.) The first pass routed the nine nets without a violation, so the
repair and antenna passes had nothing to do; their splice first refused an
empty list, and now leaves the layout as it is when a pass names no net. The
layout's own timing at 7.5 ns on the flow's extraction: setup +0.19 ns, hold
+0.09 ns. The changed paths (``reports/eco5_paths.txt``), at slow:
``hrdata[1]``'s D +3.748 ns against the ``hclk`` period, ``hrdata[0]``'s
+4.116 ns; the synchronizer flops' D pins as before (first stages under the
one-period maximum delay, +5.632 ns for ``u_core_reset_sync``), and no
recovery or removal check on the six ``RESET_B`` pins, which are constant.

``fill.def`` sha256 ``92217a72c78a``.

Sign-off in parts
=================

Before the bench patch was final, the layout was signed off without the
bench groups, at 120 MHz with every layout, logic and timing check
(``--out build/eco5/signoff/layout``) and at 133 MHz without ``rtl``, DRC
and LVS (``build/eco5/signoff/layout_133``). Each passed everything it ran but
``goals``, whose locked throughput goal needs the bench's figure::

  PASS  frozen       5 of 5 items passed      base_layers, pins, pin_order, outline, clock_tree
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed      (453 of 25,139 points on 20,000 random cycles, as before)
  PASS  drc          3 of 3 items passed      2105 s
  PASS  lvs          11 of 11 items passed
  ERROR goals        6 of 7 items passed      cells added, removed, moved, resized 0; nets_rerouted 10 <= 10

Sign-off counts 10 nets rerouted: the nine routed and the or2's old output
net, which is gone. Setup at slow +1.006 ns (120 MHz) and +0.173 ns
(133 MHz), hold at fast +0.0592 ns, shift +18.27 / +0.0592 ns, the same as
release 2.1 to the picosecond but for hold at slow (+0.268 against
+0.271 ns).

Own checks
==========

In the working copy, each passed: ``make eco5-wiring`` (55,544 nets not
named hold release 2.1's wiring, the clk tree's 1,288 nets and the hclk
tree's 156 among them; 10 named nets differ, one new and one gone),
``eco5-islands`` (release 2.0's island check with the or2 on its new nets),
``eco5-chains`` (every chain in release 2.1's order), ``eco5-reset-tree``
(467 functional and 10 spare flops on the ``hresetn`` tree, at most 8 loads a
net), ``eco5-masks`` (9 masks, Metal1 to Metal5 and Via1 to Via4; nothing
below Metal1 differs). Each spoiled input failed as it should:
``eco5-wiring-bad``, ``eco5-islands-bad``, ``eco5-chains-bad`` (chain 3 with
two flops swapped, chain 5 one flop short) and ``eco5-masks-bad``.

``make eco5-status-before`` built the bench on a copy with every patch of
release 2.2 but the mend, and its ``resets`` test failed where it should::

  ERROR at 589437.185 ns: STATUS read 1 after hresetn alone in frame 1 of 3: gave 0x00000001, expected 0x00000022
  ERROR at 589437.185 ns: STATUS read 2 after hresetn alone in frame 1 of 3: gave 0x00000001, expected 0x00000022

``make eco5-own-checks`` then ran every own check on the working copy's
layout and ended "eco5-own-checks: every check passed": besides the above,
the gate-level ``registers``, ``resets`` and ``output_held`` tests on the
routed netlist (BENCH PASS each), the model (34 passed), the scan flush of 8
chains, the clock tree (``clk`` 1.403 to 1.873 ns at slow, skew 0.470 ns;
``hclk`` 0.939 to 0.989 ns, skew 0.050 ns), top metal, floorplan and layers,
the sky130 proof and frame comparison, the four-state run, the ring bench at
7 to 10 blocks a strip, the layout's proof from the reset, the hand-off LEF,
SDC and Liberty of both grades (within 6.43, 3.24 and 1.67 ps at slow, typ
and fast) and ``make em`` at both rates (least margins 1.26 and 1.14 under
the bound, 1.81 and 1.63 under the workload, 1.93 and 1.74 on clock nets).
A whole sign-off of the working copy at 120 MHz was started and stopped
after its grid check, when the release run began; the release run signs
off both configurations whole (run 031).

Review
======

The plan of release 2.2 was reviewed as the requirements ask (DR-38 to
DR-43). The metal change held. Three rows of the new ``STATUS`` table were
wrong for cases that the bench does not run (a pending set during
``rst_n``, weights not valid, resets released apart) and were corrected in
the text; the need for ``hclk`` during every ``hresetn`` is now stated; and
an older fault of the handshake around ``rst_n`` (DR-43) is listed as open.
