=================
Integration notes
=================

The fusion blender is one flat hard block on IHP SG13G2. It has a frame-store
port, a streaming input and output, an AHB-Lite slave, two asynchronous
clocks, eight scan chains, and its supply pins on TopMetal1. The ports and
registers are specified in *Fusion blender ports*, and the reasons behind the
floorplan and the grid in *Fusion blender: design specification*.

Measured figures name the run they come from. Run 017, ``make signoff``
from a clean clone of commit ``50c5c98``, built the layout that is handed off
and signed it off at 120 MHz and at the 133 MHz grade, with its own checks.
Run 016, at commit ``2dd8c73``, is the power and electromigration analysis of
the same layout. Release 1.2 changes that layout by one functional ECO in
the AHB slave, described in Release 1.2, release 1.3 adds spare cells to
it, described in Release 1.3: spare cells, and release 1.4 uses 15 of them for
the ``ID`` register, described in Release 1.4: the ID register.

Outline and orientation
=======================

The die is 2630.88 x 1753.92 um (4,614,353 um2), exactly 3:2, with its origin
at the south-west corner. The core is 2577.12 x 1701.00 um, 26.88 um in from
the east and west edges and 26.46 um in from the north and south edges. The
block is placed in R0 with its south-west corner beside the chip's clock root,
because ``clk`` and ``rst_n`` enter there.

Pins
====

Pins on the north and south edges are on Metal2, those on the east and west
edges on Metal3. Each group lies within the stretch of its edge given below,
counted from the die's south-west corner. The exact positions are in the
abstract LEF.

==========  ==========  ==========================================  =====================  ========================
side        layer       pins                                        stretch (um)           neighbour
==========  ==========  ==========================================  =====================  ========================
north       Metal2      ``fetch_*`` (100)                           x 722.37 to 822.37     frame-store controller,
                                                                                               across the die
west        Metal3      ``sv_*`` (18)                               y 549.14 to 1117.92    renderer
west        Metal3      ``h*`` (88), ``hclk`` and ``hresetn``       y 86.46 to 509.14      AHB fabric
                        among them
east        Metal3      ``out_*`` (18)                              y 549.14 to 1117.92    symbology mixer
south       Metal2      ``scan_in``, ``scan_out``, ``scan_en``,     x 86.88 to 875.04      test controller
                        ``test_mode`` (18)
south       Metal2      ``clk``, ``rst_n``                          x 10 to 45             chip clock root
==========  ==========  ==========================================  =====================  ========================

The block does not read bits 15:14 of the four pixels in ``fetch_rsp_data``,
nor ``htrans[0]``.

Power
=====

The supply nets are ``VDD`` (1.2 V) and ``VSS``. The block's supply pins are
its TopMetal1 straps, 2.2 um wide, which run north-south from y = 10.46 um to
y = 1743.46 um. There are 34 of each net, every 75.6 um:

=======  ================================  ======
net      strap centres (um)                straps
=======  ================================  ======
``VSS``  x = 40.48 + 75.6 k, k = 0 to 33   34
``VDD``  x = 78.28 + 75.6 k, k = 0 to 33   34
=======  ================================  ======

The first ``VSS`` strap is 13.6 um past the core's west edge. The core ring of
5 um lines on Metal5 and TopMetal1 lies between the core and the die edge.

The chip feeds each strap through vias from its own TopMetal2 straps of the
same net where they cross. The drop analysis assumed chip straps running
east-west every 150 um for each net, ``VDD`` at y = 75 + 150 n um and ``VSS``
at y = 150 + 150 n um from the block's south edge. Over the block's straps
that gives 12 rows of ``VDD`` and 11 of ``VSS``, so 408 feed points on ``VDD``
and 374 on ``VSS``. A coarser chip grid raises the block's drop.

The static drop limit of 3% is shared between the levels, since their drops
add. The block takes 1.5% and leaves 1.5% to the chip's grid. Sign-off's
analysis with the workload's activity gave 0.118% (1.42 mV) on the worst rail
at 63.6 mW at 120 MHz, and 0.131% (1.57 mV) at 70.7 mW at 133 MHz (run 017).

TopMetal2
---------

TopMetal2 belongs to the chip, and the block draws nothing on it (``make
top-metal`` checks the GDS). The chip may use TopMetal2 over the block, for its
supply straps among others. Where it runs TopMetal2 lines wider than 5 um side
by side for more than 50 um, over the block too, they must be 5 um apart (the
kit's rule TM2.bR). Metal1 to TopMetal1 are the block's. Over the block the
chip draws nothing on them and reaches the supply straps through TopVia2 from
its TopMetal2 straps.

Power and reliability
=====================

The figures below come from the router's own power and supply-grid analysis
of the final layout, with the hand-off SPEF, in ``make em`` (run 016). They
are integration data for the chip's power budget and grid. The same layout is
analysed with ``clk`` at 120 MHz (8.333 ns), as specified, and at 133 MHz
(7.5 ns), the faster speed grade, and every table gives both rates. The
signed-off power stays sign-off's own figure at the typical corner with the
workload's activity: 63.6 mW at 120 MHz, of which 12.5 mW is clock, 24.2 mW
SRAMs and 5.3 mW combinational logic, and 70.7 mW at 133 MHz, of which
13.9 mW is clock (run 017). The tables are generated by
``checks/em_check.py`` into ``doc/power_em.rst``, and ``make em`` fails when
the committed file differs from what it writes.

Power by corner
---------------

Power is given for two activities. The workload's comes from a gate-level
run of the hand-off netlist through the testbench's workload test (a
1424 x 224 infrared frame warped into a 1280 x 128 output, 221,735 core
clock cycles at 120 MHz and 221,736 at 133 MHz), run at each rate's clock
period, whose toggle counts on every net are written as SAIF and read back
onto the layout. Every pin and net of the layout takes its activity
from that file or from the clock definitions (``make
workload-activity-check``). The mean data net toggles 0.071 times a core
clock period at either rate.

The bound is vectorless. Clocks run at their rate with every clock gate
open, and every data net toggles 0.5 times a core clock period, which is
what uncorrelated pixel data does at one pixel a cycle. Glitches are not
counted. No stream of real images comes near that rate, so the bound is the
figure for the chip's worst-case budget: 251 mW and 190 mA at the fast
corner at 120 MHz, and 279 mW and 211 mA at 133 MHz. Both activities are
counted per core clock period, so apart from leakage the power grows with
the clock rate.

.. include:: power_em.rst
   :start-after: .. table-power-start
   :end-before: .. table-power-end

