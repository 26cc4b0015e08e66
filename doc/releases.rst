===============
Release history
===============

The fusion blender is released as one flat hard block on IHP SG13G2 with ten
SRAM macros. Every release is a commit, and ``make signoff`` in a clean clone
of that commit, beside the folder that holds the specification's lock,
rebuilds its layout and signs it off. Below, each release is described as it
was built, with the runs that signed it off. Run numbers refer to the records
in ``runs/``, whose table is ``runs/runs.csv``.

Release 2.2
===========

Release 2.2 is the commit whose message begins "Release 2.2: STATUS after
hresetn alone". It is metal-only ECO 5 of release 2.1: the synchronizers of
``CORE_RESET``, ``BUSY`` and ``WEIGHTS_VALID`` no longer take ``hresetn``,
so that ``STATUS`` shows the running core from the first read after
``hresetn`` alone instead of 0x00000001 in the first two (design review
DR-38), and ``ID`` reads 0x46422002 (metal revision 0x02). The six flops'
``RESET_B`` pins move from three ``hresetn`` tree leaves to three nets of the
constant-one tree, and the ``or2`` spare that release 2.1 used for ``ID`` bit
0 serves bit 1. No cell is added, removed, moved or resized and no spare is
newly used. The RTL, model and testbench changes are patches in ``eco/``
applied after release 2.1's.

``make eco5`` derives the patch before any layout (``eco/status_patch.py``):
the points that differ from the equivalence job's report, the constant-one
nets by function, the ``or2``'s new pins, the targets. It proves the patched
netlist equal to the new RTL, moves ten pins and removes one net on a copy of
release 2.1's database, routes the nine named nets with release 2.1's routing
script, every other net held, and reads the layout back (*Design
specification*, Release 2.2, and run 030). The release has its own sign-off
configurations at both rates (``signoff/fusion_blender_eco5.toml`` and
``_eco5_133.toml``), with a ``[frozen]`` table keeping ``base_layers``, pins,
pin order, outline and clock tree against release 2.1's layout and
``nets_rerouted`` at most 10. ``make signoff-2.1`` keeps release 2.1's two
configurations, and ``make signoff`` no longer builds releases 1.1 to 1.4,
which release 2.2 does not need.

``make signoff`` from a clean clone of commit ``964796d``, beside the folder
that holds the specification's lock, built release 2.0, ECO 4 and ECO 5, gave
SIGNOFF PASS in both of release 2.2's configurations with the lock check
passed, and passed every own check on its layout in 3 hours 27 minutes 39 seconds (run 031). All
three layouts are byte for byte those of the working copy, and releases 2.0
and 2.1 equal runs 027 and 029. The mask comparison lists the same 9 masks
as release 2.1. Against release 2.1 the AHB read data path at slow falls by
7 ps to +3.418 ns, hold at slow by 3 ps, and ``hclk``'s latest arrival rises
by 2 ps, through the coupling of the new wires; the timing models' setup of
``hwdata[1]`` rises by 0.41 ns, since bit 1's next state now passes the
``or2``. Setup, hold at fast, recovery, removal, IR drop and the EM margins
are unchanged (run 031 gives each).

The bench's ``resets`` test gained the case of DR-38: three frames, ``hresetn``
alone in the second, four ``STATUS`` reads from the first ``hclk`` edge after
the release, each expected to be 0x00000022. ``make eco5-status-before`` runs
it on a copy with every patch of the release but the mend and passes only if
the test fails there at the first read. Three existing checks no longer mask
``CORE_RESET`` after ``hresetn``, and the held flag's reads after
``hresetn`` now compare the whole word. CI runs release 2.2's bench at both
rates and the test before the mend in a third lane.

Release 1.3's four open items stay open for releases 1.3 and 1.4. Releases
2.0 to 2.2 have none in ``signoff/pending``. DR-43, on a set taken just
before ``rst_n`` falls, is settled in the specification's text: the design
is unchanged, and no bench case checks the rule.

Release 2.1
===========

