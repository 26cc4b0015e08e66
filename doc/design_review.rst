=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan added four cases (DR-10 to DR-13). The 133 MHz speed grade added
four more (DR-14 to DR-17), worked through from the kit's SRAM Liberty and the
released layout timed at 7.5 ns (run 014). Functional ECO 1 (release 1.2) was
reviewed by a reviewer who had no part in its plan, from the requirements, the
plan and release 1.1 as built, and added DR-18 to DR-21. Its ERROR sequence
held in every case tried; all four faults lie in how the change reaches the
layout. The spare cells of release 1.3 were reviewed in the same way, from the
requirements, the plan with its section on the spare cells, releases 1.1 and
1.2 as built and the sign-off command's help, and added DR-22 to DR-25. The
metal-only ECO 3 (release 1.4) was reviewed from the requirements, the plan and
release 1.3 as built, working through reads and writes of each size at 0x008,
``ID`` reads in either cycle of an ERROR and after ``hresetn`` alone, scan
shift and the 133 MHz grade. These held, and DR-26 to DR-28 were added. The
new base layers of release 2.0 were reviewed from the requirements, the plan
and release 1.4 as built, working through the frozen start, the outline, the
reset tree and the equivalence with spare flops on chains. These held, and
DR-29 to DR-33 were added. The metal-only ECO 4 (release 2.1) was reviewed from
the requirements, the plan and release 2.0 as built, working the flag's
sequences through the configuration synchronizer and the blend stage, the
synchronizer against sign-off's crossing rules and the scan stitcher, and the
budgets of the two long nets. These held, and DR-34 to DR-37 were added.
Release 2.2 mends a fault found after release 2.1 (DR-38). Its plan was reviewed
from the requirements, the plan, the interface specification and release 2.1
as built, working each reset alone and together, power-up, reads in the first
cycle after each reset, the held flag's reads, the ``ID`` change, the
constant nets, timing, scan and the derived targets through it. The metal
change held, and DR-39 to DR-43 were added, four on the specification's text
and one older fault in the handshake. Each
row gives the failing case, the fix that went into the specification, and the
test or run that covers it.
A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - At frame start the ring is empty. Issue needed the divided coordinate's
       rows, which exist only after the divider, so the first pixel
       deadlocked. An interior pixel could also floor one row past the ends,
       since the reciprocal is not exactly monotonic.
     - high
     - The sequencer divides the end pixels exactly two rows ahead and gives
       each row its source-row range before issue. Issue waits for the whole
       range. The divided y is clamped into the range.
     - Every bench run (frame start and every row change), ``+test=warp`` at
       both rotation signs, the ring runs at 7 and 10 blocks. RTL assertions
       check that every tap read hits a resident row.
   * - DR-2
     - The first frame after reset damped against an unwritten weight memory,
       so every output was unknown, and so after an abandoned frame or a
       width change.
     - high
     - A weights-valid flag, cleared by ``rst_n`` and by a geometry change,
       set by a completed frame. While it is clear damping passes the filtered
       weight through.
     - ``+test=frame256`` (first frame after reset), the reset runs (frame
       after an abandoned one), ``small_ab`` (width change). Gate-level runs
       from random and all-ones memory are part of sign-off.
   * - DR-3
     - Hold at the SRAM inputs is about 1.1 ns at slow, far above a scan
       flop's 0.35 ns clock-to-output. An early macro clock cannot cover it.
     - high
     - Delay cells at the macro pins, repaired at the slow and fast corners
       together. Constant macro pins are tied in the RTL wrappers.
     - Sign-off timing of the routed block (run 010): hold at every SRAM
       input is met at slow and fast, worst hold slack +0.178 ns at slow and
       +0.060 ns at fast over all endpoints.
   * - DR-4
     - ``rst_n`` alone in mid-frame left the frame store with bursts
       outstanding and the renderer mid-frame. The ports carry no tag or frame
       marker, so every later frame was offset.
     - high
     - ``rst_n`` resets the whole core-clock neighbourhood. The specification
       and the integration notes say so, and the testbench resets its port
       models with it.
     - Reset run: ``rst_n`` alone with bursts outstanding, then a full frame
       checked bit-exactly, and an SV pixel offered from the first cycle after
       the release.
   * - DR-5
     - ``hresetn`` or an AHB write during the register copy could give the
       core a mix of old and new values.
     - high
     - The commit copies the live registers into a holding set that
       ``hresetn`` does not clear and that no write reaches while a copy is
       pending. The core takes it only on a completed handshake.
     - Reset run: ``hresetn``, ``rst_n`` and an AHB write swept across every
       cycle of the copy; the next frame equals wholly the old or wholly the
       new set's output.
   * - DR-6
     - With a synchronizer on ``hresetn`` an AHB transfer in the first
       ``hclk`` cycle after the release was answered and lost.
     - high
     - ``hresetn`` drives the slave directly, with an input delay against
       ``hclk`` and recovery and removal timed.
     - Reset run: a write and a read in the first ``hclk`` cycle after
       ``hresetn`` rises, read back.
   * - DR-7
     - At 10 blocks the plan's ring of 16 slots left one row of prefetch, so a
       frame store slower than about 50 cycles stalled every row.
     - medium
     - 18 slots of 224 pixels, 8-byte-aligned bursts, four bursts
       outstanding.
     - ``+test=warp`` at the built width, and the ring runs at 7 and 10
       blocks at +3 and -3 degrees and scale 1.1 and 0.9 with a pausing frame
       store. The model checks every tap against its slot.
   * - DR-8
     - Writing halo weights in place let a strip damp its halo against this
       frame's value of the neighbouring strip.
     - medium
     - Only owned blocks are written. The left halo reads the memory, the
       right halo is filtered and damped locally.
     - ``damping`` case: three strips over three frames, bit-exact.
   * - DR-9
     - A 256-pixel workload frame has no inner strip, so a design that loses
       40 cycles a row still passed the bound while missing 60 Hz.
     - medium
     - The workload runs the full 1280-pixel width (ten strips, eight inner),
       8 block rows.
     - ``+test=workload``, ``FIGURE cycles_per_kpixel``: expected about 1,370, measured 1,353 at 7 blocks.
   * - DR-10
     - The sky130 memory has one write enable per byte, so writing a 6-bit
       weight through the bit mask also overwrote its neighbours on sky130
       only. The single undamped comparison frame would not show it.
     - high
     - Weights are written by read-modify-write of whole words on both kits,
       with the bit mask tied on.
     - ``damping`` case on the RTL (three frames, each damping against every
       weight of the last). The sky130 reference netlist is proved equal to
       the RTL with its wrappers, whose byte enables are tied on, so it
       writes the same whole words (``make sky130-equiv``).
   * - DR-11
     - A set committed during a frame could load while the frame's last block
       row was still being filtered and blended, so it was filtered and
       addressed with the new settings.
     - high
     - A set is taken only after the previous frame's last weight is written
       and its last pixel accepted.
     - ``small_ab`` (new set and width change between frames), the copy sweep
       of the reset run.
   * - DR-12
     - A long output stall let the filter hand over row ``r + 1`` while blend
       still needed row ``r - 1`` and ``r``.
     - high
     - The filter holds the new row until blend has taken the last pixel of
       row ``r``.
     - Long-stall run: ``out_ready`` low for 4,000 cycles mid-frame, then the
       frame checked bit-exactly.
   * - DR-13
     - ``hresetn`` asserted just before the copy edge could leave a torn
       holding set that a surviving request then offered to the core.
     - high
     - ``hresetn`` clears copy-pending and the request, and the request rises
       one ``hclk`` cycle after the copy.
     - Reset run: ``hresetn`` swept across every cycle of the copy.
   * - DR-14
     - At 7.5 ns an SRAM read does not fit with a balanced tree. The read
       takes 6.42 to 6.86 ns at slow, 6.7 to 7.2 ns with the derate, and with
       the scan flop's 0.33 ns setup and 0.25 ns uncertainty needs about
       7.3 ns. The released layout missed by 0.186 ns on six macros, with
       the macro clock 0.14 to 0.24 ns after the capture register.
     - high
     - Each macro's clock pins get their own buffer on a higher tree net, so
       that they arrive 0.3 ns ahead of the capture registers.
     - Runs 014 and 015; sign-off slack in the 133 MHz configuration, where
       every read of the ten macros must pass at slow.
   * - DR-15
     - Clocking the macros early widens the tree's skew, which the 0.6 ns
       limit counts with the SRAM clock pins, and takes setup time from the
       SRAM inputs.
     - medium
     - A lead of 0.3 ns, not more. The SRAM inputs keep over 1.4 ns.
     - Own clock-tree check at every corner and mode (skew 0.518 ns at slow
       in run 015). ``make slack-classes`` lists the SRAM input class.
   * - DR-16
     - The fetch port keeps its 4.2 ns outside the block, so at 7.5 ns its
       paths have only 3.3 ns inside.
     - low
     - None needed. The fetch paths kept about 1 ns at 7.5 ns before and
       after the change.
     - Sign-off's port budgets in the 133 MHz configuration; fetch class of
       ``make slack-classes`` (runs 014 and 015).
   * - DR-17
     - Currents scale with the clock. At 120 MHz the least grid margin under
       the vectorless bound was 1.12 (a Metal1 rail beside three size-16
       clock drivers), so at 133 MHz it falls to about 1.01.
     - high
     - Electromigration is judged at both rates, and the layout must meet
       its derated limits at 133 MHz.
     - ``make em`` at 120 and 133 MHz on the final layout.
   * - DR-18
     - The nearest ``hclk`` leaf to free sites beside the slave is the
       register file's gated branch, which has edges only in a write's data
       phase. A new flop on it misses the edge after an error read with no
       write beside it: ``hreadyout`` stays 0 and the bus hangs, and
       ``BUS_ERROR`` never sets. Scan flush does not show it, since
       ``scan_en`` opens every gate.
     - high
     - Each new flop takes the clock branch that it has in the patched
       netlist, traced through the clock gates. ``BUS_ERROR`` and the
       response hang on ungated ``hclk`` leaves.
     - ``make eco-clock-trace`` (fails on a flop moved to the gated branch,
       ``eco-clock-trace-bad``). Error reads with no write before or after
       them in the patched testbench, run on the ECO's final netlist in the
       gate-level runs of both ECO configurations. Those runs have no cell
       delays, so the new paths' timing on the extracted wires rests on
       sign-off's timing of the same layout.
   * - DR-19
     - The changed logic was assumed. Had release 1.1 decoded ``haddr[11:2]``
       alone, a word write to 0x00E would write 0x00C, while the patched RTL
       answers ERROR and writes nothing; every write enable would change, yet
       only the response and read cones would be copied.
     - medium
     - An equivalence run between release 1.1's synthesized netlist and the
       patched one names every register whose next state changed. Those
       cones are copied, and the targets are derived from them.
     - ``make eco1-diff`` and its list in run 018. Sign-off's equivalence of
       the ECO's layout with the patched netlist and RTL. A word write to
       0x00E with the register read back, in the patched testbench.
   * - DR-20
     - A new flop adds a sink and wire to an ``hclk`` leaf, which a frozen
       clock tree either reports or passes only by not comparing nets.
       Holding only ``clk`` nets lets the router rip up other ``hclk`` leaves,
       chain-7 links and AHB nets, and a reroute target set before the run
       cannot bound what the router then decides.
     - medium
     - Every net is held except those that the ECO names: new and changed
       nets, the leaf that gains the flop, the chain-7 links. The leaf's new
       sink is listed in ``[frozen]`` with its reason, and the reroute target
       is the count of named nets.
     - ``make eco-wiring`` compares every net's wiring with the start (fails
       on a moved ``clk`` segment, ``eco-wiring-bad``). ``[frozen]`` in both
       ECO configurations. Hold at fast in both modes.
   * - DR-21
     - With release 1.1's routed database before fill as the start, fill is
       redone over the whole die, so every filler counts as added and the
       placement check sees filled sites that were empty.
     - medium
     - The start is release 1.1's filled database, the one its sign-off
       read. Fillers are removed only under new cells.
     - ``[frozen]`` figures of both ECO configurations against the ECO's
       targets. The run record lists every added and removed cell.
   * - DR-22
     - A spare flop that metal alone cannot clock. The ``clk`` sinks arrive
       from 1.343 ns to 1.871 ns at slow, so none may arrive after 1.943 ns.
       A later change that joins a spare flop 200 um away to the nearest
       ungated leaf, driven by a ``sg13g2_buf_2`` at 1.871 ns, adds about
       32 fF and moves that leaf's sinks to about 1.95 ns. A leaf at 8 sinks
       takes no ninth, and metal cannot add a buffer. Reset and ``scan_en``
       trees are held to the same fanout limit.
     - high
     - Each spare flop gets designated clock, reset and ``scan_en`` taps
       before the base freezes, on nets with room under the fanout limit,
       with the clock tap's delay on every sink below it counted against the
       skew, hold and setup room at every corner, and reset taps against
       recovery. Clock taps are ungated leaves only. A spare flop without a
       tap that keeps them gets none, and the count is an open item.
     - ``make eco2-trial``: a copy of release 1.3 with every spare flop
       joined to its taps, extracted, through the own clock-tree check and
       sign-off's slack, clocks, electrical and crossings checks at both
       rates. The first plans' taps failed it (run 021). ``spare-islands``
       lists the flops without a clock or reset tap.
   * - DR-23
     - ``sg13g2_sdfrbpq_1`` is a scan master. The scan flush counts every
       instance of the masters and stops when the count differs from the
       chains' total; the floorplan check reports each scan flop on no chain;
       sign-off's frozen clock-tree comparison counts every added cell with a
       clock pin. ``make signoff`` would fail on every run.
     - medium
     - Spare cells carry the prefix ``spare_`` and the ECO writes their list.
       On release 1.3's layout both scan checks exclude exactly the listed
       flops and fail if one is on a chain, has an input off its tie nets or
       an output connected. The spare flops are under ``except`` in
       ``[frozen]`` with the reason.
     - ``make spare-scan`` passes on release 1.3; ``make spare-scan-bad``
       fails with a list that leaves one spare flop off and with a spare flop
       spliced into a chain. ``[frozen]`` of both release 1.3
       configurations; ``spare-islands-bad`` fails on a list without one
       flop.
   * - DR-24
     - Free sites judged by the pins only. A ``sg13g2_sdfrbpq_1`` is 16.8 um
       wide with Metal1 obstructions over most of it, so a held Metal1 wire
       between its pins passes a pin rule and shorts with the cell, and the
       held net may not move. ECO 1's first placement failed this way with
       227 violations.
     - medium
     - The ECO 1 placer's rule on the whole footprint: no held Metal1, Via1
       or Metal2 shape over any site, widened by spacing, one free site each
       side (37 clear sites for a spare flop). The grid is derived under it.
     - ``make spare-islands`` checks every footprint against the held
       wiring and every spare pin for an access point (``spare-islands-bad``
       fails on a Metal2 segment drawn across a spare flop). Tie-net routing
       with no violation, sign-off's routing and DRC. The north channel's
       distance is in the island plan and ``signoff/pending``: the rule
       leaves no 37-site run in the channel's middle.
   * - DR-25
     - No synchronized reset on ``hclk``. Joining an AHB-side spare flop to
       "its domain's synchronized reset" would give it the core's reset:
       ``rst_n`` alone would clear it, ``hresetn`` alone would not, and its
       release would cross from ``clk`` unsynchronized.
     - low
     - Each domain's reset as the netlist gives it: the core's synchronized
       reset for ``clk``, the ``hresetn`` tree of the register file's flops
       for ``hclk``. The island list records each spare flop's reset source.
     - In the tap trial, sign-off's crossings check at both rates with the
       spare flops joined on ``hclk`` and ``hresetn`` (3 with a clock tap,
       1 with a reset tap). ``spare-islands``
       checks each flop's domain against its reset source.
   * - DR-26
     - Specification and integration notes only in a patch. After release 1.4
       the repository's interface specification would still say that every
       access to 0x008 gets ERROR and reads 0, while the netlist answers a
       read with OKAY and the ID. Software written from it would take the ID
       read for a bus fault, and the bench patch could not be checked against
       the repository's own specification.
     - medium
     - ``doc/interface.rst`` is edited in place, marked "from release 1.4":
       the register table, the paragraph on mapped words, the ERROR classes
       and the rows of requests that meet. Only the RTL, model and bench
       changes are patches, applied after release 1.2's.
     - The register test with ``eco/id_tb.patch`` checks reads of each size,
       writes of each size, an ID read held from the first ERROR cycle into
       the second, reads and writes in the second cycle, a W1C of
       ``BUS_ERROR`` before an ID read and an ID read right after
       ``hresetn`` alone, at RTL (sign-off's bench, both configurations) and
       on the routed netlist (``make eco3-gate-registers``, which fails on
       release 1.3's netlist through ``eco3-gate-registers-bad``).
   * - DR-27
     - Fanout limit of 8 left out of the patch. The read select reaches one
       OR gate for each 1 bit of the ID and the error decode, 10 loads for
       0x46421301, over the Liberty limit from one x1 spare, and ECO 1 found
       6 of its 49 cone inputs on nets already at 8 loads.
     - medium
     - The patch is derived under the limit. Every tapped net's loads are
       read from release 1.3's netlist and only nets with room are tapped.
       The select is split through a spare ``buf_4`` and a spare ``buf_2``
       of 5 loads each, counted in the targets.
     - ``eco/id_patch.py`` lists each touched net with its loads before and
       after and stops over 8 (``make eco3-patch-bad`` moves a tap onto a net
       with 8 loads). Sign-off's electrical check in both ECO 3
       configurations.
   * - DR-28
     - Tie wires over a used spare stay held. ECO 2's tie wires could run
       over a neighbouring spare, and release 1.3's access check looked at
       Metal1 only, so a held tie net's Metal2 over a used spare's pin would
       leave no place for a Via1.
     - medium
     - The derivation names every tie net with a shape over a used spare's
       footprint (2 here) and routes it again, counted in the targets. Before
       the layout run the access check takes held Metal1, Via1 and Metal2
       over every used spare's pins.
     - ``make eco3-access`` passes on the 42 pins of the 15 chosen spares on
       release 1.3's layout, and ``eco3-access-bad`` fails on a held net's
       Metal2 drawn over a used spare. The ECO 3 route ends with no
       violation and no unrouted pin.
   * - DR-29
     - Nothing keeps wires off the spare pins. A placement halo keeps cells
       away but not wires, and in release 1.3 the memories' vertical Metal2
       in the north channel left no clear run longer than 27 sites, where a
       spare flop needs 37.
     - high
     - Routing obstructions on Metal1, Via1 and Metal2 over every island,
       widened by a site and the spacing, with a hole at each pin that must
       be wired, while the block is routed. They are removed before fill.
       The north channel is judged at global route.
     - The release 2.0 island check (``make rev2-islands-check``) passes on
       the final layout with no other net's Metal1, Via1 or Metal2 over a
       spare and every spare pin reachable, and ``rev2-islands-check-bad``
       fails on a Metal2 segment drawn across a spare. ``make
       rev2-north-channel`` finds no gcell over capacity in the north
       channel at global route, and ``rev2-north-channel-bad`` fails on one.
   * - DR-30
     - The 200 um rule is blind to the clock domain. Islands with only
       ``hclk`` spare flops in the south-west would leave the crossings'
       ``clk`` flops there without a ``clk`` spare, and metal cannot move a
       spare flop to another clock.
     - medium
     - The target is per domain. An island near ``hclk`` flops holds one
       ``clk`` and one ``hclk`` spare flop.
     - The island check measures the distance in each domain and names the
       worst flop of each; ``rev2-islands-check-bad`` fails on an ``hclk``
       flop moved beyond 200 um of every ``hclk`` spare.
   * - DR-31
     - CI over its 20-minute aim once the ECO 1 check joined it, and the
       island stage adds placements.
     - medium
     - CI runs release 2.0's bench at both rates, which carries ECO 1's and
       the ID's tests, and release 2.0's flow through detailed placement
       with the proof of its synthesized netlist, in place of release 1.1's
       bench and flow and the ECO 1 check.
     - ``make test`` in a fresh clone on an idle machine, its time in the
       release run's record.
   * - DR-32
     - Islands fixed from a trial placement with no margin. The real
       placement works round the fixed islands, and a flop at 195 um in the
       trial can end past 200 um.
     - low to medium
     - Islands are planned at 180 um, the island stage places the design
       round them and measures 200 um after detailed placement, and plans
       again before global placement while a flop misses.
     - The island stage's rounds in the run record (the first missed 3
       flops), the same measurement after the flow's detailed placement, and
       the island check on the final layout.
   * - DR-33
     - The bench self-test's ID fault would no longer fire. ``eco/id_tb.patch``
       injects its ``id_word`` fault only on 0x46421301.
     - low
     - ``rev2/id_tb.patch`` moves the injection and its expected message to
       0x46422000.
     - ``make rev2-selftest`` on release 2.0's bench, with ``id_word``
       caught.
   * - DR-34
     - Clearing on take wipes a finished run's result. With a set committed
       during every frame and holds only in the last block row, the core
       flag clears about 25 ns after the frame ends, when the next set is
       taken, and a ``STATUS`` read after the run returns 0.
     - high
     - ``OUTPUT_HELD`` lives on the AHB side as a W1C bit, set while the
       synchronized core flag is 1, in a third ``hclk`` spare flop. The core
       flag stays high at least three core cycles, longer than an ``hclk``
       period, and the integration notes give the bound on the clock ratio.
       The specification says when a W1C sticks.
     - The ``output_held`` test of release 2.1's bench: commits in every
       frame with holds only in one frame's last row, read after the next
       take, W1C before and after the take, a frame with no hold. The bench
       asserts in every run that the core flag stays high three cycles. The
       same test on the routed netlist (``make eco4-gate-registers``).
   * - DR-35
     - ``hresetn`` clears the bit that the plan said it kept. The
       synchronizer's spare flops sit on the ``hresetn`` tree, so reads at
       the first two edges after the release return 0.
     - medium
     - ``hresetn`` clears ``OUTPUT_HELD`` and the synchronizer, as it clears
       ``BUS_ERROR``. The specification gives the reads after the release
       (0, 0, then 1 while the core flag is 1), and the RTL's synchronizer
       takes ``hresetn``.
     - The ``output_held`` test reads ``STATUS`` in the first three cycles
       after ``hresetn`` alone, on the RTL and on the routed netlist.
   * - DR-36
     - The synchronizer's first stage would drive a second flop. Two
       ``hclk`` spares of different islands are not chain neighbours, so the
       first stage's Q would feed the second stage's D and an unrelated
       flop's scan input, which sign-off's synchroniser scheme does not
       allow.
     - medium
     - Chain 7 is stitched again by metal so that the second stage follows
       the first (spare_i24_flop_1 after spare_i25_flop_1). The chain's
       length stays, and the integration notes give the new order.
     - ``make eco4-trial``: the flops joined and the chain stitched on a
       copy of release 2.0's database, sign-off's crossing check and slack
       in every mode at both rates, before routing. Then the crossing check,
       the scan flush, ``make eco4-chains`` and shift hold at fast on the
       release 2.1 layout.
   * - DR-37
     - A set and a clear in the same cycle cannot happen. ``take`` needs the
       frame ended, when ``out_valid`` is already low, so no port sequence
       reaches the case that the plan asked the bench to test.
     - low
     - The specification says that the two never meet, and why.
     - A bench assertion, active in every run of release 2.1's bench, that
       ``out_valid`` is low in every ``take`` cycle.
   * - DR-38
     - ``hresetn`` alone while the core runs frames: the reads of ``STATUS``
       that end on the first two ``hclk`` edges after the release return
       0x00000001 (in reset, idle, no weights), because ``hresetn`` resets
       the synchronizers of ``CORE_RESET``, ``BUSY`` and ``WEIGHTS_VALID``.
       The core never left its state.
     - medium
     - Release 2.2 takes the three synchronizers out of ``hresetn``, as the
       acknowledge synchronizer was, by metal alone. The specification gives
       the reads after the release in each release.
     - The ``resets`` test of release 2.2's bench: three frames, ``hresetn``
       alone for 8 cycles in the second, four ``STATUS`` reads from the first
       edge after the release, each 0x00000022, at both rates.
       ``make eco5-status-before`` runs it on a copy without the mend, where
       it must fail at the first read, and ``make eco5-gate-registers`` on
       the routed netlist.
   * - DR-39
     - The specification's row for ``rst_n`` alone said ``BUSY`` reads 0.
       With a committed set still pending the request and ``COPY_PENDING``
       stay 1 through the core's reset, so ``BUSY`` reads 1.
     - low
     - The row says that ``BUSY`` and ``COPY_PENDING`` stay 1 while a set is
       pending.
     - Text only; the bench has no case that reads ``BUSY`` during ``rst_n``
       with a set pending.
   * - DR-40
     - The row for ``hresetn`` alone gave 0x00000022 for every read. After a
       take that changed the size, ``WEIGHTS_VALID`` is 0, and a run can end
       during the reads.
     - low
     - The row says that the reads show the core's levels, and gives
       0x00000022 only as the example of a run with valid weights.
     - The bench's case covers the example (second of three frames, weights
       valid); there is no case with weights invalid or a run ending during
       the reads.
   * - DR-41
     - The row for both resets gave the reset values from the first read
       after ``hresetn`` rises. With ``rst_n`` released well before
       ``hresetn`` the core is already out of reset at that read.
     - low
     - The row says that the reads show the core's levels, 0x00000001 when
       both are released on one edge.
     - Text only; the bench's cases release both resets together.
   * - DR-42
     - The change, like the acknowledge synchronizer before it, needs
       ``hclk`` to run while ``hresetn`` is low, which the integration notes
       asked only at power-up. With ``hclk`` stopped during ``hresetn`` and
       a run ending inside it, the first reads would show ``BUSY`` 1.
     - low
     - The integration notes, the plan's minimum reset length and the
       interface specification ask for ``hclk`` running through every
       ``hresetn``.
     - A requirement on the chip; the bench always runs ``hclk``.
   * - DR-43
     - Older than release 2.2. The core takes a set at a ``clk`` edge and
       ``rst_n`` falls less than an ``hclk`` period later: the acknowledge
       pulse can end before an ``hclk`` edge takes it, so the request stays
       pending and the core takes the same set again after its reset. The
       specification said that a set taken before the reset is cleared and
       the host commits again; a host that did so got ``COMMIT_LOST``, or
       the set's frames twice once the handshake had closed.
     - medium
     - The specification states the outcome by ``COPY_PENDING``, which the
       host can read (*Fusion blender ports*, Requests that meet; design
       specification, Resets). The design is unchanged: the request falls
       with ``COPY_PENDING`` at the third ``hclk`` edge after the
       acknowledge's first stage takes it, at most two ``hclk`` cycles after
       ``rst_n`` falls (three if a synchronizer resolves late), long before
       the core leaves a reset of minimum length.
     - Text only. The bench's sweep of ``rst_n`` across a commit accepts
       either outcome and does not read ``COPY_PENDING``, so no bench case
       checks the rule.
