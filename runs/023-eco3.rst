=============================================================
023: the ID patch and ECO 3 on release 1.3's filled layout
=============================================================

ECO 3 adds the read-only ``ID`` register at 0x008 from spare cells alone
(*Design specification*, Metal-only ECO 3). This run derived the patch and its
targets with ``make eco3-patch`` and made the ECO with ``make eco3`` in the
working copy, on release 1.3's ``build/eco2/flow/fill.odb``, whose
``fill.def`` is byte for byte that of run 022.

The patch
=========

The equivalence checker named 12 registers whose next state changed, as the
ID and the new error decode predict: the nine ``hrdata`` bits that are 1 in
0x46421301, ``hreadyout``, ``hresp`` and ``bus_error``. ``eco/id_patch.py``
then gave::

  select: the read of the ID word is hsel & hready & htrans[1] & !hwrite & !haddr[2] & haddr[3]
          & !haddr[4] & !haddr[5] & ... & !haddr[11]
  select: error net eco1_net_11108, driven by eco1_48061, 3 loads, patched as error && !read_id
  select: tap eco1_net_10348 inverted (3 loads): !haddr[5] & ... & !haddr[11]
  select: tap eco1_net_10973 inverted (1 loads): hsel & hready & htrans[1] & !hwrite
  select: tap eco1_net_10361 inverted (1 loads): !haddr[2] & haddr[3] & !haddr[4]
  place: 15 spare cells, 45 nets to route

The first simulation found the patch form wrong: ``hreadyout`` resets to 1 and
its flop holds it inverted, so the D net carries ``error_request`` and the
ID read makes it fall, not rise. The derivation now takes either direction
and stops if a net both rises and falls.

Synthesis restricted to the islands' kinds mapped the module onto an ``or2``
and a ``nor2`` for ``read_id``, the two split buffers, an ``inv_2`` and a
``nor2`` for the error net and nine ``or2``. Every touched net stays within 8
loads (``read_id``'s buffers drive 5 each, the error net drops from 3 loads to
1, the three taps rise by one). Tie nets ``spare_i13_lo_2`` and
``spare_i14_lo_3`` have wires over a used spare (ECO3-3). The patched netlist
was proved equal to the patched RTL's synthesized netlist before any layout
step (``make eco3-proof``, EQUIVALENT in 2 seconds), and the access check
passed on the 42 pins of the chosen spares.

The spare choice is weak in one way. Each island holds one ``or2``, and the
nine read data bits and ``read_id`` take ten of them. The nearest pair first
gives the register file's islands 13 and 14 three of them; the rest come from
islands up to 560 um away (``hrdata[22]``'s ``or2`` in island 12).

Targets
=======

Written into the specification and into
``signoff/fusion_blender_eco3.common.toml`` before the layout run: no cell
added, removed, moved or resized, and at most 45 nets routed (15 new nets, 13
existing nets that the patch taps or cuts, 16 tie nets that lose a load, and
the 2 tie nets over a used spare, one of them also losing a load).

The ECO
=======

``make eco3`` joins the spares, routes and checks in under a minute. Three
routing attempts were made, judged by the island check and the mask
comparison:

+-------------------------------------------------------+-------------------------------+-------+
| attempt                                               | unused spares under new wires | masks |
+=======================================================+===============================+=======+
| all 45 nets in one pass, Metal1 to Metal5             | 9                             | 9     |
+-------------------------------------------------------+-------------------------------+-------+
| one pass, Metal2 barred over every unused spare whose | 2                             | 9     |
| pins no named net reaches                             |                               |       |
+-------------------------------------------------------+-------------------------------+-------+
| two passes: the patch's nets with every unused spare  | 0                             | 9     |
| barred, then the tie nets; Metal1 to Metal3 only      |                               |       |
+-------------------------------------------------------+-------------------------------+-------+

In the second attempt the two spares left were on tie nets that the change
routes again, so they could not be barred in a single pass. The blockages
exist only in the scratch copy. A first version left them in the spliced
DEF, and the final check found 4,541 shorts against them; they are now
removed before the scratch copy is written. The barred pass still reports
shorts between the blockages and held tie wires inside spare cells, which
are not routed and are gone once the blockages are removed::

  eco3: patch: ... 28 named nets to route
  eco3: Metal2 barred over 1344 spare cells
  [INFO DRT-0199]   Number of violations = 0.      (the routes, before the final check against the blockages)
  splice: 28 named nets with new routes, 54854 nets with the start's wiring
  eco3: ties: 54647 nets held, 17 named nets to route
  [INFO DRT-0199]   Number of violations = 0.
  splice: 17 named nets with new routes, 54865 nets with the start's wiring
  [INFO ANT-0002] Found 0 net violations.          (final layout)
  [INFO DRT-0199]   Number of violations = 0.      (final layout)
  eco3: 42 spare pins joined, 45 nets routed

Keeping the new routes on Metal1 to Metal3 did not cut the masks: three of
the nets that the patch cuts, the error net and the D nets of ``hrdata[12]``
and ``hrdata[30]``, ran on Metal4 and Metal5 in release 1.3, and a cut net is
routed again as a whole, so its old wires there go. Metal4 loses 30 um2 in 4
shapes and Metal5 21 um2 in 1. Keeping those wires and cutting only their
last segment would save Metal4, Metal5, Via3 and Via4; the route step cannot
do that yet.

Timing on the ECO's own extraction (``eco3_final``, slow, against
``eco2_final``): worst setup +0.159 and hold +0.082 ns, unchanged. The
``hrdata`` paths lose margin through the far ``or2`` cells: the worst read
data path went from +3.17 ns (``hrdata[28]``) to +1.86 ns (``hrdata[22]``)
at ``hclk``'s 15.15 ns. ``hclk``'s latest arrival moved by 1 ps through
coupling to the new wires; no clock wire changed.

What went unchecked
===================

* The sign-off figures of the layout are run 024's.
* The spare choice is nearest-first, not a global optimum, and the
  derivation covers only a change whose difference is one product term on
  AHB inputs; a later change will need its own.