Release 2.1 is the commit whose message begins "Release 2.1: the output-held
flag". It is metal-only ECO 4 of release 2.0: ``STATUS`` bit 7
``OUTPUT_HELD``, set from the core's held flag through a two-flop ``hclk``
synchronizer and cleared by a W1C or ``hresetn``, and ``ID`` 0x46422001
(base-layer revision 0x20, metal revision 0x01). It is made from 25 spare
cells of release 2.0's islands: four spare flops (the core's flag, the two
synchronizer stages, ``OUTPUT_HELD``), eleven gates and two chains of five
spare buffers each, with no cell added, removed, moved or resized. The RTL,
model and testbench changes are patches in ``eco/`` applied after release
2.0's.

``make eco4`` derives the patch before any layout (``eco/held_patch.py``):
the changed and new registers from the equivalence checker, the tapped nets
by their function, the spares by place, the repeater chains, chain 7's
stitch and the targets. It proves the patched netlist equal to the new RTL,
joins the spares and routes the 61 named nets with every other net held and
release 2.0's keep-out over the islands, repairs what the router's check and
the open router's antenna check find, and reads the layout back
(*Design specification*, Release 2.1, and run 028). Before routing, the
chosen flops were joined and chain 7 stitched again on a copy of release
2.0's database, and sign-off's crossing check and slack passed at both rates
(``make eco4-trial``). The release has its own sign-off configurations at
both rates (``signoff/fusion_blender_eco4.toml`` and ``_eco4_133.toml``),
with a ``[frozen]`` table keeping ``base_layers``, pins, pin order, outline
and clock tree against release 2.0's layout, the targets derived from the
patch, and a crossing entry for the held flag. ``make signoff-2.0`` keeps
release 2.0's two configurations.

``make signoff`` from a clean clone of commit ``668cff3``, beside the folder
that holds the specification's lock, built release 1.1's layout, ECO 1 to
ECO 3, release 2.0 and ECO 4, gave SIGNOFF PASS in both of release 2.1's
configurations with the lock check passed, and passed every own check on its
layout in 3 hours 59 minutes 16 seconds (run 029). All six layouts are byte for byte those of the
working copy, and releases 1.1 to 2.0 equal runs 017 to 027. The mask
comparison lists 9 masks to be made again, Metal1 to Metal5 and Via1 to
Via4. Against release 2.0 the AHB read data path at slow falls from +3.515 to
+3.425 ns through the read of bit 7, and the shift mode's setup by about
85 ps on that path. Hold falls by 0.3 ps at fast and 4 ps at slow,
``hclk``'s latest arrival rises by 6 ps and its skew by 3 ps, and the power
bound by 0.1 mW, all through the coupling of the new wires. Setup, recovery,
the ``clk`` tree, IR drop and the EM margins are unchanged (run 029 gives
each).

CI moved to release 2.1's bench at both rates, which carries every earlier
test, and runs it in two lanes side by side with release 2.0's placement
and the targeted mutants of the flag. ``make test`` in a fresh clone with an
empty home passed in 19 minutes 9 seconds on an otherwise idle machine.

Release 1.3's four open items stay open for releases 1.3 and 1.4. Releases
2.0 and 2.1 have none.

Release 2.0
===========

Release 2.0 is the commit whose message begins "Release 2.0: new base
layers". It is a full
mask set: new base layers for release 1.4's function, built from RTL, with
``ID`` reading 0x46422000 (base-layer revision 0x20, metal revision 0x00).
The RTL, model and testbench are release 1.4's copy with the three patches of
``rev2/`` applied last. Its flow in ``build/rev2`` runs release 1.1's scripts
where a stage is unchanged and those of ``rev2/`` where it is new
(*Design specification*, Release 2.0): 82 islands of spare cells planned on a
trial placement and fixed before global placement, each of their 164 spare
flops on its domain's clock tree, reset tree and scan chain, routing
keep-outs over the islands, designed reset trees of 4 and 3 levels, release
1.4's pins, the strongest clock drivers kept apart, and the SRAM clock leads
set again on extracted wires. Its sign-off configurations
(``signoff/fusion_blender_rev2.toml`` and ``_rev2_133.toml``) freeze the pins,
their order and the outline against release 1.4's layout. ``make signoff-1.4``
keeps release 1.4's two configurations.

