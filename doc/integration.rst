=================
Integration notes
=================

The fusion blender is one flat hard block on IHP SG13G2. It has a frame-store
port, a streaming input and output, an AHB-Lite slave, two asynchronous
clocks, eight scan chains, and its supply pins on TopMetal1. The ports and
registers are specified in *Fusion blender ports*, and the reasons behind the
floorplan and the grid in *Fusion blender: design specification*.

Measured figures name the run they come from. Run 010, made at commit
``1a89bb6``, is the whole sign-off of the layout that is handed off, with its
own checks, and run 011 rebuilt the same layout from a clean clone.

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
analysis with the workload's activity gave 0.149% (1.79 mV) on the worst rail
at 63.8 mW (run 010).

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
of the final layout, with the hand-off SPEF, in ``make em`` (run 012). They
are integration data for the chip's power budget and grid. The signed-off
power stays sign-off's own figure: 63.8 mW at the typical corner with the
workload's activity, of which 12.7 mW is clock, 24.2 mW SRAMs and 5.4 mW
combinational logic (run 010). The tables are generated by
``checks/em_check.py`` into ``doc/power_em.rst``, and ``make em`` fails when
the committed file differs from what it writes.

Power by corner
---------------

Power is given for two activities. The workload's comes from a gate-level
run of the hand-off netlist through the testbench's workload test (a
1424 x 224 infrared frame warped into a 1280 x 128 output, 221,735 core
clock cycles), whose toggle counts on every net are written as SAIF and read
back onto the layout. Every pin and net of the layout takes its activity
from that file or from the clock definitions (``make
workload-activity-check``). The mean data net toggles 0.071 times a core
clock period.

The bound is vectorless. Clocks run at their rate with every clock gate
open, and every data net toggles 0.5 times a core clock period, which is
what uncorrelated pixel data does at one pixel a cycle. Glitches are not
counted. No stream of real images comes near that rate, so the bound is the
figure for the chip's worst-case budget: 251 mW and 190 mA at the fast
corner.

.. include:: power_em.rst
   :start-after: .. table-power-start
   :end-before: .. table-power-end

The clock network draws about half as much with the workload's activity as
under the bound, because the gated branches are off for part of the frame.
The typical figure with the workload's activity (56.3 mW) is 7.5 mW below
sign-off's 63.8 mW. The two rest on different gate-level runs of the same
test and on different parasitics (the hand-off SPEF here, sign-off's own
extraction there).

Supply current per feed point
-----------------------------

The fast corner draws the most current with either activity, so the grid is
analysed there, at 1.32 V, fed at the 408 ``VDD`` and 374 ``VSS`` crossings
of the assumed TopMetal2 straps (see Power). The current of a feed point is
the sum of the currents that leave its 2.2 um square on the TopMetal1 strap,
and the feed points of each net add up to the cells' supply current within
2%, which ``make em`` checks.

.. include:: power_em.rst
   :start-after: .. table-feed-start
   :end-before: .. table-feed-end

The largest feed carries 1.35 mA under the bound, at x = 2119 um, y = 825 um
in the east of the middle band. One TopVia2 cut carries that within its
derated limit of 3.7 mA (see below).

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

The least margin under the bound, 1.12, is on a ``VDD`` rail at
x = 758.68 um, y = 1428.84 um, right of a TopMetal1 via stack. Three clock
inverters and buffers of size 16 sit within 30 um of the stack on that rail,
and the bound runs their gated branches all the time. With the workload's
activity the least margin is 1.38, on a ``VSS`` rail at x = 494.08 um,
y = 691.74 um. Apart from the Metal1 rails, every part of the grid has a
margin of 3.15 or more.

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

Nothing is over its derated limit, so the released layout stands unchanged.
The assessment leaves out the inside of the SRAMs, RMS heating of clock and
signal wires, electromigration of data nets, and device aging (hot carriers,
bias temperature instability and oxide wear-out).

Clocks
======

``clk`` runs at 120 MHz (8.333 ns) and ``hclk`` at 66 MHz (15.15 ns). They are
asynchronous and may start in either order. ``clk`` enters on the south edge
and reaches a root at the die's centre through a trunk of four
``sg13g2_buf_16``, below which the layout flow builds the tree. ``hclk``
enters on the west edge among the AHB pins and has a tree of its own. The
insertion delay must stay within 3.0 ns and the skew within 0.6 ns at every
corner.

Insertion delay and skew from the pin to every sink (flip-flops and SRAM clock
pins), without derates, from ``make clock-tree`` on the routed block:

======  ==================  ========  ===================  =========  =====
corner  clk insertion (ns)  clk skew  hclk insertion (ns)  hclk skew  run
======  ==================  ========  ===================  =========  =====
slow    1.713 to 1.954      0.241 ns  0.941 to 1.006       0.065 ns   010
typ     1.098 to 1.267      0.169 ns  0.613 to 0.651       0.037 ns   010
fast    0.754 to 0.867      0.114 ns  0.415 to 0.441       0.026 ns   010
======  ==================  ========  ===================  =========  =====

The port budgets below count from the mean clock arrival at the block's
registers. The chip's clock tree should therefore treat each clock pin as a
leaf whose own delay is the middle of the block's range, and balance the
leaves that drive or take the block's ports against it at every corner. For
``clk`` sign-off puts the mean arrival at the registers, with derates, at
1.99 ns at slow, 1.30 ns at typical and 0.91 ns at fast, and for ``hclk`` at
1.03, 0.67 and 0.46 ns (run 010). The timing models give the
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