The clock network draws about half as much with the workload's activity as
under the bound, because the gated branches are off for part of the frame.
The typical figure with the workload's activity at 120 MHz (56.1 mW) lies
below sign-off's figure for the same layout. The two rest on different
gate-level runs of the same test and on different parasitics (the hand-off
SPEF here, sign-off's own extraction there).

Supply current per feed point
-----------------------------

The fast corner draws the most current with either activity at both rates,
so the grid is analysed there, at 1.32 V, fed at the 408 ``VDD`` and 374
``VSS`` crossings of the assumed TopMetal2 straps (see Power). The current of
a feed point is the sum of the currents that leave its 2.2 um square on the
TopMetal1 strap, and the feed points of each net add up to the cells' supply
current within 2%, which ``make em`` checks.

.. include:: power_em.rst
   :start-after: .. table-feed-start
   :end-before: .. table-feed-end

The largest feed carries 1.36 mA under the bound at 120 MHz and 1.51 mA at
133 MHz, at x = 1893 um, y = 675 um in the east of the middle band. One
TopVia2 cut carries either within its derated limit of 3.7 mA (see below).

Electromigration
----------------

The kit's DC current limits are those of the *SG13G2 Process Specification*,
section "Maximum Current Densities", for 11 years at 105 C:

===============  ===========================================
layer            limit
===============  ===========================================
Metal1           0.36 mA up to 0.36 um wide, then 1 mA/um
Metal2 to 5      0.6 mA up to 0.3 um wide, then 2 mA/um
TopMetal1        15 mA/um
TopMetal2        16 mA/um
Via1 to Via4     0.4 mA a cut
TopVia1          1.4 mA a cut
TopVia2          10 mA a cut
===============  ===========================================

The part must last 20 years at 125 C. By Black's equation the median life
goes as J^-n exp(Ea/kT), so a limit for the same failure fraction scales by
(11/20)^(1/n) exp((Ea/nk)(1/398 K - 1/378 K)). The kit gives neither the
current exponent nor the activation energy. We assume n = 2, as for void
nucleation in aluminium lines, and take Ea from 0.5 to 0.9 eV, which holds
the usual values for aluminium-copper metal. The factor is then 0.504 at
0.5 eV and 0.371 at 0.9 eV, and every limit is judged at 0.371.

``make em`` judges every piece of the grid analysis: TopMetal1 and Metal5
straps, the rings, the via stacks down to the Metal1 rails and the Via4
arrays on the SRAMs' Metal4 supply pins. A via array's current is taken to
share equally between its cuts. The grid analysis joins each cell to the
nearest via stack of its rail, so its Metal1 pieces carry only what flows
between stacks (0.01 mA at most). The rail current is therefore computed
from each cell's own supply current, its power at the corner over the
supply, shared between the two stacks on either side in inverse proportion
to distance, and the larger end of each rail segment is judged.

.. include:: power_em.rst
   :start-after: .. table-grid-start
   :end-before: .. table-grid-end

The least margin under the bound, 1.23 at 120 MHz and 1.11 at 133 MHz, is
on a ``VDD`` rail at x = 758.68 um, y = 1285.20 um, right of a TopMetal1 via
stack. Two ``sg13g2_inv_16`` at the root of a gated clock tree sit within
25 um of the stack on that rail, and the bound runs their branches all the
time. With the workload's activity the least margin is 2.05 at 120 MHz and
1.85 at 133 MHz, on a ``VDD`` rail at x = 1061.08 um, y = 907.20 um. Apart
from the Metal1 rails, every part of the grid has a margin of 3.36 or more
at 120 MHz and 3.02 or more at 133 MHz (single Via1 to Via4 cuts).

For each clock net, the average current at its driver is C V f, with the
net's extracted and pin capacitance at the fast corner, the highest supply
(1.32 V) and its clock's rate, gates open. It is judged against the derated
limit of the narrowest wire and of the via with the fewest cuts on the net,
although the current falls along the net. The kit gives no RMS
(self-heating) limit, so the RMS estimate C V sqrt(2 f / t), with t the
driver's output slew, is reported and not judged.

.. include:: power_em.rst
   :start-after: .. table-clock-start
   :end-before: .. table-clock-end

.. include:: power_em.rst
   :start-after: .. table-least-start
   :end-before: .. table-least-end

Nothing is over its derated limit at either rate. The clock net with the
least margin lists Metal1 0.01 um as its narrowest shape, a router patch
0.015 um across. The kit's narrow-line limit covers every Metal1 shape up to
0.36 um, so it is judged at the same 0.133 mA as a 0.16 um wire. The
assessment leaves out the inside of the SRAMs,
RMS heating of clock and signal wires, electromigration of data nets, and
device aging (hot carriers, bias temperature instability and oxide
wear-out).

Clocks
======

``clk`` runs at 120 MHz (8.333 ns), or at 133 MHz (7.5 ns) in the faster
grade, and ``hclk`` at 66 MHz (15.15 ns). They are asynchronous and may start
in either order. ``clk`` enters on the south edge
and reaches a root at the die's centre through a trunk of four
``sg13g2_buf_16``, below which the layout flow builds the tree. ``hclk``
enters on the west edge among the AHB pins and has a tree of its own. The
insertion delay must stay within 3.0 ns and the skew within 0.6 ns at every
corner. Each SRAM's clock pins hang on a buffer of their own that taps the
tree higher up, so that they arrive about 0.3 ns before the registers that
take the SRAM's read data. They set the early end of the range below.

Insertion delay and skew from the pin to every sink (flip-flops and SRAM clock
pins), without derates, from ``make clock-tree`` on the routed block:

======  ==================  ========  ===================  =========  =====
corner  clk insertion (ns)  clk skew  hclk insertion (ns)  hclk skew  run
======  ==================  ========  ===================  =========  =====
slow    1.343 to 1.871      0.528 ns  0.921 to 1.005       0.084 ns   017
typ     0.862 to 1.199      0.338 ns  0.598 to 0.656       0.058 ns   017
fast    0.586 to 0.833      0.247 ns  0.404 to 0.446       0.041 ns   017
======  ==================  ========  ===================  =========  =====

The port budgets below count from the mean clock arrival at the block's
registers. The chip's clock tree should therefore treat each clock pin as a
leaf whose own delay is the middle of the block's range, and balance the
leaves that drive or take the block's ports against it at every corner. For
``clk`` sign-off puts the mean arrival at the registers, with derates, at
1.91 ns at slow, 1.25 ns at typical and 0.87 ns at fast, and for ``hclk`` at 1.01, 0.66 and 0.45 ns (run 017, the same in both grades). The timing models give the
insertion of each clock pin (``min_clock_tree_path`` and
``max_clock_tree_path``) and count it in their arcs, so the chip's timer sees
it without help.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers. The chip
must meet them outside the block.

======================================  =======  ==============  ==============
ports                                   clock    input delay     output delay
======================================  =======  ==============  ==============
``fetch_*``                             clk      4.2 ns          4.2 ns
``sv_*``, ``out_*``                     clk      3.3 ns          3.3 ns
``h*`` (``hresetn`` included)           hclk     6.0 ns          6.0 ns
``rst_n``, ``scan_en``, ``test_mode``   clk      50% of period   50% of period
``scan_in[6:0]``, ``scan_out[6:0]``     clk      50% of period   50% of period
``scan_in[7]``, ``scan_out[7]``         hclk     50% of period   50% of period
every pin, scan shift                   either   16 ns (40%)     16 ns (40%)
======================================  =======  ==============  ==============

Inputs are taken as driven by an ``sg13g2_buf_4`` and outputs load 10 fF.

Speed grades
============

The same layout signs off at two core clock rates. Only ``clk``'s period
differs between them: the port budgets in nanoseconds, ``hclk``, scan shift,
the resets' minimum lengths in cycles and the function stay as they are.

===============================  ==============================  ==============================
item                             120 MHz, as specified           133 MHz grade
===============================  ==============================  ==============================
``clk`` period                   8.333 ns                        7.5 ns
functional constraints           ``fusion_blender_func.sdc``     ``fusion_blender_func_133.sdc``
timing models                    ``fusion_blender_slow.lib``     ``fusion_blender_133_slow.lib``
                                 and so on                       and so on
sign-off configuration           ``fusion_blender.toml``         ``fusion_blender_133.toml``
===============================  ==============================  ==============================

The grades' models differ only in their library names, because no arc of the
block depends on the period. The grades' SDC files differ in the clock, the
half-period budgets of the reset and scan pins, and the bounds on the clock
crossings and the reset.

Inside the block the faster grade is set by the SRAM reads. The kit's
read takes 6.4 to 6.9 ns at the slow corner, which at 7.5 ns leaves too little
for the capture flop's setup and the uncertainty unless the macro's clock
arrives first. Each SRAM is therefore clocked about 0.3 ns ahead of its
capture registers (see Clocks). The chip needs to do nothing for this, since
the block's ports do not touch the SRAMs and the port budgets count from the
registers' mean arrival. The table gives each risk of the faster grade and
how it was checked.

=============================  ==========================================  ===============================
risk                           check                                       result, 133 MHz
=============================  ==========================================  ===============================
SRAM read floor                sign-off slack in the 133 MHz               +0.180 ns, the worst
                                                                           path of the block (run 017)
                               configuration, every read of the ten
                               macros at slow
skew of the early SRAM clocks  own clock-tree check, SRAM clock pins       0.528 ns at slow against
                                                                           0.6 ns (run 017)
                               counted, every corner and mode
fetch port, 3.3 ns inside      sign-off's port budgets, 4.2 ns outside     +0.874 ns on the fetch
                                                                           paths (run 017)
electromigration               ``make em`` at 133 MHz                      1.11 least grid margin under
                                                                           the bound, 1.97 clock nets
                                                                           (run 016)
=============================  ==========================================  ===============================

Worst setup path of each class at the slow corner, on sign-off's
parasitics of run 017 (``make slack-classes``):

======================  ========================================================  ==========  ==========
class                   worst path                                                120 MHz     133 MHz
======================  ========================================================  ==========  ==========
SRAM read               line-cache bank 1 to ``s3_word[51]``                      +1.013 ns   +0.180 ns
register to register    ``warp_divide``, ``s4_reciprocal`` to ``s5_upper_low``    +1.258 ns   +0.425 ns
fetch port budget       ``fetch_req_ready`` to ``fetch_req_addr[28]``             +1.707 ns   +0.874 ns
other port budget       ``rst_n`` to the reset synchronizer                       +1.415 ns   +0.998 ns
SRAM input setup        filter state to the weight memory's ``A_MEN``             +2.674 ns   +1.841 ns
======================  ========================================================  ==========  ==========

Resets
======

=============  ===================================  ====================================
reset          minimum low time                     release
=============  ===================================  ====================================
``rst_n``      16 ``clk`` cycles (133 ns, or        at any time, through the block's
               120 ns at 133 MHz) and 4 ``hclk``    synchronizer
               cycles, whichever is longer, with
               both clocks running
``hresetn``    8 ``hclk`` cycles (121 ns), with     on an ``hclk`` edge, within the
               ``hclk`` running                     6.0 ns input budget
=============  ===================================  ====================================

At power-up both clocks must run while both resets are held low for their
minimum times. The two resets act independently and may be released in
either order. The block takes an AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises, because ``hresetn`` drives the slave directly and its
recovery and removal are timed. ``sv_ready`` and ``fetch_rsp_ready`` are low
at the first three ``clk`` edges after ``rst_n`` rises, and a register set
that is waiting is taken on the fifth ``clk`` edge at the earliest.

``rst_n`` is the reset of the whole core-clock neighbourhood. The frame-store
controller, the renderer and the symbology mixer must be reset with it,
because the ports carry no burst tag and no frame marker. A frame store that
still answers an old request after ``rst_n``, or a renderer that goes on in
mid-frame, would shift every later frame. ``hresetn`` alone returns the
registers to their defaults and leaves the core running the frames it was
given. ``rst_n`` alone stops the core and keeps the registers. Whether the
core takes a committed set after its reset or the set must be committed
again, ``COPY_PENDING`` shows during the reset (*Fusion blender ports*,
Requests that meet). The
synchronizers that carry the core's state to ``STATUS`` and the acknowledge
follow the core while ``hresetn`` is low, so ``hclk`` must run through every
``hresetn``, not only at power-up; from release 2.2 ``STATUS`` then shows
the core from the first read after the release.

Scan
====

Every flip-flop is a scan flip-flop, stitched by location into eight chains.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``:

=======  ==========  ========================  =====
chain    clock       flip-flops                run
=======  ==========  ========================  =====
0 to 6   ``clk``     925 to 927 each           017
7        ``hclk``    883                       017
=======  ==========  ========================  =====

The tester shifts at 25 MHz (40 ns) on both clocks, with ``scan_en`` and
``test_mode`` held high for the whole shift. ``scan_en`` makes every clock
gate pass its clock, and ``test_mode`` takes ``rst_n`` to the flip-flops
without the synchronizer. No chain crosses between the clocks. The order of
the flip-flops follows the placement and changes with each layout, so test
patterns must be made from the hand-off netlist. ``make scan-flush`` shifts a
pattern through every chain of that netlist. In functional operation
``scan_en`` and ``test_mode`` must be low, and ``scan_out`` is not defined.

Hand-off views
==============

``make handoff`` rebuilds every view from the committed sources, from the
final, filled layout, and collects them in ``build/handoff/``. Each text view
begins with a line that names the commit and run it came from, and
``MANIFEST.txt`` lists every file with its checksum.

=================================  ==========================================  ==========================================
file                               content                                     checked by
=================================  ==========================================  ==========================================
``fusion_blender.gds``             layout, cells and SRAMs merged from the     sign-off's DRC and LVS
                                   kit's GDS
``fusion_blender.lef``             abstract: outline, signal pins,             its pins against the routed DEF
                                   TopMetal1 supply pins, obstructions
``fusion_blender_slow.lib``        timing model at slow (1.08 V, 125 C)        each model against the block's own timing
``fusion_blender_typ.lib``         timing model at typical (1.2 V, 25 C)       at its corner and ``clk`` period, within
``fusion_blender_fast.lib``        timing model at fast (1.32 V, -40 C, the    10 ps plus 0.5%, and its library name
                                   SRAMs' views at -55 C)
``fusion_blender_133_slow.lib``    the same three for the 133 MHz grade, with
``fusion_blender_133_typ.lib``     the grade in the library name
``fusion_blender_133_fast.lib``    (``fusion_blender_133_slow`` and so on)
``fusion_blender.v``               netlist with scan, without filler cells     proved equal to the RTL, with ``scan_en``
                                                                               low and the scan outputs tied low in a
                                                                               copy, as the RTL has them
``fusion_blender.spef``            extracted parasitics                        no check of its own
``fusion_blender_func.sdc``        functional constraints at 120 MHz           each read back on the hand-off netlist,
                                   (``clk`` at 8.333 ns)                       with its ``clk`` period
``fusion_blender_func_133.sdc``    functional constraints at 133 MHz (7.5 ns)
``fusion_blender_shift.sdc``       scan shift constraints
=================================  ==========================================  ==========================================

Each SDC is self-contained and sources no other file. Its port budgets name
the register whose clock arrival they count from, chosen on the extracted
wires. Each Liberty file is written in a session with only its own corner
loaded, because with several loaded the fast model took the slow
clock-to-output delays and would hide hold problems at the chip.

The Liberty check (``make handoff-liberty``) times one input and one output of
each interface on the routed layout at the model's corner: ``fetch_rsp_valid``
and ``fetch_req_valid``, ``sv_data[0]`` and ``sv_ready``, ``out_ready`` and
``out_data[3]``, ``haddr[2]`` and ``hrdata[0]``. For an input it compares setup
and hold for both edges, for an output the early and late clock-to-output at
the 10 fF load. Both sides read the same layout, parasitics and derates, so
they differ only by the model writer's own delay calculation and by
interpolation in the model's load tables. The tolerance of 10 ps plus 0.5% is
well below the 5% (about 120 ps on a clock-to-output at slow) that a derate
counted twice or left out would cause. The largest differences were 9.0 ps at
slow, 9.6 ps at typical and 8.1 ps at fast, each on the ``haddr[2]`` setup
(run 017), the same for both grades' models.

What the timing models leave out
--------------------------------

* They model functional mode only. Scan shift is not modelled, so the shift
  timing at the chip comes from the netlist, the SPEF and the shift SDC.
* Setup and hold arcs include the block's 5% derates. Clock-to-output arcs
  carry none, so the chip applies its own derate to them as for any cell.
* Their arcs count the block's clock insertion, and they hold clock tree path
  arcs (at slow and the least input slew, 1.81 ns late and 1.29 ns early). A timer that reads them with
  ideal clocks takes those off, so the chip must time the block with
  propagated clocks.
* They count no board driver at the inputs, because a model with the driver
  in every arc reads hold too well at the next level.
* The parasitics behind every corner come from the kit's one, nominal
  extraction model.

Release 1.2
===========

Release 1.2 is release 1.1's routed layout with one functional ECO in the
AHB slave. The slave now answers transfers to unmapped addresses and writes
that are not aligned words with the AHB-Lite ERROR response, and it flags
them in ``STATUS`` bit 6, ``BUS_ERROR`` (*Fusion blender ports*, AHB-Lite
slave). The existing cells stay where they are and the ``clk`` nets are not
rerouted, so the SRAM clock lead is that of release 1.1.

The pins, the outline, the abstract LEF and the pin positions are unchanged,
and so are the constraints and the port budgets. Two things change at the
block's boundary:

* ``hreadyout`` and ``hresp`` leave the same flip-flops as before, but their
  D inputs now change. In release 1.1 they were held at 1 and 0, and their
  clock-to-output arcs in the hand-off Liberty described a constant. Now
  they describe a real output, which the chip must time against the 6.0 ns
  output budget of the ``h*`` ports, as it does ``hrdata``. A chip that tied
  either pin off in its AHB fabric, or declared it constant or false in its
  constraints, must undo that.
* Scan chain 7 (``hclk``) is one flip-flop longer, by the new ``BUS_ERROR``
  flop. Test patterns for release 1.2 must be made from its own hand-off
  netlist.

Everything else in these notes holds as for release 1.1. Every slack of the
block is the same to the picosecond in both grades, because the ECO's paths
run on ``hclk`` and none is near the worst (run 018). The ``hclk`` tree
gained one sink on an ungated leaf, so its latest arrival at slow is 6 ps
later (1.011 ns) and its skew 4 ps larger (0.088 ns). The ``clk`` tree, the
IR drop and the electromigration margins are unchanged, and so are the mean
arrivals that the chip's roots balance to, to the 10 ps given above.

+-------------------------------------------+------------------+-----------+
| figure (run 018)                          | 120 MHz          | 133 MHz   |
+===========================================+==================+===========+
| setup slack, functional, slow             | +1.013 ns        | +0.180 ns |
+-------------------------------------------+------------------+-----------+
| hold slack, functional, fast              | +0.061 ns        | +0.061 ns |
+-------------------------------------------+------------------+-----------+
| ``hreadyout``, ``hresp`` clock to output, | 1.47 ns, 1.38 ns | the same  |
| slow                                      |                  |           |
+-------------------------------------------+------------------+-----------+
| flip-flops in scan chain 7                | 884              | 884       |
+-------------------------------------------+------------------+-----------+

Each release can be rebuilt from its commit. Release 1.1 is commit
``6a9a14f``, and ``git checkout 6a9a14f && make signoff`` rebuilds its
database and signs it off. Release 1.0.1 is commit ``588dbad`` and rebuilds
the same way. In the release 1.2 tree, ``make handoff`` still builds release
1.1's layout unchanged, ``make eco1`` applies the ECO to it, and ``make
eco1-handoff`` collects the ECO's views in ``build/eco1/handoff``. The views
of release 1.2 are those, not the ones in ``build/handoff``. ``make signoff``
rebuilds both layouts and signs each off at 120 and 133 MHz.

Release 1.3: spare cells
========================

Release 1.3 is release 1.2's layout with 65 islands of spare cells in free
sites, for fixes that need only metal masks once the base layers are made.
Nothing else changes: no cell of release 1.2 moves, no net but the spare
cells' tie nets is routed again, and no ``clk`` or ``hclk`` wire changes. The
netlist, DEF, GDS and SPEF hold the spares. The pins, the outline, the
constraints and the arcs of the timing models are release 1.2's. Three
hand-off views are written anew from the layout and differ in detail (run
022): the abstract LEF's obstructions include the tie wires, 1,471 of the
68,420 values of the slow timing model move by more than 5 ps (63 ps at
most, at the far ends of the tables, an ``hclk`` setup constraint), while
at the operating points that the hand-off check compares the models agree
with the block's own timing within 6.9 ps as before, and the hand-off SDC
names other
reference registers for the port budgets, the ones nearest the tree's mean
arrival, which moved by a fraction of a picosecond. Every slack of the block
is within 0.2 ps of release 1.2's, and the skew and insertion of both trees,
the IR drop and the hold margins are the same.
From release 1.3 on, the base layers are frozen, and any change is
metal-only.

In the release 1.3 tree, ``make eco2 eco2-handoff`` builds release 1.1's
layout, ECO 1 and ECO 2 in turn and collects release 1.3's views in
``build/eco2/handoff``; ``make eco2-image`` draws the layout with the islands
marked. ``make signoff`` signs release 1.3 off at both rates with its own
checks, and ``make signoff-1.2`` signs releases 1.1 and 1.2 off as run 019
did.

Where the islands are
---------------------

The islands lie over the standard-cell regions: 34 in the middle band, 13 in
the north channel, 7 in the south-west, 7 in the delay channel and 4 in the
north rows' gaps. Each island is about 40 um across. The island list
(``build/eco2/flow/reports/islands.json``, made by ``make eco2``) gives every
island's centre, its cells with their places, its tie nets and the taps of
its spare flops. Every functional flip-flop has an island within 200 um,
Manhattan, except 166 flops in the middle of the north channel, whose
nearest island is up to 288 um away (*Fusion blender: design
specification*, Spare cells for metal-only changes).

Each island holds:

=======================  =====  ==========================================
cell                     count  name
=======================  =====  ==========================================
``sg13g2_sdfrbpq_1``     2      ``spare_iNN_flop_0``, ``_flop_1``
``sg13g2_nand2_1``       2      ``spare_iNN_nand2_0``, ``_1``
``sg13g2_nor2_1``        2      ``spare_iNN_nor2_0``, ``_1``
``sg13g2_inv_2``         2      ``spare_iNN_inv2_0``, ``_1``
``sg13g2_a21oi_1``       1      ``spare_iNN_a21oi``
``sg13g2_o21ai_1``       1      ``spare_iNN_o21ai``
``sg13g2_mux2_1``        1      ``spare_iNN_mux2``
``sg13g2_xor2_1``        1      ``spare_iNN_xor2``
``sg13g2_xnor2_1``       1      ``spare_iNN_xnor2``
``sg13g2_and2_1``        1      ``spare_iNN_and2``
``sg13g2_or2_1``         1      ``spare_iNN_or2``
``sg13g2_buf_4``         1      ``spare_iNN_buf4``
``sg13g2_buf_2``         1      ``spare_iNN_clock_buffer``
``sg13g2_tielo``         5      ``spare_iNN_tie_0`` to ``_4``
=======================  =====  ==========================================

Tie scheme
----------

Every input of every spare cell is tied low by a ``sg13g2_tielo`` of its own
island, through the nets ``spare_iNN_lo_0`` to ``_4``, at most 8 inputs a
tie. A spare flop has D, SCD, SCE, CLK and RESET_B low, so it is held in
reset and its Q sits at 0. Every spare output is open. No spare flop is on a
scan chain, and no spare clock pin is on a clock tree, so the chains, the
clock trees and the test patterns are those of release 1.2.

Taps
----

A spare flop needs a clock, a reset and ``scan_en``, and metal cannot add a
buffer. Each spare flop therefore has designated taps, chosen before the base
froze, listed in the island list and in ``build/eco2/flow/reports/taps.txt``:

* the clock tap, an ungated leaf of its domain's clock tree with room under
  the fanout limit of 8;
* the reset tap, a net of the core's synchronized reset tree for ``clk``, or
  of the ``hresetn`` tree for ``hclk``;
* the ``scan_en`` tap.

The taps were chosen so that all of them together keep the skew within
0.6 ns, hold at fast and setup and recovery at 7.5 ns, by estimate, and the
tap trial checked them joined. 15 spare flops on 12 islands have all three
taps, 1 of them on ``hclk``. The other 115 lack a clock tap or a reset tap:
they can serve only once a new base adds a buffer, or as a constant 0. The
1,040 spare gates, the island's ``spare_iNN_clock_buffer`` among them, need
no tap.

A metal-only change
-------------------

To use a spare gate, cut its inputs off the island's tie net and route them
and its output to the logic. To use a spare flop:

1. Cut D, SCD, SCE, CLK and RESET_B off the tie nets. Join D to the new
   logic.
2. Join CLK to the designated clock tap, RESET_B to the reset tap and SCE to
   the ``scan_en`` tap. Use no other net: the taps were checked together, and
   another net may break the skew or a fanout limit.
3. Stitch the flop into its domain's chain: cut the link between two chain
   flops near the island, join the earlier one's Q to the spare's SCD and
   the spare's Q to the later one's SCD. The chain grows by one, and test
   patterns must come from the new netlist.
4. Sign the layout off again: skew, hold at fast and recovery above all,
   with the ``[frozen]`` table keeping ``base_layers``.

Metal fill and density
----------------------

The block is delivered without metal fill. The chip's metal fill and its
density check run over the block's area, and the chip must meet the kit's
density rules there, the global TopMetal2 density rule among them, which only
the chip can meet. Sign-off's DRC of the block does not run the density
rules.

Release 1.4: the ID register
============================

Release 1.4 is release 1.3 with the read-only ``ID`` register at 0x008, made
by metal alone from 15 spare cells. It reads 0x46421301: part number 0x4642,
base-layer revision 0x13 (the base layers of release 1.3) and metal revision
0x01. A read of any size at 0x008 to 0x00B gets OKAY and the word, and every
write there gets ERROR and sets ``BUS_ERROR``, as *Fusion blender ports* gives
it. For the chip, pins, outline, clock trees, constraints and the list of timing
arcs are release 1.3's, and the base layers are the same, so only the metal
masks below are made again. The AHB inputs now also reach the ID decode,
whose ``or2`` spares lie far from the register file, so their setup
requirement grows: ``haddr[2]`` needs 5.84 ns (rise) and 6.08 ns (fall)
before ``hclk`` at slow in the timing models, where release 1.3 needed 4.79
and 4.61 ns, still within the port budgets that sign-off checks. The views
name commit ``e20d7be`` and run 024.

Masks to be made again
----------------------

``make mask-compare`` compares release 1.3's GDS and release 1.4's layer by
layer (run 024). Every layer below Metal1 and every cell is unchanged, and so
is the list of placed cells. Metal1 to Metal3 and Via1 and Via2 carry the new
routes. Metal4, Metal5, Via3 and Via4 change only because three nets that
the patch cuts (the error net and the D nets of ``hrdata[12]`` and
``hrdata[30]``) lost their old wiring there, since a cut net is routed again
as a whole. TopVia1, TopMetal1 and the layers above do not change.

Spares used
-----------

===========  ======  ============================================  ==========================
island       region  spares used                                   for
===========  ======  ============================================  ==========================
spare_i13    SW      ``nor2_0``, ``or2``, ``clock_buffer``         error net, ``hrdata[9]``,
                                                                   ``read_id`` split
spare_i14    middle  ``inv2_1``, ``nor2_0``, ``or2``               error net, ``read_id``,
                                                                   ``hrdata[25]``
spare_i26    middle  ``buf4``, ``or2``                             ``read_id`` split,
                                                                   ``hrdata[12]``
spare_i30    middle  ``or2``                                       ``read_id``
spare_i09    SW      ``or2``                                       ``hrdata[30]``
spare_i10    SW      ``or2``                                       ``hrdata[17]``
spare_i12    SW      ``or2``                                       ``hrdata[22]``
spare_i22    middle  ``or2``                                       ``hrdata[8]``
spare_i27    middle  ``or2``                                       ``hrdata[26]``
spare_i28    middle  ``or2``                                       ``hrdata[0]``
===========  ======  ============================================  ==========================

The ten islands have no ``or2`` left, and islands 13 and 14 lose a ``nor2``,
island 13 its ``buf_2`` (``clock_buffer``) and island 26 its ``buf_4``. Every spare flop and
every other spare cell is still tied and open. The island list in
``build/eco3/flow/reports/islands.json`` marks each used spare with its pins'
nets.

The procedure as carried out
----------------------------

1. Patch the RTL, model and testbench in ``eco/``, synthesize, and let the
   equivalence checker name the registers whose next state changed.
2. Write the difference over nets of the frozen netlist, each tapped net with
   room under the fanout limit of 8, map it onto the islands' kinds, take the
   nearest free spare of each kind, and fix the targets (``make eco3-patch``).
3. Prove the patched netlist equal to the new RTL before any layout
   (``make eco3-proof``), and check that every used spare pin can be reached
   past held Metal1, Via1 and Metal2 (``make eco3-access``).
4. Join the spares, route only the named nets with every other net held,
   unused spares barred to the patch's routes, and splice the routes back
   (``make eco3``).
5. Sign off both grades with ``[frozen]`` keeping ``base_layers``, run every
   own check, list the masks, and run the register test on the routed
   netlist (``make signoff``).

For the next change, note that the patch took every ``or2`` near the register
file, and that a net that a patch cuts is routed again whole, so it changes
every layer it ran on.

Release 2.0: new base layers
============================

Release 2.0 is a full mask set: new base layers for release 1.4's function,
with the spare islands designed in, every spare flop on its domain's clock
tree, reset and scan chain, and the two resets on designed trees. For the
chip it replaces release 1.4 in place. The outline (2630.88 x 1753.92 um),
the 244 signal pins with their shapes, edges and order, the port budgets and
both grades are release 1.4's, and sign-off's ``[frozen]`` table checks the
pins, their order and the outline against release 1.4's layout. The views
name commit ``ebcb357`` and run 027.

What changes for the chip:

* ``ID`` reads 0x46422000: part 0x4642, base-layer revision 0x20, metal
  revision 0x00. Every other register and port behaves as in release 1.4.
* The scan chains are longer, since the spare flops are on them. The chip's
  test program must take the new lengths and the new netlist's patterns.
* The timing models keep release 1.4's arcs, with new values (below).
* Power, IR drop and EM margins are those of a new layout (below).
* Every mask is made again.

=====  ======  =========================  =========================
chain  clock   flops, release 2.0         flops, release 1.4
=====  ======  =========================  =========================
0      clk     949                        927
1      clk     947                        925
2      clk     947                        925
3      clk     948                        926
4      clk     947                        925
5      clk     947                        925
6      clk     948                        926
7      hclk    894                        884
=====  ======  =========================  =========================

The timing models have the same arcs as release 1.4's. Their values move
with the new layout; at slow, rising, with ``clk`` at 8.333 ns:

=============================================  ===========  ===========
arc                                            release 1.4  release 2.0
=============================================  ===========  ===========
``fetch_rsp_valid`` setup to ``clk``           -0.986 ns    -0.884 ns
``sv_data[0]`` setup to ``clk``                -0.770 ns    -0.701 ns
``out_ready`` setup to ``clk``                 +0.114 ns    +0.227 ns
``haddr[2]`` setup to ``hclk``                 5.838 ns     3.585 ns
``haddr[2]`` hold to ``hclk``                  0.133 ns     0.176 ns
``clk`` to ``fetch_req_valid``                 2.538 ns     2.472 ns
``clk`` to ``out_data[3]``                     2.415 ns     2.627 ns
``hclk`` to ``hrdata[0]``                      1.371 ns     1.441 ns
``hclk`` to ``hresp``                          1.380 ns     1.452 ns
=============================================  ===========  ===========

The ``ID`` decode is base logic again, so ``haddr[2]`` needs 2.3 ns less
setup than in release 1.4, and the outputs come up to 0.21 ns later, all
within the port budgets that sign-off checks (run 027). The models agree with
the block's own timing to 6.4 ps at slow, 3.2 ps at typical and 1.7 ps at
fast over 40 arcs a corner.

Power and EM of the new layout, from ``make em`` in run 027:

==========================================  ===================  ===================
figure                                      120 MHz              133 MHz
==========================================  ===================  ===================
power, workload, typical (fast)             57.7 mW (73.6 mW)    64.1 mW (81.8 mW)
power, vectorless bound, fast               255.3 mW, 193.4 mA   283.3 mW, 214.6 mA
largest feed-point current, bound           1.32 mA (``VDD``)    1.46 mA (``VDD``)
static IR drop, worst rail (sign-off)       0.129% (1.55 mV)     0.144% (1.72 mV)
least EM margin, supply grid, bound         1.26, Metal1 rail    1.14, Metal1 rail
least EM margin, supply grid, workload      1.81, Metal1 rail    1.63, Metal1 rail
least EM margin, clock nets                 1.93, gated branch   1.74, gated branch
==========================================  ===================  ===================

Against release 1.4 the bound rises by 1.9 and 2.1 mW and the workload power
by 2.1 and 2.4 mW at fast, since 164 spare flops are now on the clock trees.
The grid's least margin under the bound improves, and those under the
workload and on the clock nets fall (2.05 and 1.85, 2.19 and 1.97 in release
1.4). The tables of the *Power and reliability* section remain release 1.1's.

Spare islands
-------------

82 islands hold 1,484 spare cells and 358 tie cells. 72 of them, over the
middle band, the north channel, the south-east channel and the gaps between
the memories, hold two ``clk`` spare flops, and 10 in the south-west, around
the register file and the crossings, hold one ``clk`` and one ``hclk`` spare
flop. Every functional flop has an island with a spare flop of its own clock
within 200 um (192.9 um at most on ``clk`` and 183.2 um on ``hclk``, run
027). An island of the ``clk`` kind holds 21 cells in 4 rows, one of the
``hclk`` kind 33 cells in 5 rows, with 4 each of ``and2``, ``or2`` and
``a21oi`` for changes across a 32-bit bus:

+--------------------------------------+-----+------+
| cells                                | clk | hclk |
+======================================+=====+======+
| ``sg13g2_sdfrbpq_1``                 | 2   | 2    |
+--------------------------------------+-----+------+
| ``nand2_1``, ``nor2_1``, ``inv_2``   | 2   | 2    |
+--------------------------------------+-----+------+
| ``and2_1``, ``or2_1``, ``a21oi_1``   | 1   | 4    |
+--------------------------------------+-----+------+
| ``o21ai_1``, ``mux2_1``, ``xor2_1``, | 1   | 1    |
| ``xnor2_1``, ``buf_4``, ``buf_2``    |     |      |
+--------------------------------------+-----+------+
| ``sg13g2_tielo``                     | 4   | 7    |
+--------------------------------------+-----+------+

The island list, ``build/rev2/flow/reports/islands.json``, gives each
island's box, centre and cells with their places. Cells are named
``spare_iNN_KIND``, tie cells ``spare_iNN_tie_K`` and tie nets
``spare_iNN_lo_K``.

Connections
-----------

* A spare flop's CLK is a sink of its domain's tree, ungated and balanced
  with the functional flops. RESET_B is on its domain's reset tree, the
  core's synchronized reset for ``clk`` and ``hresetn`` for ``hclk``, and
  SCE on ``scan_en``. The flop sits in its domain's chain by place, so the
  chip's scan test covers it, and its Q drives the next scan input, through
  at most two hold cells. D is tied low by a tie cell of its island.
* Every input of a combinational spare is tied low by its island, at most 8
  inputs a tie cell, and its output is open.
* No other net's Metal1, Via1 or Metal2 lies over a spare cell, one site and
  the spacing around it included, and every spare pin has an access point
  clear of other nets. The island's own nets reach their pins from Metal3.

A metal-only change with a spare flop
-------------------------------------

1. Take a spare flop of the right clock within 200 um of the logic that it
   joins. Its clock, reset and chain need no change.
2. Cut D off the island's tie net and join it to the new logic, built from
   the island's combinational spares.
3. Join the new loads to Q's net. Q already drives the next scan input, and
   a ``sg13g2_sdfrbpq_1`` drives little, so more than a few loads or a long
   net go through one of the island's ``buf_4``, within the fanout limit of
   8.
4. Route only the changed nets and the tie nets that lose a load, with every
   other net held, as ECO 3 did, and sign off with ``[frozen]`` keeping
   ``base_layers``. The chain lengths and the flop's place in its chain do
   not change, but the patterns of the chip's scan test must come from the
   new netlist, since the flop now holds state.

A combinational spare is used as in release 1.4: cut its inputs off the tie
net and route them and its output to the logic.

Release 2.1: the output-held flag
=================================

Release 2.1 is a metal-only change on release 2.0. The base layers, outline,
pins, pin order, clock trees and port budgets are release 2.0's, and
sign-off's ``[frozen]`` table checks them against release 2.0's layout,
cell for cell and fill included. The views name commit ``668cff3`` and run
029.

What changes for the chip:

* ``STATUS`` bit 7 is ``OUTPUT_HELD``, a W1C bit that records that the
  symbology mixer held the fused output (``out_ready`` low while
  ``out_valid`` is high). The interface specification gives the flag, its
  read delays and how software clears it. In short, software reads ``STATUS``
  after a run, commits the next set or waits for one already committed,
  reads ``STATUS`` until ``COPY_PENDING`` is 0, and then writes bit 7. A
  write made earlier does not stick while the core's flag is still up.
* ``ID`` reads 0x46422001: base-layer revision 0x20, metal revision 0x01.
* Nine masks are made again: Metal1 to Metal5 and Via1 to Via4. No layer
  below Metal1, no cell and no placement differs (``make eco4-masks``).
* The scan chains keep their lengths. Chain 7's order changes only at the
  synchronizer, whose second stage now follows its first (below). The chip's
  scan patterns must come from release 2.1's netlist, since four spare flops
  now hold state and drive new logic.
* The timing models keep their arcs. The AHB inputs that decode a read and
  ``hwdata[7]`` need more setup, ``out_ready`` a little more (below).

=====  ===========================  ===========================
place  release 2.0, chain 7         release 2.1, chain 7
=====  ===========================  ===========================
490    ``homography[232]``          ``homography[232]``
491    ``spare_i24_flop_1``         ``homography[165]``
492    ``homography[165]``          (release 2.0's 493 to 497,
                                    one place up)
497    (release 2.0's 493 to 497)   ``spare_i25_flop_1``, first
                                    stage
498    ``spare_i25_flop_1``         ``spare_i24_flop_1``, second
                                    stage
499    ``homography[200]``          ``homography[200]``
=====  ===========================  ===========================

Places count from 1 at ``scan_in[7]``, and the register names are those of
``u_ahb_regs``. Every other flop of the eight chains keeps its place.

The timing models, at slow with ``clk`` at 8.333 ns, at the first point of
each table (``checks/liberty_diff.py``):

======================================  ===========  ===========
arc                                     release 2.0  release 2.1
======================================  ===========  ===========
``hsel`` setup to ``hclk``              2.859 ns     3.644 ns
``hwrite`` setup to ``hclk``, falling   2.492 ns     3.251 ns
``hwdata[7]`` setup to ``hclk``         2.841 ns     3.212 ns
``hwdata[7]`` hold to ``hclk``          -0.153 ns    -0.389 ns
``out_ready`` setup to ``clk``          0.227 ns     0.352 ns
``out_ready`` hold to ``clk``           1.361 ns     1.270 ns
``hclk`` to ``hrdata[7]``               1.379 ns     1.383 ns
======================================  ===========  ===========

``hready`` and ``htrans[1]`` move with ``hsel``. The read of ``STATUS`` and
the ``ID`` bit now pass two or three spare gates near the ``hrdata`` flops,
and ``out_ready`` drives one more inverter. Of the 943 tables, 253 move by
1 ps or more, most by under 50 ps through the coupling of the new wires, and
every arc stays within the port budgets that sign-off checks (run 029).

Clock ratio
-----------

The core's flag stays high for at least three ``clk`` cycles, 25.0 ns at
120 MHz and 22.5 ns at 133 MHz, and the bench asserts it. The two-flop
synchronizer catches it only if an ``hclk`` edge falls inside that time with
room for its setup and hold and for the difference between the crossing's
rising and falling delays, which we take together as 0.5 ns. So the
``hclk`` period must not exceed three ``clk`` periods less 0.5 ns: 24.5 ns
(40.8 MHz) with ``clk`` at 120 MHz and 22.0 ns (45.5 MHz) at 133 MHz. The
fabric's 66 MHz (15.15 ns) meets both. With a slower ``hclk`` a short hold
between frames can be missed.

Spares used
-----------

+----------------+------------------------------------------------+----------------------+
| island         | cells used                                     | for                  |
+================+================================================+======================+
| ``spare_i32``  | ``flop_0``, ``inv2_0``, ``a21oi``, ``nor2_0``, | the core's flag,     |
|                | ``buf2``                                       | beside ``out_valid`` |
+----------------+------------------------------------------------+----------------------+
| ``spare_i23``  | ``flop_1``, ``nand2_0``, ``and2_0`` to         | ``OUTPUT_HELD``, the |
|                | ``and2_2``, ``or2_0`` to ``or2_2``, ``nor2_0`` | read data and ``ID`` |
+----------------+------------------------------------------------+----------------------+
| ``spare_i25``  | ``flop_1``                                     | first stage          |
+----------------+------------------------------------------------+----------------------+
| ``spare_i24``  | ``flop_1``                                     | second stage         |
+----------------+------------------------------------------------+----------------------+
| ``spare_i40``, | ``buf4``                                       | repeaters of the     |
| ``spare_i41``, |                                                | clear (``take``)     |
| ``spare_i43``, |                                                |                      |
| ``spare_i45``  |                                                |                      |
+----------------+------------------------------------------------+----------------------+
| ``spare_i39``  | ``buf4``, ``buf2``                             | both chains          |
+----------------+------------------------------------------------+----------------------+
| ``spare_i31``, | ``buf2``                                       | repeaters of the     |
| ``spare_i30``, |                                                | crossing             |
| ``spare_i26``  |                                                |                      |
+----------------+------------------------------------------------+----------------------+

The three ``hclk`` spare flops used were the only ones of their islands, so
7 of the 10 are left. Counting only unused spare flops, 334 of the 884
``hclk`` flops are now more than 200 um from one, up to 344.6 um
(``homography[200]``). A later change that needs an ``hclk`` flop beside the
register file takes it from further away or waits for new base layers. Every
island keeps at least one ``clk`` spare flop, so every ``clk`` flop keeps one
within 192.9 um, as in release 2.0. The island list of
release 2.1, ``build/eco4/flow/reports/islands.json``, marks each used cell
with its pins' nets.


Release 2.2: STATUS after hresetn alone
=======================================

Release 2.2 is a metal-only change on release 2.1. The base layers, outline,
pins, pin order, clock trees and port budgets are release 2.1's (and so
release 2.0's), and sign-off's ``[frozen]`` table checks them against release
2.1's layout, cell for cell and fill included. The views name commit
``964796d`` and run 031.

What changes for the chip:

* After ``hresetn`` alone, ``STATUS`` shows ``CORE_RESET``, ``BUSY`` and
  ``WEIGHTS_VALID`` as the core has them from the first read after the
  release. Releases up to 2.1 returned 0x00000001 in the reads that ended on
  the first two ``hclk`` edges after it, while the core ran on. Software that
  waited two reads after ``hresetn`` sees no difference; software that read
  at once no longer sees a reset core that is not there.
* ``hclk`` must run while ``hresetn`` is low (Resets), as the acknowledge's
  synchronizer already needed.
* ``ID`` reads 0x46422002: base-layer revision 0x20, metal revision 0x02.
* Nine masks are made again: Metal1 to Metal5 and Via1 to Via4. No layer
  below Metal1, no cell and no placement differs (``make eco5-masks``).
* The scan chains keep release 2.1's order and lengths (``make
  eco5-chains``): no scan pin moves. The six synchronizer flops keep their
  places on the chains; their ``RESET_B`` is now constant, so the chip's
  scan patterns must come from release 2.2's netlist.
* No spare cell is newly used. The ``or2`` that release 2.1 took from
  ``spare_i23`` for ``ID`` bit 0 now serves bit 1.

The six flops, two for each synchronizer, left the ``hresetn`` tree leaves
``reset_ahb_l1_40_out``, ``_41_out`` and ``_57_out`` (8 loads each, now 6)
and joined three nets of the constant-one tree that gives ``RESET_B`` to every
flop without a reset (``net1003``, with the acknowledge synchronizer, and
``net1061`` and ``net1067``, with holding registers; 7, 7 and 3 loads).
``make eco5-reset-tree`` checks the ``hresetn`` tree on the final layout: 467
functional flops and 10 spare flops on it, at most 8 loads a net, 3 levels.

The timing models keep their arcs. At slow with ``clk`` at 8.333 ns, at the
first point of each table (``checks/liberty_diff.py``):

======================================  ===========  ===========
arc                                     release 2.1  release 2.2
======================================  ===========  ===========
``hwdata[1]`` setup to ``hclk``         3.147 ns     3.555 ns
``hwdata[0]`` setup to ``hclk``         3.308 ns     3.110 ns
``haddr[4]`` setup to ``hclk``          3.891 ns     3.944 ns
``hclk`` minimum period                 8.333 ns     8.338 ns
======================================  ===========  ===========

A read of ``STATUS`` or ``ID`` right after a write of ``STATUS`` passes the
``or2`` on bit 1 now and no longer on bit 0, and the read decode drives one
gate farther away. Of the 943 tables, 215 move by 1 ps or more, 16 of them
by 10 ps or more: 214 arcs of ports against ``hclk``, and ``hclk``'s own
tree path by 2 ps, through the coupling of the new wires, since the tree's
wires are unchanged. Every arc stays within the port
budgets that sign-off checks. No ``clk`` arc moves, so the 133 MHz models
differ from release 2.1's in the same ``hclk`` arcs alone. The ``hclk``
minimum period of the model, 8.338 ns, is well inside the fabric's 15.15 ns.



Measured figures
================

+-------------------------------------+---------------------------+--------------------------+-----+
| figure                              | 120 MHz                   | 133 MHz                  | run |
+=====================================+===========================+==========================+=====+
| setup slack, functional, slow       | +1.013 ns                 | +0.180 ns                | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| setup slack, functional, typical    | +2.418 ns                 | +1.702 ns                | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| setup slack, functional, fast       | +2.961 ns                 | +2.151 ns                | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| hold slack, functional, fast (slow) | +0.061 ns (+0.211 ns)     | the same                 | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| setup / hold slack, scan shift      | +15.84 / +0.061 ns        | the same                 | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| utilization, routed                 | 55.3%                     | the same                 | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| DRC and LVS                         | 0 markers, LVS clean      | the same                 | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| static IR drop, worst rail          | 0.118% (1.42 mV)          | 0.131% (1.57 mV)         | 017 |
+-------------------------------------+---------------------------+--------------------------+-----+
| Liberty against own timing, largest | 9.0 ps slow, 9.6 typical, | the same                 | 017 |
| difference                          | 8.1 fast                  |                          |     |
+-------------------------------------+---------------------------+--------------------------+-----+
| power, workload, typical (fast)     | 56.1 mW (71.5 mW)         | 62.3 mW (79.4 mW)        | 016 |
+-------------------------------------+---------------------------+--------------------------+-----+
| power, vectorless bound, fast       | 251.1 mW, 190.2 mA        | 278.5 mW, 211.0 mA       | 016 |
+-------------------------------------+---------------------------+--------------------------+-----+
| largest feed-point current, bound   | 1.36 mA (``VDD``)         | 1.51 mA (``VDD``)        | 016 |
+-------------------------------------+---------------------------+--------------------------+-----+
| least EM margin, supply grid, bound | 1.23, Metal1 rail         | 1.11, Metal1 rail        | 016 |
+-------------------------------------+---------------------------+--------------------------+-----+
| least EM margin, clock nets         | 2.19, gated clock branch  | 1.97, gated clock branch | 016 |
+-------------------------------------+---------------------------+--------------------------+-----+

Known weaknesses
================

* From release 2.2 ``STATUS`` shows the core from the first read after
  ``hresetn`` only if ``hclk`` runs through the reset (Resets). After
  ``hresetn`` alone ``OUTPUT_HELD`` still reads 0 in the first two reads
  while its flag is 1, as specified, so for those two reads the word mixes
  the core's levels with a cleared flag.
* At 133 MHz the SRAM reads pass only because each SRAM is clocked about
  0.3 ns ahead of its capture registers (+0.180 ns, run 017). A chip that
  rebuilds or retimes the block's clock tree must keep that lead.
* Hold at the fast corner has +0.061 ns of margin in both grades (run 017).
  Where sign-off's parasitics show a miss, ``make eco-loop`` repairs hold on
  them and signs the block off again.
* The kit's extraction rules are nominal only, so the SPEF and all three
  timing models rest on one extraction. Sign-off's own corners scale the
  capacitance by 1.12 and 0.88.
* The drop figure holds only for the assumed chip feed. Density rules were
  not run, and DRC does not look inside the kit's SRAMs (run 017).
* The EM margins rest on an assumed current exponent of 2 and activation
  energy of 0.9 eV, the harsher end of 0.5 to 0.9 eV. A current exponent of
  1 would cut the derating factor from 0.371 to 0.137, and every figure
  with a margin under 2.7 would then be over its limit: the rails beside
  the clock buffers and the gated clock branches with the most load, at
  either rate (runs 012 and 016). RMS heating, data nets, the inside of the SRAMs and device aging
  were not assessed.
* Scan capture (``scan_en`` low, ``test_mode`` high) has no timing mode of
  its own. Its paths are the functional ones at the slower tester clock, and
  the reset bypass is timed in the shift mode.
* Sign-off's comparison with the RTL rests on random cycles for 453 of 25,124
  compare points in the blend multipliers (run 017).