``make signoff`` from a clean clone of commit ``ebcb357``, beside the folder
that holds the specification's lock, built release 1.1's layout, ECO 1 to
ECO 3 and release 2.0, gave SIGNOFF PASS in both of release 2.0's
configurations with the lock check passed (pins, pin order and outline
unchanged), and passed every own check on its layout in 2 hours 31 minutes
(run 027). Release 1.1's ``fill.def`` came out byte for byte as in run 017,
and releases 1.2 to 1.4 as in runs 019, 022 and 024. Against release 1.4,
setup at slow falls by 6 ps in both grades, hold at fast by 1.3 ps and
recovery by 50 ps, power rises by about 2 mW, and the ``clk`` skew, the AHB
read data path, removal and the least EM margin under the bound improve
(run 027 gives every figure). How the island plan, the reset trees and the
layout fixes were decided is in runs 025 and 026.

CI moved to release 2.0: its bench at both rates, with coverage and
mutants, and its flow through detailed placement with the island
measurement, the constraint and floorplan checks and the proof of its
synthesized netlist, in place of release 1.1's bench and flow and the ECO 1
check. ``make test`` in a fresh clone of ``ebcb357`` with an empty home
passed in 35 minutes 47 seconds at the lowest priority beside run 027, and
on an otherwise idle machine in 33 minutes 16 seconds, over its 20-minute aim.

Release 1.3's four open items stay open for releases 1.3 and 1.4, each a row
of ``signoff/pending``. Release 2.0 has none.

Release 1.4
===========

Release 1.4 is the commit whose message begins "Release 1.4". It is
metal-only ECO 3 of release 1.3: the read-only ``ID`` register at 0x008
(0x46421301: part 0x4642, base layers of release 1.3, metal revision 1), made
from 15 spare cells of the islands, with no cell added, removed, moved or
resized. The interface specification is edited in place, and the RTL, model
and testbench changes are patches in ``eco/`` applied after release 1.2's.

``make eco3`` derives the patch before any layout (``eco/id_patch.py``): the
registers that changed, the ID read as one product term over the AHB inputs,
three existing nets with room that give it, synthesis onto the islands'
kinds, the nearest free spares, the loads of every touched net and the tie
nets to route again. It proves the patched netlist equal to the new RTL,
checks the used spares' pin access, joins the spares and routes the 45 named
nets in two passes with every other net held (*Design specification*,
Metal-only ECO 3, and run 023). The release has its own sign-off
configurations at both rates (``signoff/fusion_blender_eco3.toml`` and
``_eco3_133.toml``), with a ``[frozen]`` table keeping ``base_layers``, pins,
pin order, outline and clock tree against release 1.3's layout, and the
targets derived from the patch. ``make signoff-1.3`` keeps release 1.3's two
configurations.

``make signoff`` from a clean clone of commit ``e20d7be``, beside the folder
that holds the specification's lock, built release 1.1's layout, ECO 1,
ECO 2 and ECO 3, gave SIGNOFF PASS in both of release 1.4's configurations
with the lock check passed (44 nets routed again against the target of 45,
no cell changed, ``base_layers`` unchanged), and passed every own check on
its layout in 2 hours 22 minutes (run 024). The mask comparison lists 9
masks to be made again, Metal1 to Metal5 and Via1 to Via4. Every slack is
within 0.4 ps of release 1.3's but the AHB read data path's, which falls from
+2.934 to +1.275 ns at slow through the far ``or2`` spares, and the clock
trees' skew, the IR drop and the least EM margins are the same. The commits
after ``e20d7be`` change only documents, the run records and the picture,
and add two make targets (the picture and one bad input of the island
check). ``make test`` in a fresh clone with an empty home passed in 25
minutes 13 seconds at low priority beside run 024, and in a fresh clone of
commit ``100c7c4``, whose code is the release's, on an otherwise idle machine
in 23 minutes 25 seconds. The CI runs what it ran for release 1.3.