Resets
======

=============  ===================================  ====================================
reset          minimum low time                     release
=============  ===================================  ====================================
``rst_n``      16 ``clk`` cycles (133 ns) and 4     at any time, through the block's
               ``hclk`` cycles, whichever is        synchronizer
               longer, with both clocks running
``hresetn``    8 ``hclk`` cycles (121 ns)           on an ``hclk`` edge, within the
                                                    6.0 ns input budget
=============  ===================================  ====================================

At power-up both clocks must run while both resets are held low for their
minimum times. The two resets act independently and may be released in
either order. The block takes an AHB transfer in the first ``hclk`` cycle after
``hresetn`` rises, because ``hresetn`` drives the slave directly and its
recovery and removal are timed. ``sv_ready`` and ``fetch_rsp_ready`` stay low
for two ``clk`` edges after ``rst_n`` rises, and a register set that is
waiting is taken on the fifth ``clk`` edge at the earliest.

``rst_n`` is the reset of the whole core-clock neighbourhood. The frame-store
controller, the renderer and the symbology mixer must be reset with it,
because the ports carry no burst tag and no frame marker. A frame store that
still answers an old request after ``rst_n``, or a renderer that goes on in
mid-frame, would shift every later frame. ``hresetn`` alone returns the
registers to their defaults and leaves the core running the frames it was
given. ``rst_n`` alone stops the core and keeps the registers.

Scan
====

Every flip-flop is a scan flip-flop, stitched by location into eight chains.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``:

=======  ==========  ========================  =====
chain    clock       flip-flops                run
=======  ==========  ========================  =====
0 to 6   ``clk``     925 to 927 each           010
7        ``hclk``    883                       010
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
``fusion_blender_typ.lib``         timing model at typical (1.2 V, 25 C)       at its corner, within 10 ps plus 0.5%
``fusion_blender_fast.lib``        timing model at fast (1.32 V, -40 C, the
                                   SRAMs' views at -55 C)
``fusion_blender.v``               netlist with scan, without filler cells     proved equal to the RTL, with ``scan_en``
                                                                               low and the scan outputs tied low in a
                                                                               copy, as the RTL has them
``fusion_blender.spef``            extracted parasitics                        no check of its own
``fusion_blender_func.sdc``        functional constraints                      each read back on the hand-off netlist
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
counted twice or left out would cause. The largest differences were 6.1 ps at
slow (``sv_data[0]`` hold), 3.0 ps at typical and 3.2 ps at fast (``haddr[2]``
setup), run 010.

What the timing models leave out
--------------------------------

* They model functional mode only. Scan shift is not modelled, so the shift
  timing at the chip comes from the netlist, the SPEF and the shift SDC.
* Setup and hold arcs include the block's 5% derates. Clock-to-output arcs
  carry none, so the chip applies its own derate to them as for any cell.
* Their arcs count the block's clock insertion, and they hold clock tree path
  arcs (1.78 ns late and 1.56 ns early at slow). A timer that reads them with
  ideal clocks takes those off, so the chip must time the block with
  propagated clocks.
* They count no board driver at the inputs, because a model with the driver
  in every arc reads hold too well at the next level.
* The parasitics behind every corner come from the kit's one, nominal
  extraction model.

Measured figures
================

=====================================  ===========================  =====
figure                                 value                        run
=====================================  ===========================  =====
setup slack, functional, slow (fast)   +0.647 ns (+2.891 ns)        010
hold slack, functional, fast (slow)    +0.060 ns (+0.178 ns)        010
setup / hold slack, scan shift         +15.42 / +0.060 ns           010
utilization, floorplan / routed        52.5% / 55.2%                010
DRC and LVS                            0 markers, LVS clean         010
Liberty against own timing, largest    6.1 ps at slow, 3.2 ps at    010
difference                             fast
power, workload, typical (fast)        56.3 mW (71.7 mW)            012
power, vectorless bound, fast          250.6 mW, 189.9 mA           012
largest feed-point current, bound      1.35 mA (``VDD``)            012
least EM margin, supply grid, bound    1.12, Metal1 rail            012
least EM margin, clock nets            2.13, gated clock branch     012
=====================================  ===========================  =====

Known weaknesses
================

* Hold at the fast corner has +0.060 ns of margin (run 010). Where
  sign-off's parasitics show a miss, ``make eco-loop`` repairs hold on them
  and signs the block off again.
* The kit's extraction rules are nominal only, so the SPEF and all three
  timing models rest on one extraction. Sign-off's own corners scale the
  capacitance by 1.12 and 0.88.
* The drop figure holds only for the assumed chip feed. Density rules were
  not run, and DRC does not look inside the kit's SRAMs (run 010).
* The EM margins rest on an assumed current exponent of 2 and activation
  energy of 0.9 eV, the harsher end of 0.5 to 0.9 eV. A current exponent of
  1 would cut the derating factor from 0.371 to 0.137, and every figure
  with a margin under 2.7 would then be over its limit: the rails beside
  the clock buffers and the gated clock branches with the most load (run
  012). RMS heating, data nets, the inside of the SRAMs and device aging
  were not assessed.
* Scan capture (``scan_en`` low, ``test_mode`` high) has no timing mode of
  its own. Its paths are the functional ones at the slower tester clock, and
  the reset bypass is timed in the shift mode.
* Sign-off's comparison with the RTL rests on random cycles for 454 of 25,124
  compare points in the blend multipliers (run 010).