Release 1.3's four open items stay open, each a row of ``signoff/pending``.

Release 1.3
===========

Release 1.3 is the commit whose message begins "Release 1.3". It is ECO 2 of
release 1.2: 65 islands of spare cells in free sites of release 1.2's filled
layout, for fixes that need only metal masks once the masks are made. From
release 1.3 on, the base layers are frozen. The RTL, the testbench, the
constraints and the scripts of releases 1.1 and 1.2 do not change, so the
synthesized netlist is release 1.2's.

``make eco2`` surveys release 1.2's layout, derives the islands and their taps
(``eco/islands.py``), puts 1,105 spare cells and 325 tie cells on free sites
clear of held Metal1, Via1 and Metal2, fills the sites left beside them,
routes the 325 tie nets with every other net held, and reads the result back
(*Design specification*, Spare cells for metal-only changes, and run 020).
The release has its own sign-off configurations at both rates
(``signoff/fusion_blender_eco2.toml`` and ``_eco2_133.toml``), with a
``[frozen]`` table against release 1.2's layout, the spare flops excepted
from the clock tree, and the targets derived from the island plan. The tap
trial (``make eco2-trial``, run 021) joins every spare flop to its taps in a
copy and passed sign-off's slack, clocks, electrical and crossings checks and
the own clock-tree check at both rates.

``make signoff`` from a clean clone of commit ``0e9317a``, beside the folder
that holds the specification's lock, built release 1.1's layout, ECO 1 and
ECO 2, gave SIGNOFF PASS in both of release 1.3's configurations with the
lock check passed, and passed every own check on its layout in 1 hour 58
minutes (run 022). Every slack is within 0.2 ps of release 1.2's, and the
skew of both clock trees, the IR drop, the hold margins and the least EM
margins are the same. The commits after ``0e9317a`` change only documents,
the run records and the picture, and add the picture's make target. ``make
test`` in a fresh clone of ``0e9317a`` with an empty home passed in 22
minutes 21 seconds, at low priority beside run 022, and in a fresh clone of
the release commit, on an otherwise idle machine, in 23 minutes 58 seconds.
The CI runs what it ran for release 1.2; ECO 2 adds nothing to it, since its
layout needs the whole flow.

Four items are open, each a row of ``signoff/pending`` that the island check
prints as OPEN: 166 flops in the middle of the north channel are up to
288.1 um from an island (262.7 um in the channel itself), against the 200 um
of the plan, and only 31 spare flops have a clock tap and 36 a reset tap, so
15 of the 130 can be clocked, reset and chained by metal alone.

Release 1.2
===========

Release 1.2 is the commit whose message begins "Release 1.2" (``05905c6``).
It is functional ECO 1 of release 1.1. The AHB slave answers a transfer to an
unmapped word, or a write that is not an aligned word, with the two-cycle
ERROR response and flags it in ``STATUS.BUS_ERROR`` (*Fusion blender ports*).

``rtl/`` and ``tb/`` stay as released. The RTL and testbench changes are
patches in ``eco/``, and ``make eco1`` applies them to a copy, synthesizes the
patched RTL, has the equivalence checker name the changed logic, and copies
those cones into release 1.1's filled database. Only the 290 nets that the
ECO names are routed again, no cell of 1.1 moves, and no ``clk`` wire changes
(*Design specification*, Functional ECO 1, and run 018). The ECO has its own
sign-off configurations at both rates (``signoff/fusion_blender_eco1.toml``
and ``signoff/fusion_blender_eco1_133.toml``), with a ``[frozen]`` table
against 1.1's layout and its own targets.

The patched RTL synthesizes to 44,354 cells. The ECO adds 192 cells to the
register file and removes 12, which ``runs/018-eco1-cells.txt`` lists, for
1,545 um2 more cell area net of the removed cells.

``make signoff`` from a clean clone of commit ``94d1b55``, beside the folder
that holds the specification's lock, rebuilt release 1.1's layout and the
ECO's, gave SIGNOFF PASS in all four configurations with the lock check
passed, and passed every own check on both layouts in 3 hours 33 minutes
(run 019). ``make test`` in a fresh clone of commit ``e7fba9c`` with an empty
home passed in 26 minutes 28 seconds. It was run at low priority while a
sign-off run used 8 of the 15 cores. The commits after ``94d1b55`` change
only documents, except ``e7fba9c``, which mends the ``eco1-bad`` target that
``make signoff`` does not run. Nothing is open, so there is no
``signoff/pending``.

The ECO leaves every slack of release 1.1 as it was (run 018). What changes
at the block's boundary is given in the *Integration notes* (Release 1.2).

Release 1.1
===========

Release 1.1 is the commit whose message begins "Release 1.1" (``6a9a14f``).
It adds the 133 MHz speed grade. The layout is rebuilt at 7.5 ns with each
SRAM clocked ahead of its capture registers, and that one layout signs off
both in the specified configuration (``signoff/fusion_blender.toml``,
8.333 ns) and in the grade's (``signoff/fusion_blender_133.toml``, 7.5 ns).

At 7.5 ns the released layout of 1.0.1 failed only on SRAM reads, by up to
0.186 ns on six macros, because each macro's clock arrived after its capture
register (run 014). Each SRAM's clock pins now get a buffer of their own that
taps the tree higher up, so they arrive about 0.3 ns ahead (run 015). Run 016
is the power and electromigration analysis of the new layout at both rates.
The *Design specification* (Speed grades) derives the read floor, and the
*Integration notes* (Speed grades) list the grade's risks, how each was
checked, and the worst setup path of each class.

``make signoff`` from a clean clone of commit ``50c5c98``, beside the folder
that holds the specification's lock, built that layout, gave SIGNOFF PASS in
both configurations with the lock check passed, and passed every own check,
``make em`` at both rates included, in 87 minutes 19 seconds (run 017).
``make test`` in a fresh clone of the same commit with an empty home passed
in 8 minutes 45 seconds. The release commit adds to ``50c5c98`` only the
documents' figures from runs 016 and 017, run record 017 with its line in
``runs/runs.csv``, the record ``runs/signoff.csv`` and the new layout
picture. Nothing is open, so there is no ``tb/pending``.

Synthesis at 7.5 ns gives 44,246 cells. The table groups the cells of
release 1.1's layout as the *Design specification* (Size) groups the planned
44,044, and *Cells and area by unit* gives every row with its instances
(run 017, commit ``50c5c98``).

=============================================  ======  ==========
unit (synthesis hierarchy)                      cells  area (um2)
=============================================  ======  ==========
dividers: warp, row, statistics, filter        12,780     169,849
guided filter, divider aside                    7,787     112,497
frame sequencer, row divider aside              4,961      78,810
interpolator                                    4,371      67,210
statistics, divider aside                       2,816      62,484
register file and register crossing             2,871      78,515
blend                                           3,408      50,124
line cache logic                                2,811      44,268
pixel delay, pixel join, warp stepper           2,195      41,505
shared logic, reset and top level                 246       2,057
synthesized standard cells                     44,246     707,319
scan flip-flop swap (7,362 flip-flops)              0     107,652
clock tree, the SRAMs' own clock buffers too    1,454      47,536
timing repair buffers and remapped gates        7,127      53,411
hold cells                                        668       7,621
ties, port buffers, antenna diodes              2,592      18,862
synthesis buffers removed, resizing            -2,477     -22,311
standard cells in the layout                   53,610     920,090
ten SRAMs                                          10   1,503,215
=============================================  ======  ==========

Release 1.0.1
=============

Release 1.0.1 is commit ``588dbad``, "Release 1.0.1: power by corner,
feed-point currents and electromigration of the released layout (run 013)".
It adds the power and electromigration analysis (``make em``, run 012) to
release 1.0. Its layout, signed off at 120 MHz only, is that of release 1.0
(commit ``e9801a1``).

To rebuild it, check out commit ``588dbad`` in a clean clone and run ``make
signoff``. From a clean clone of commit ``b6e50df`` this gave SIGNOFF PASS
with the lock check passed, the same ``fill.def`` byte for byte, and every
own check passed, ``make em`` included, in 48 minutes 56 seconds (run 013).
``make test`` in a fresh clone of the same commit with an empty home passed
in 7 minutes 18 seconds.

Runs and commits
================

Runs 010 to 013 are the 120 MHz releases. The later runs built and signed
off the 133 MHz grade and the three ECOs.

=====  ===========  ===============================================================
run    commit       record
=====  ===========  ===============================================================
010    ``1a89bb6``  clock gates at their registers, whole sign-off
011    ``2ab071e``  ``make signoff`` from a clean clone, release 1.0
012    ``52b992e``  power by corner, feed-point currents and electromigration
013    ``b6e50df``  ``make signoff`` from a clean clone, release 1.0.1
014    ``6ea81d5``  the released layout timed at 7.5 ns (133 MHz)
015    ``22bb1af``  SRAM clocks ahead of capture, 7.5 ns
016    ``2dd8c73``  power and electromigration at both rates
017    ``50c5c98``  ``make signoff`` from a clean clone, release 1.1, 2 grades
018    ``7f56dad``  functional ECO 1 on release 1.1's filled layout
019    ``94d1b55``  ``make signoff`` from a clean clone, release 1.2, 4 configurations
020    ``f3fe745``  island plan and ECO 2 on release 1.2's filled layout
021    ``f3fe745``  tap trial of ECO 2, at both rates
022    ``0e9317a``  ``make signoff`` from a clean clone, release 1.3, 2 configurations
023    ``e20d7be``  the ID patch and ECO 3 on release 1.3's filled layout
024    ``e20d7be``  ``make signoff`` from a clean clone, release 1.4, 2 configurations
=====  ===========  ===============================================================

Test and sign-off targets
=========================

In release 2.2, ``make test`` runs, in three lanes side by side, release
2.2's bench with coverage and mutants through the sign-off command, then the
model's tests, the cases and grade design files, the four-state runs, the
targeted mutants of the held flag, release 2.0's flow through placement with
its checks and proof, and the bench at 7.5 ns; and ``make eco5-status-before``,
which builds the bench on a copy without the mend and passes only if the new
``STATUS`` case fails there at its first read. ``make signoff`` builds
releases 2.0, 2.1 and 2.2 with their views, signs release 2.2 off at both
rates and runs ``make eco5-own-checks``: the test before the mend, the
gate-level register, reset and flag tests on the routed netlist, the
``hresetn`` tree, the island list, the wiring against release 2.1, the scan
chains' order, the masks, the model, and release 2.1's checks that apply to a
metal-only change (scan flush, clock tree, top metal, floorplan and layers,
sky130 proof and frames, four-state run, ring bench, the layout's proof,
hand-off views, EM). ``make eco5-own-checks-bad`` shows each new check
failing on a spoiled input. The paragraphs below describe the targets as
release 1.4 had them.

``make test`` is the test command, and CI runs it. It runs the model's
tests, and checks that the committed test cases are what the model writes
today and that the 133 MHz grade's design files are ``design.json`` and
``eco/design.json`` with ``clk`` at 7.5 ns. It runs the testbench and its
mutants through the sign-off command, and the testbench again at 7.5 ns. It
takes the layout through placement with its constraint and floorplan checks
(each also seen to fail on a spoiled input), proves the synthesized netlist
and the hand-off netlist equal to the RTL, and runs the early sign-off on the
placed design and the four-state run. For release 1.2 it then applies the
ECO's patches, runs the patched testbench with its coverage and mutants
through the ECO's configuration, synthesizes the patched RTL and proves it
equal to that RTL.

``make signoff`` builds the whole block from synthesis through routing, the
ECO stage and fill to the GDS and the hand-off views (``make handoff``), then
functional ECO 1, ECO 2 and ECO 3 on that layout in turn, each with its views.
It runs the sign-off command on release 1.4's layout at 120 MHz and 133 MHz,
then the project's own checks on it (``make eco3-own-checks``, with the
sky130 reference and the proofs of the patched RTL). Those of ECO 3 come
first: the used spares' pin access, the island list with the used spares, the
wiring against release 1.3, the masks to be made again from the GDS
comparison (``make mask-compare``), the register test on the routed netlist
(``make eco3-gate-registers``) and the patched model's tests. ``make
signoff-1.3`` and ``make signoff-1.2`` sign releases 1.3, 1.1 and 1.2 off in
their own configurations with their own checks. ECO 1 has two checks of its
own. Every net that it does not name keeps release 1.1's wiring (``make
eco-wiring``), and each new flop's clock reaches ``hclk`` through the clock
gates that the patched netlist has (``make eco-clock-trace``).

The own checks on release 1.1's layout are:

* scan flush through all eight chains
* clock insertion and skew at every corner
* TopMetal2, the floorplan and the routed layers
* the sky130 reference synthesis with its proof and map table
* the frame comparison of the sky130 reference against the hand-off netlist
* the four-state run
* ring capacity at 7 and 10 blocks
* the hand-off checks (LEF pins, SDC read-back, timing models against own
  timing) and the hand-off netlist's proof
* the unit table
* ``make em``, which gives power by corner, the current of each feed point
  and the electromigration margins of the supply grid and clock nets at both
  clock rates, and fails where a figure is over its derated limit

Each own check has a ``-bad`` target that shows it failing on a spoiled
input. Where sign-off's parasitics show a miss that the flow's extraction did
not, ``make eco-loop`` runs the ECO stage on them and signs off again.
``make slack-classes`` lists the setup slack of every endpoint at the slow
corner and sorts the failing paths by class (SRAM read, SRAM input, fetch
port, other ports, register to register by unit).

Known weaknesses
================

The *Integration notes* (Known weaknesses) explain those that concern the
chip: the hold margin at the fast corner, the single nominal extraction, the
assumed chip feed with the rules that were not run, the EM assumptions and
the random cycles of the RTL comparison. The others follow here.

* ECO 3 changes 9 masks, Metal1 to Metal5 and Via1 to Via4. The new routes
  keep to Metal1 to Metal3, but three nets that the patch cuts had wires on
  Metal4 and Metal5, and a cut net is routed again whole (run 023). Trimming
  only the cut segment would have saved four masks.
* The islands hold one ``or2`` each, so nine of the ten ``or2`` that the patch
  needs come from islands up to 560 um from the register file. The AHB read
  data path's slack at slow falls from +2.934 to +1.275 ns, and the D net of
  ``hrdata[22]`` switches in 1.92 ns at slow, within the Liberty's 2.51 ns
  (run 024). The next change near the register file has no ``or2`` left there.
* The derivation covers a change whose difference on the AHB side is one
  product term of the AHB inputs, with the error net and the read data's D
  nets as the places to patch. A later change needs its own.
* Blocking Metal2 over the unused spares makes the router report shorts
  between the blockages and the held tie wires inside those cells, in the
  scratch copy only; the final check of the spliced layout has none.

* 166 flops in the middle of the north channel and the gap of row N2 beside
  it are up to 288.1 um from an island, against 200 um. The vertical Metal2
  into the banks' and filter memories' pins leaves no run of 37 clear sites
  there, and none nearer could be built (run 020). Open in
  ``signoff/pending``.
* Only 15 of the 130 spare flops can be clocked, reset and chained by metal
  alone. The ``clk`` skew at slow leaves 72 ps, few ungated leaves have room,
  most registers sit behind clock gates, and the core's reset tree is about
  30 weak buffers deep, so 31 spare flops have a clock tap and 36 a reset tap
  (run 021). Open in ``signoff/pending``. The spare gates need no tap.
* The tap rules rest on estimates that the seven trials calibrated (run 021).
  With every tap joined, the worst recovery at 133 MHz falls from +1.025 to
  +0.691 ns and setup at slow by 4 ps. A new tap plan must be tried again.
* The trial ran in the working copy, on the layout that run 022 rebuilt byte
  for byte, not inside run 022.
* The island's ``sg13g2_buf_2`` was planned as a clock tap buffer. No tap uses
  it, since nets above the leaves cannot be tapped, so it is one more spare
  buffer.
* The vectorless power bound toggles every data net, the tie nets of the
  islands among them, so it counts a little power that they never draw
  (run 022).
* The ECO's script checks that every register that the ECO feeds meets setup
  and hold, and stops if one does not, but it has no repair of its own. None
  was needed (run 018).
* Six of the ECO's cone inputs met nets at the fanout limit, so a new buffer
  took one existing load off each. Those six pins of release 1.1 (three
  gates, the D of ``write_index[2]`` and two scan inputs of chain 7) now see
  one buffer more, on paths of ``hclk`` with several nanoseconds to spare,
  and two links of chain 7 pass a buffer.
* The bench has room for 12 runs, all taken, so the ECO's tests run inside
  the ``registers`` run (``+test=bus_errors`` runs them alone). The AHB
  master and the port monitor share one model of the register map, so a
  misreading of the specification would pass both.
* The ECO's wiring check compares each net's shapes as written and does not
  merge them. A route that is only written differently fails, and a changed
  one never passes.
* At 133 MHz the SRAM reads pass only because each macro is clocked about
  0.3 ns ahead of its capture registers. With a balanced tree the kit's read
  (6.7 to 7.2 ns with the derate) leaves no room at 7.5 ns, so a change to
  the clock tree must keep that lead (run 015). The lead also sets the early
  end of the insertion range, which leaves 0.072 ns of the 0.6 ns skew limit
  at slow.
* Two mutants of the sign-off's draw survive, registers that are never reset
  (``coord_y`` of the warp stepper, ``part_target`` of the guided filter),
  which no port can show (run 017). Run 003 lists the three of the first
  draw.
* The own clock-tree check rests on the same single extraction as the SPEF
  and the timing models.

Folders of the tree
===================

================  ================================================================
folder            content
================  ================================================================
``doc/``          specification (``plan.rst``), ports and registers
                  (``interface.rst``), integration notes, design review table,
                  release history, sky130 to IHP macro map and cells by unit
                  (both generated)
``rtl/``          SystemVerilog RTL; per-kit wrappers in ``rtl/ihp/`` and
                  ``rtl/sky130/``, chosen by ``rtl/files_ihp.f`` or
                  ``rtl/files_sky130.f``
``model/``        bit-exact reference model and the case generator
``tb/``           self-checking testbench and its own make targets
``tests/``        generated test cases and own harnesses
``constraints/``  SDC for the modes ``func`` and ``shift``
``flow/``         one layout script a stage, settings, make rules
``checks/``       the project's own sign-off scripts
``eco/``          functional ECO 1: RTL and testbench patches, the ECO's
                  layout scripts, its design files and make rules; ECO 2: the
                  survey, the island plan, the spare-cell and tap-trial
                  scripts; ECO 3 to ECO 5 (releases 1.4, 2.1, 2.2): patches,
                  patch derivation, layout scripts, benches and checks
``rev2/``         release 2.0's new base layers: island plan, reset trees,
                  the stages that differ from release 1.1's flow
``signoff/``      sign-off configurations of both grades for releases 1.1 to
                  2.2 and for the tap trial, the parts they share, the
                  specification's limits, the grade's design file and the
                  pending list
``runs/``         run records and the table of runs
``tools/``        tool-specific scripts and make variables
================  ================================================================
