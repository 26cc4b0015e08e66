=====================================
Fusion blender: design specification
=====================================

The fusion blender warps the infrared (IR) frame onto the synthetic-vision (SV)
frame of the head-up display, weighs the two images block by block by local
contrast, and mixes them per pixel. It processes the frame in vertical strips,
one pixel a cycle on a 120 MHz core clock, and is configured over AHB-Lite on a
66 MHz fabric clock. The same layout also runs at 133 MHz, a speed grade for
displays with about 11% more pixels a second (see *Speed grades*). The function is that of the sky130 part. On IHP SG13G2 the
same RTL is used, with memories, clock gates and synchronizers behind per-kit
wrappers.

This document is the specification. The port-level behaviour and the register
map are in *Fusion blender ports*, what the chip needs to place, feed and clock
the block in *Integration notes*, and the review of this plan in *Design
review*. The bit-exact reference model (``model/fusion_model.py``) follows this
document, and where the two disagree this document stands.

Frame geometry
==============

A frame is ``W`` x ``H`` output pixels, both multiples of 16, with
16 <= ``W`` <= 1280 and 16 <= ``H`` <= 1024. It is divided into blocks of
16 x 16 pixels, ``WB = W/16`` block columns and ``HB = H/16`` block rows, at
most 80 x 64 = 5120 blocks. The IR source frame is ``SW`` x ``SH`` pixels
(1 to 2047 each), stored as 16-bit words, ``SRC_STRIDE`` bytes a row, from
``SRC_BASE``. Only the low 14 bits of an IR pixel are used.

The frame is worked in strips of ``S = STRIP_BLOCKS`` output block columns
(a synthesis parameter, 7 to 10, 7 as built). Strip ``k`` owns block columns
``k*S`` to ``min(k*S+S, WB) - 1``. It also processes one halo block on each
side where the frame has one, so its processed block columns run from
``pb0 = max(0, k*S - 1)`` to ``pb1 - 1`` with ``pb1 = min(WB, k*S + S + 1)``.
There are ``ceil(WB/S)`` strips.

The order of work is strip by strip from the left, each strip from row 0 to row
``H - 1``, each row over the processed columns ``u = 16*pb0`` to
``16*pb1 - 1`` from left to right. One processed pixel is one IR sample and one
SV pixel. The SV input delivers exactly these pixels in this order, halo
columns included. The fused output carries only owned columns, in the same
order (strip, row, column).

For example, a 1280-pixel frame at ``S = 7`` has twelve strips. Strip 0
processes blocks 0 to 7 (128 pixels a row, no left halo), strips 1 to 10
process 144 pixels a row, and strip 11 owns blocks 77 to 79 and processes
blocks 76 to 79 (64 pixels).

Warp
====

Homography
----------

The host writes nine 32-bit two's-complement coefficients ``H0`` to ``H8``.
For an output pixel ``(u, v)`` the projective coordinates are, modulo 2^32::

    x' = H2 + u*H0 + v*H1        (Q15.16)
    y' = H5 + u*H3 + v*H4        (Q15.16)
    w' = H8 + u*H6 + v*H7        (Q1.30)

``warp_stepper`` holds the three values in 32-bit accumulators. At the start of
each processed row it loads them for ``u = 16*pb0`` (computed by
``frame_sequencer``), and for every issued pixel it adds ``H0``, ``H3`` and
``H6``. The add and the restart multiplexer form a one-cycle loop. Because all
arithmetic is modulo 2^32, stepping gives exactly the products above.

The host's map must be, at every output pixel, a rotation of at most 3 degrees
with scales of 0.9 to 1.1 along the output rows and columns and no shear. For
any other map the output is not specified, but the frame completes.

Divide
------

``warp_divide`` forms the source position with 8 fraction bits::

    wc  = clamp(w', 2^29, 2^31 - 1)              w between 0.5 and 2
    if wc >= 2^30:  m = wc,      e = 0
    else:           m = 2*wc,    e = 1           m in [2^30, 2^31)
    i   = (m >> 24) & 63                         seed index
    r0  = SEED[i] = floor(2^23 / (2*i + 129))    16 bits, about 1/m in Q0.16
    t   = (m * r0) >> 30                         17 bits
    r1  = (r0 * (2^17 - t)) >> 16                one Newton-Raphson step, Q0.16
    xq  = (x' * r1) >> (24 - e)                  Q.8, signed
    yq  = (y' * r1) >> (24 - e)

The seed table has 64 entries. The reciprocal is within 5 units of 2^-16 of ``1/m`` (the worst case is near
``w = 1.016``) but is not exactly monotonic, which is why ``yq`` is clamped
below. Note that the reset value of ``H8`` (1.0) gives ``r1 = 65532``, so the
default registers are close to, not exactly, the identity warp.

Row range
---------

Before a processed row ``v`` is issued, ``frame_sequencer`` divides the
projective coordinates of its two end pixels ``uf = 16*pb0`` and
``ul = 16*pb1 - 1`` exactly, in a small iterative divider::

    exact(n', v) = floor(n' * 2^22 / wc)         for n' = x' or y'

    ya = exact(y'(uf, v)),  yb = exact(y'(ul, v))
    ylo = min(ya, yb),  yhi = max(ya, yb)
    xlo = exact(x'(uf, v))
    rlo = max(0, ylo >> 8)
    rhi = min(SH - 1, (yhi >> 8) + 1)
    x0  = ((xlo >> 8) - 4) & ~3                  slot x origin, signed

A projective map keeps source rows straight, so the ends bound every pixel of
the row. Rows ``rlo`` to ``rhi`` are the row's source-row range, empty when
``rlo > rhi``. Every pixel's ``yq`` is clamped into ``[ylo, yhi]`` before it is
used, so every tap row lies in the range or outside the source frame. The
sequencer works two rows ahead of issue, so a row's range is known before its
first pixel is issued (finding DR-1).

Bilinear sample
---------------

With ``xi = xq >> 8``, ``fx = xq & 255``, ``yi = yq >> 8`` and ``fy = yq & 255``
the four taps are ``p00 = P(xi, yi)``, ``p10 = P(xi+1, yi)``,
``p01 = P(xi, yi+1)`` and ``p11 = P(xi+1, yi+1)``, where ``P(x, y)`` is the
source pixel when ``0 <= x < SW`` and ``0 <= y < SH``, else the ``BORDER``
register. The sample is::

    top = p00*(256 - fx) + p10*fx
    bot = p01*(256 - fx) + p11*fx
    ir  = (top*(256 - fy) + bot*fy + 32768) >> 16          14 bits

Line cache
----------

The IR rows live in a ring of 18 row slots of 224 pixels across four two-port
512 x 32 banks. A pixel of source row ``y`` at column ``x`` is in bank
``2*(y & 1) + (x & 1)``. Row ``y`` uses slot ``s = (y >> 1) mod 9`` of its two
banks, and each slot holds 56 words from word address ``56*s``. The slot's x
origin ``x0`` (a multiple of 4) is the one computed for the processed row that
caused the fill. Column offset ``c = x - x0`` (0 to 223) is held in word
``56*s + (c >> 2)``, low half (bits 13:0) when ``(c >> 1) & 1 = 0`` and high
half (bits 29:16) otherwise. The other bits are zero.

A slot is filled with up to seven bursts of 32 pixels (8 beats of 64 bits).
Burst ``b`` covers ``x0 + 32*b`` to ``x0 + 32*b + 31`` and is fetched only when
it overlaps ``[0, SW - 1]``, from byte address
``SRC_BASE + y*SRC_STRIDE + 2*(x0 + 32*b)``. Beat ``n`` of a burst holds four
pixels, the pixel at byte offset ``2*j`` in bits ``16*j + 15 : 16*j``, and is
written as one word into each of the two banks of the row's parity.

Taps that fall outside the source frame are never read from the ring. A tap
inside the frame must lie within its slot's 224 pixels. This holds for the
maps that *Homography* admits, at up to 10 blocks, and the testbench asserts it.

Issue and the eight-cycle window
--------------------------------

The stepper, divider and interpolator form one pipeline that never stalls
after issue. A pixel is issued only when every row of its processed row's
range is resident in the ring for the current strip, and the sample FIFO after
the interpolator has a free entry for it and for every sample already in
flight (credits). From the registered divided coordinate to the sample in the
FIFO is exactly eight cycles:

=====  ======================================================================
cycle  stage
=====  ======================================================================
0      divided coordinate registered (integer and fraction)
1      ring slot, bank word addresses and fractions registered
2      addresses at the bank pins; bank clock edge
3      bank data captured in registers beside the macro
4      pixel select from the words, border substitution
5      horizontal interpolation of both rows
6      vertical interpolation
7      rounding, sample written into the FIFO
=====  ======================================================================

Refills are written on bank port A and reads use port B. ``tile_fetch``
refills a slot only when no coordinate in the divider, at its output or inside
the window can still need the row it holds, and at least 8 cycles after the
last coordinate that needed it left the divider. So a bank never sees a read
and a write of the same address in one cycle, which the macros do not resolve.
At each strip start the ring is emptied once the previous strip's last
coordinate has left the window, and refilled for the new strip.

Ring capacity
-------------

At 10 blocks a processed row is 192 pixels. Its ends differ by
191 x 1.1 x sin 3 deg = 11.0 source rows, so with the bilinear taps it touches
up to 13 rows. The next row starts 1.1 rows lower while the old row's last
samples are in flight, so up to 15 rows are live at a row change, and the 18
slots leave 3 for prefetch (5 at 8 blocks). The x span is
191 x 1.1 x cos 3 deg + 1 = 211 pixels. With the origin 4 pixels left of the
row's left end, up to 3 pixels lost to alignment and about 1 pixel of drift
over the 15 rows that share a source row, the span fits the 224-pixel slot
with about 4 pixels to spare. A processed row brings 1.1 new source rows at
scale 1.1, so a row change needs up to 2 rows of 56 beats. Four bursts are
kept outstanding, which covers a frame-store latency of about 60 cycles at 10
blocks.

Number formats
==============

Every datapath value and its format. ``Qm.n`` is two's complement with ``n``
fraction bits unless it is marked unsigned. Every ``>>`` in this document is
an arithmetic shift (floor).

=====================================  =========================  ============
value                                  format                     bits
=====================================  =========================  ============
``H0`` to ``H5``, ``x'``, ``y'``       Q15.16                     32
``H6`` to ``H8``, ``w'``, ``wc``       Q1.30                      32
``m``                                  unsigned Q1.30             31
``r0`` (seed)                          unsigned Q0.16             16
``t``, ``r1``                          unsigned Q1.16             17
``xq``, ``yq``, ``ylo``, ``yhi``       Q16.8                      25
``rlo``, ``rhi``, ``x0``               integer                    12
``fx``, ``fy``                         unsigned Q0.8              8
IR pixel, tap, sample ``ir``           unsigned integer           14
SV pixel, output pixel                 unsigned integer           16
``li``, ``ls``, ``g``, means           unsigned integer           8
``Si``, ``Ss``                         unsigned integer           16
``Qi``, ``Qs``                         unsigned integer           24
``vi``, ``vs``                         unsigned integer           16
``p``, ``q``, weights                  unsigned integer           6
``a``, ``ma``                          Q4.8, held to +-4095       13
``b``, ``mb``                          Q13.8                      22
``U``                                  unsigned Q6.10             16
=====================================  =========================  ============

Statistics
==========

``pixel_join`` pairs each IR sample with its SV pixel. For every processed
block ``block_stats`` accumulates, over its 256 pixels, with ``li = ir >> 6``
and ``ls = sv >> 8`` (8 bits each)::

    Si = sum li     Qi = sum li^2     Ss = sum ls     Qs = sum ls^2

At the block's last pixel it forms::

    mi = Si >> 8            vi = (Qi >> 8) - mi*mi
    ms = Ss >> 8            vs = (Qs >> 8) - ms*ms
    p  = 32                              if vi + vs = 0
    p  = min(63, floor(64*vi / (vi + vs)))   otherwise

``p`` is the raw IR weight and ``g = ms`` is the guide. Both are written into
the statistics memory, which holds block rows ``r - 1`` and ``r`` of the strip
in flight (two words a block, the second holding the filter's coefficients).
The accumulators are registers, one set per processed block column
(``S + 2``), each behind its own clock gate.

Guided filter
=============

When the last pixel of block row ``r`` of a strip has been accumulated,
``guided_filter`` refines the row's weights with one time-shared multiplier and
one divider. Blocks are indexed ``j = 0`` to ``n - 1`` over the strip's
processed columns. The window of block ``j`` is ``J x R`` with
``J = {j-1, j, j+1}`` clipped to ``[0, n-1]`` and ``R = {r-1, r}``, or
``{r}`` at ``r = 0``. ``N`` is the number of blocks in the window. The window
is causal in rows, so one block row of pixel delay is enough. Division
``tdiv(a, b)`` truncates toward zero.

Pass 1, for every processed block::

    Sg, Sp, Sgg, Sgp = sums of g, p, g*g, g*p over the window
    num = N*Sgp - Sg*Sp
    den = N*Sgg - Sg*Sg + N*N*EPS
    a   = 0 if den = 0 else clamp(tdiv(256*num, den), -4095, 4095)     Q.8
    b   = tdiv(256*Sp - a*Sg, N)                                       Q.8

``a`` and ``b`` of row ``r`` are kept in the statistics memory for row
``r + 1``, in the block's second word with a copy of ``g`` so that pass 2
reads one word a block.

The statistics memory holds only two block rows, so the results of row
``r + 1`` would overwrite row ``r - 1`` while pass 1 of row ``r`` may still
read it (pass 2 of the row before waits for blend, and blend waits for the
sink). ``pixel_join`` therefore holds a block's last pixel until pass 1 of the
previous block row is done. On the workload at full rate this never stalls.
It costs a few hundred cycles at some strip changes where a narrow strip
follows a wide one.

Pass 2, for every filtered block (owned blocks and the right halo)::

    ma = tdiv(sum of a over the window, N)
    mb = tdiv(sum of b over the window, N)
    q  = clamp((ma*g + mb + 128) >> 8, 0, 63)

Damping against last frame's weight ``wp`` from the weight memory::

    wd = wp + (((q - wp)*D + 8) >> 4)      when the weights-valid flag is set
    wd = q                                 otherwise

with ``D = min(DAMP, 16)``.

Halo rules (finding DR-8)
-------------------------

Only owned blocks are written to the weight memory. The left halo block is not
filtered: its weight is read from the weight memory, where the previous strip
wrote it in this frame. The right halo block is filtered and damped against
the memory's value, which is still last frame's, and is not written. So every
block is damped once a frame, against last frame's value.

Weight memory
-------------

``u_weight_ram`` holds one 6-bit weight for every block of the frame, ten a
64-bit word, in frame order: block ``b = r*WB + i`` is in word ``b / 10``,
bits ``6*(b mod 10) + 5 : 6*(b mod 10)``. A weight is written by reading the
word, replacing its field and writing the whole word back, on both kits. The
bit mask is tied on, because the sky130 replacement has only byte enables
(finding DR-10).

The weights-valid flag (finding DR-2) is cleared by ``rst_n``, by a new
register set whose frame width or height differs from the previous one, and is
set when a frame completes. While it is clear, damping passes ``q`` through,
so a frame never reads a weight that no earlier frame wrote. Because a frame
cut by ``rst_n`` clears the flag, an abandoned frame is covered too.

Blend
=====

Weights of block row ``r`` (own blocks and both halos) reach ``blend`` when
the filter is done. ``blend`` keeps the rows ``r - 1`` and ``r`` and mixes the
owned pixels of block row ``r`` as they leave the pixel delay. The filter holds
row ``r + 1`` until ``blend`` has taken the last pixel of row ``r``
(finding DR-12).

For an owned pixel at column ``u`` and row ``v`` in block ``i = u >> 4`` with
``o = u & 15``, ``y = v & 15`` and ``r = v >> 4``::

    o < 8:   jl = i - 1, jr = i,     fh = 2*o + 17
    o >= 8:  jl = i,     jr = i + 1, fh = 2*o - 15
    jl := i if jl < 0;   jr := i if jr >= WB
    fv = 2*y + 1
    Wa = weights of row r - 1 (row r when r = 0),  Wb = weights of row r
    U  = (Wa[jl]*(32 - fh) + Wa[jr]*fh)*(32 - fv) + (Wb[jl]*(32 - fh) + Wb[jr]*fh)*fv
    out = (4*ir*U + sv*(65536 - U) + 32768) >> 16

Horizontally the weights are interpolated between block centres, vertically
between block rows ``r - 1`` and ``r`` (row ``r + 1`` does not exist yet).
``U`` is at most 64512, so a weight of 63 gives the IR image 63/64 of the mix.

Pixel delay
===========

The owned pixel pairs (IR 14 bits and SV 16 bits) wait in a circular FIFO
across four single-port 512 x 64 macros, two pairs a word, 4096 pairs. It must
hold one block row of owned pixels and what arrives while the filter works:
16 x 160 + 160 = 2720 pairs at 10 blocks. When it is full the SV input and the
warp issue stall. The filter for row ``r`` needs only row ``r``'s statistics,
which are complete before the FIFO can fill, so a stall never blocks it.

Frame control
=============

The core runs frames from a shadow copy of the register set. A set is taken
only between frames, when the previous frame's last weight is written and its
last output pixel accepted, so a frame never filters or blends with a
mix of two sets (finding DR-11). After taking a set, the core runs
``FRAME_COUNT`` frames back to back and then idles. A set committed while
frames run is taken at the next frame boundary and replaces the frames left of
the old set. A frame completes when its
last output pixel is accepted and its last weight is written. The frame
sequencer, the filter and the delay FIFO run across strip boundaries, so a
strip costs only its ring refill. With four bursts outstanding and a frame
store latency of 40 cycles the ring fills at about 0.63 beats a cycle, so a
refill takes about 240 cycles without rotation and about 1,100 cycles at
3 degrees and scale 1.1.

Register crossing (finding DR-5)
--------------------------------

A write of 1 to ``CTRL.COMMIT`` checks the live registers. If the frame size is
legal, the live registers are copied into a holding set and a copy-pending flag
is set. The holding set is not reset by ``hresetn`` and no AHB write reaches
it. One ``hclk`` cycle after the copy the request rises. The core takes the
holding set into its shadow registers, at a frame boundary, on the synchronized
request, and raises the acknowledge. The request falls when the synchronized
acknowledge is seen, which clears copy-pending, and the acknowledge falls when
the core sees the request low. ``hresetn`` clears copy-pending and the request,
so a copy cut short by a reset is never offered to the core (finding DR-13).
A commit while a copy is pending or the handshake is still closing is refused
and sets only ``STATUS.COMMIT_LOST``, whatever the frame size (*Fusion blender
ports*, Status). Otherwise a commit with an illegal size sets
``STATUS.SIZE_ERROR`` and starts nothing.

Resets
======

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the core clock domain. ``test_mode`` bypasses the synchronizer.
``hresetn`` is used as the fabric delivers it, released on an ``hclk`` edge, so
an AHB transfer in the first cycle after its release is taken (finding DR-6).

+-----------------+----------------------------------------------------------------+
| reset           | effect                                                         |
+=================+================================================================+
| ``rst_n`` alone | The core drops its frame and idles. Its shadow set, frame      |
|                 | count and weights-valid flag clear. The register file keeps    |
|                 | its values and shows ``STATUS.CORE_RESET``. A set that         |
|                 | ``COPY_PENDING`` still shows once ``rst_n`` has been low       |
|                 | for four ``hclk`` cycles, or that is committed later in        |
|                 | the reset, is taken after the release. Any other set is        |
|                 | cleared with the shadow registers.                             |
+-----------------+----------------------------------------------------------------+
| ``hresetn``     | The registers return to their defaults, copy-pending and the   |
| alone           | request clear. The core finishes the frames of its shadow set. |
+-----------------+----------------------------------------------------------------+
| both            | Everything idles with default registers.                       |
+-----------------+----------------------------------------------------------------+

No port accepts a transfer while the logic behind it is in reset:
``fetch_rsp_ready``, ``sv_ready``, ``out_valid`` and ``fetch_req_valid`` are
low while the core is in reset. ``rst_n`` is the reset of the whole core-clock
neighbourhood, the frame-store controller, renderer and symbology mixer
included, because the ports carry no frame marker and no burst tag (finding
DR-4).

Minimum reset length
--------------------

``rst_n`` must be low for at least 16 ``clk`` cycles (133 ns) and 4 ``hclk``
cycles, whichever is longer. That covers the core's reset synchronizer, the
status synchronizers into ``hclk`` and the acknowledge's return.
``hresetn`` must be low for at least 8 ``hclk`` cycles (121 ns), with ``hclk``
running. In that time a
request dropped by the reset is seen low by the core within 3 ``clk`` cycles
and its acknowledge, if raised, falls and reaches the ``hclk`` side within 2
``hclk`` cycles more (55 ns in all). The acknowledge synchronizer is therefore
not reset by ``hresetn``. From release 2.2 neither are the synchronizers of
``CORE_RESET``, ``BUSY`` and ``WEIGHTS_VALID``: ``hresetn`` alone leaves the
core as it is, and in its 8 cycles ``hclk`` fills both stages with the core's
levels, so ``STATUS`` shows them from the first transfer after the release.

Clocks and test
===============

``clk`` (120 MHz) and ``hclk`` (66 MHz) are asynchronous. Single bits cross
through ``sync_cell`` and the register set through the handshake above. In
scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high.
Every flip-flop is a scan flip-flop in the layout, stitched by location into
eight chains, seven on ``clk`` and one on ``hclk``. Clock gates are
``clock_gate`` wrappers with ``scan_en`` on their test enable. They gate each
statistics accumulator column, the register file and the pipeline registers of
each unit.

Floorplan
=========

The die is exactly 3:2. Its core is sized from the synthesized area at 53%
utilization, counting the standard cells with their growth from the scan
flip-flop swap, 25,000 um2 kept for the SRAM hold buffers, and the macros. The
margins, 26.88 um east and west and 26.46 um north and south, hold the Metal5
and TopMetal1 core ring, which takes 16 um of each. They are whole sites (0.48
um) and rows (3.78 um) from the die's corner, so tracks at zero offset line up
with the sites. On that grid only every sixteenth row count gives a die of
exactly 3:2, and the floorplan takes the one of those counts whose
utilization, hold room included, lies nearest 53%. For the current netlist
that is 450 rows. The neighbouring counts, 434 and 466 rows, would give 57.0%
and 49.5%.

=====================================  ======================================
figure                                 value
=====================================  ======================================
standard cells after synthesis         689,209 um2
growth from the scan flip-flop swap    106,861 um2
room for SRAM hold buffers             25,000 um2
macros (4 x 150,650 + 6 x 150,102)     1,503,215 um2
core, 450 rows of 5,369 sites          2577.12 x 1701.00 um (4,383,681 um2)
die                                    2630.88 x 1753.92 um (4,614,353 um2)
utilization at the floorplan           52.5% (53.0% with the hold room)
=====================================  ======================================

The macros follow the data flow. The fetch port and the line cache sit north.
The four banks and the two filter memories form two rows, N1 flush with the
north edge (R0, pins facing south) and N2 below it (MX, pins facing north), so
both rows face a 150 um channel that holds the bank address and data
registers, the interpolator and the filter's memory side. In each row the two
banks stand at the core's west edge with a 120 um gap between them, and the
filter memory (statistics in N1, weights in N2) is flush with the east edge.
The gaps line up in N1 and N2 and are the only vertical routes into the
channel, because Metal1 to Metal4 are blocked over the macros and Metal5 runs
east-west. The fetch pins sit above the N1 gap between banks 0 and 1. The
pixel delay memories form a 2 x 2 block in the south-east corner, S1 flush with
the south edge (MX) and S2 above it (R0), with 120 um between the two columns
and a 120 um channel between the rows for the FIFO's registers. The
south-west, free of macros, holds the clock entry, the AHB register file and
the crossings by the west pins. Every macro has a 10 um keep-out.

A bank (two-port 512 x 32) is 685.49 x 219.77 um and a single-port 512 x 64
memory is 784.48 x 191.34 um. Across the core, a north row needs two banks, a
memory and two 120 um gaps, which is 2395.46 um of the 2577.12 um, so the gap
between bank 1 and the filter memory grows to 301.66 um. The south-east block
is 2 x 784.48 + 120 = 1688.96 um wide and leaves 888.16 um for the south-west.
From the north edge down, the rows and channels stack as follows:

======================================  ===========
band                                    height (um)
======================================  ===========
N1 banks                                219.77
north channel                           150.00
N2 banks                                219.77
middle band, warp and blend logic       608.78
S2 delay memories                       191.34
delay channel                           120.00
S1 delay memories                       191.34
core                                    1701.00
======================================  ===========

The filter memories are 28.43 um lower than the banks and sit flush with the
north edge and with the top of N2, so the channel is 178.43 um high beside
them. The middle band carries the paths between the north rows and the
south-east block, and the floorplan stops if it comes out narrower than the
150 um north channel.

================================  =======  ===========================================
port group                        side     place
================================  =======  ===========================================
``fetch_*``                       north    above the N1 gap between banks 0 and 1
``sv_*``                          west     between the south-east block and row N2
``h*`` (AHB, ``hclk`` included)   west     south of the SV pins
``out_*``                         east     between the south-east block and row N2
``scan_*``, ``test_mode``         south    west of the delay memories
``clk``, ``rst_n``                south    within 45 um of the south-west corner
================================  =======  ===========================================

Pins on the north and south edges are on Metal2, and those on the east and west
edges on Metal3. Signals route on Metal1 to Metal5. Nothing is drawn on
TopMetal2, which is the chip's.

Power grid
==========

The standard-cell rails are on Metal1. Metal5 straps 1.2 um wide run
east-west every 22 rows (83.16 um) for each net, each over a rail of its own
net and joined to it by cuts every 9.6 um, so the rails' via stacks to
TopMetal1 stay free. TopMetal1 straps 2.2 um wide run north-south every
75.6 um for each net and are the block's supply pins. The first ``VSS`` strap
is centred 13.6 um past the core's west edge, and each ``VDD`` strap lies
37.8 um east of a ``VSS`` strap. A ring of 5 um lines 2 um apart on Metal5 and
TopMetal1 surrounds the core, 4 um outside it. Metal5 straps 2.2 um wide every
40 um cross the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` (tied to ``VDD``) and
``VSS!`` pins.

The chip feeds each TopMetal1 strap where one of its own TopMetal2 straps of
the same net crosses it. The drop analysis assumes chip straps running
east-west every 150 um for each net, ``VDD`` 75 um from the block's south edge
and ``VSS`` halfway between two ``VDD`` straps (*Integration notes*, Power).
The block is allowed 1.5% of the 3% drop limit, and the chip's grid the rest.

Clocks
======

``clk`` enters at the south-west corner, beside the chip's clock root, while
the cache banks and most flip-flops sit north. The tree's insertion delay must
stay within 3.0 ns and its skew within 0.6 ns at every corner, to match the
neighbours on that root. The budget is 1.2 ns for the trunk from the pin to a
root near the die's centre and 1.5 ns below it. The tree uses clusters of at
most 8 sinks (the cells' fanout limit) and is bounded to 0.15 ns of skew. The
5% derates add about a tenth of the insertion delay (about 0.2 ns) to the skew
that the timer reports, so the bound is a quarter of the limit. The tree
reaches the north channel through the gaps of row N2 and never runs over a
macro. A trunk of ``sg13g2_buf_16``, one every 720 um of Manhattan distance
on the line from the pin to the centre (four on the current outline), carries
``clk`` to the root with double width and spacing. It is placed by script and
checked to stay off the macros. Each clock gate is first moved to the mean
position of the registers it clocks, so that its tree starts among them
rather than beside its enable logic (runs 009 and 010). The trees behind the
gates are then built first, so that the tree above them counts their latency
in. Each SRAM's clock pins then get a buffer of their own, which taps the tree
higher up so that the macro is clocked ahead of the registers that take its
read data (see *Speed grades*). ``hclk`` has its own tree in the south-west.

Timing budgets
==============

At the slow corner (1.08 V, 125 C) with 5% variation and 0.25 ns of
uncertainty a ``clk`` stage has 8.083 ns less the flip-flop's setup. Hold is
checked with 0.05 ns of uncertainty. The coordinate step loop (one 32-bit add
and the restart multiplexer) must fit in one stage. A bank read takes 6.55 ns
from the clock, 6.9 ns with variation, which leaves about 1.2 ns for wire,
setup and skew (0.35 ns at 133 MHz), so the bank data pins feed a register
placed at the pins with no logic in between. The SRAM inputs need about 1.1 ns of hold at slow and
0.42 ns at fast, against about 0.35 ns of clock-to-output, so delay cells are
placed at those pins and repaired at the slow and fast corners together
(finding DR-3). Port budgets count from the mean clock arrival at the
registers: 4.2 ns on the fetch port, 3.3 ns on the SV input and the fused
output, and 6.0 ns on AHB against ``hclk``, leaving 3.9 to 8.9 ns inside the
block.

The block is flat, so timing across a hierarchy does not apply.

Speed grades
============

The block is built and signed off at two core clock rates from one layout.
The 120 MHz grade is the specified one. The 133 MHz grade (``clk`` at 7.5 ns)
serves a display with about 11% more pixels a second. Every other target is
the same at both rates: ``hclk``, scan shift at 25 MHz, the port budgets, the
clock tree's insertion delay and skew, the outline and pins, the layers, the
IR drop, DRC and LVS, the throughput of the workload in cycles, the ten SRAMs,
the cell ceiling, the frame comparison and both proofs. The fetch port keeps
its 4.2 ns outside the block, so its paths have 3.3 ns inside at 133 MHz.

=======================================  ==============  ==============
figure                                   120 MHz         133 MHz
=======================================  ==============  ==============
``clk`` period                           8.333 ns        7.5 ns
stage after uncertainty                  8.083 ns        7.25 ns
SRAM read, clock to data, 5% derate      6.7 to 7.2 ns   6.7 to 7.2 ns
fetch paths inside the block             4.133 ns        3.3 ns
=======================================  ==============  ==============

The SRAM read sets the floor. The kit's slow Liberty gives 6.42 to 6.86 ns from
the clock to the read data over its table. With the late derate, the scan
flop's setup of about 0.33 ns and the 0.25 ns uncertainty, a read into a
register beside the macro needs about 7.3 ns with no clock skew. Logic after
the read cannot help, because the capture register already sits at the
macro's pins. So each macro is clocked ahead of its capture registers. After
the tree is built, the macro's clock pins get a buffer of their own, tried on
each tree net above the macro's leaf and at four sizes, and kept where the
pins arrive closest to 0.3 ns before the mean arrival of the macro's capture
registers. The buffer sits beside the tree buffer that it taps. The SRAM
inputs give up that time, and they keep over 1.4 ns of setup slack at 7.5 ns.
Hold into the SRAMs becomes easier, since their clock comes earlier. The skew
limit of 0.6 ns counts the SRAM clock pins, so the lead also moves the early
end of the insertion range, and 0.3 ns leaves room for the registers' own
spread.

Currents scale with the clock rate, so the electromigration margins of the
grid and the clock nets are judged at 133 MHz as well (*Integration notes*,
Power and reliability).

Layout flow
===========

The layout runs one script a stage after synthesis: floorplan, scan swap,
power grid, global placement, scan stitching, detailed placement, clock tree,
repair, global route, detailed route, ECO and fill. Filler cells go in last,
on the routed and repaired block. The GDS and the hand-off views are written
from the filled database, and sign-off runs on that final database, its GDS
and its netlist.

The ECO stage repairs setup and hold on the routed block. It times on its own
extraction, or on sign-off's parasitics when the ``eco-loop`` target runs it,
and routes again only the nets of cells that it added, removed, resized or
moved. When it changes nothing, its log says "nothing to fix" and the routed
block goes on unchanged.

=====================================  ==============================  ==========================================
setting                                value                           reason
=====================================  ==============================  ==========================================
placement density                      0.60
repair corners                         slow and fast, together
setup margin, repair                   0.05 ns
setup margin, global route and ECO     0
hold margin, repair and global route   0.1 ns                          hold into the SRAMs must survive
                                                                       extraction
hold margin, ECO                       0.03 ns                         on sign-off's parasitics 0.1 ns would pad
                                                                       hundreds of paths that already meet
routing capacity taken off             Metal1 30%, Metal2 65%,         Metal2 and Metal3 carry most pin access
                                       Metal3 50%, Metal4 and
                                       Metal5 15%
antenna repair                         ``sg13g2_antennanp`` diodes,
                                       ratio margin 30%
filler cells                           ``sg13g2_fill_1``, ``_2``,      the kit's decap cells break Metal1
                                       ``_4`` and ``_8`` only          spacing at the cell edges
=====================================  ==============================  ==========================================

Functional ECO 1: AHB error response (release 1.2)
==================================================

Release 1.2 changes the AHB slave so that a transfer to an unmapped word, or a
write that is not an aligned 32-bit word, gets the two-cycle ERROR response of
AHB-Lite, and so that ``STATUS`` bit 6, ``BUS_ERROR``, keeps a record of it.
*Fusion blender ports* gives the behaviour. Nothing else changes: the core,
the register set, the streaming ports and the pins stay as in release 1.1.

The change is made as an ECO on release 1.1's filled layout, not as a new
layout. ``rtl/`` and ``tb/`` stay as released, so ``make`` still rebuilds 1.1
exactly. The RTL change (``eco/rtl.patch``) and the testbench change
(``eco/tb.patch``) are applied to a copy in ``build/eco1/src``, and the patched
RTL is synthesized with the release's script at 7.5 ns, for IHP and for the
sky130 reference.

What changed is found, not assumed. The equivalence checker compares release
1.1's synthesized netlist with the patched one (``make eco1-diff``) and names
the registers whose next state differs and the registers without a partner:

=========================================  ==========================================
register                                   change
=========================================  ==========================================
``u_ahb_regs.hreadyout``                   next state was constant, now the response
``u_ahb_regs.hresp``                       next state was constant, now the response
``u_ahb_regs.hrdata[6]``                   ``STATUS`` read gains ``BUS_ERROR``
``u_ahb_regs.bus_error``                   new
=========================================  ==========================================

No write enable and no clock gate's enable changed. Release 1.1 already
dropped narrow and unaligned writes, and an unmapped word selects no register,
so the write path needs nothing new.

The ECO script (``eco/eco1_*.tcl``) then works on the database in four steps:

1. Netlist. The fan-in cones of those four registers are taken from the
   patched netlist back to register outputs and input ports (``eco/cones.py``)
   and copied in under ``eco1_`` names. Each cone input is joined to the
   register's output, or to the nearest net of the input port's buffer tree.
   Where such a net already drives eight loads, the fanout limit, a new buffer
   takes the load nearest the copies and the copies' pins. The old next-state
   logic is swept back from the changed registers' D pins while it has no
   other load. The new flop is a scan flop. Its clock pin goes to an ungated
   leaf of the ``hclk`` tree, because the patched netlist clocks it from
   ``hclk`` through no clock gate. The register file's gated branch would give
   it edges only in a write's data phase. It joins chain 7 between the two
   neighbours on that leaf whose link it lengthens least.
2. Placement. Cells of the start stay where they are. A new cell goes to the
   nearest run of free sites that no cell of the start takes and that lies
   under no Metal1, Via1 or Metal2 of a held net, with one free site on each
   side. Only the fillers under new cells are removed, and the sites left free
   next to them get fillers of their own.
3. Routing. The router loads existing wires but moves them to make way, so in
   a scratch copy every net that the ECO does not name becomes a special net,
   whose wires the router leaves alone. The named nets are routed there, and
   ``eco/splice_routes.py`` puts their routes beside the start's own wiring.
4. Checks. The spliced layout is read back, checked for placement, antennas,
   wiring and design rules, and timed on its own extraction. The script stops
   if a register that the ECO feeds misses setup or hold.

The targets follow from the netlist step, which is fixed by the equivalence
run's list and the start database, before any placement or routing:

===================================  ========  =============================================
figure                               target    how it is derived
===================================  ========  =============================================
cells added                          192       185 cone gates, the new flop, 6 buffers at
                                               nets at the fanout limit
cells removed                        12        the old ``STATUS`` bit-6 read path (11 gates)
                                               and the tie cell of ``hreadyout`` and ``hresp``
cells moved or resized               0         existing cells are held
nets routed again                    290       every net that is new, removed or has other
                                               pins, the ``hclk`` leaf and chain-7 links
                                               included
``clk`` nets changed                 0         the SRAM clock lead and the skew room rest on
                                               the present ``clk`` tree
chain 7                              884       one more than release 1.1's 883
===================================  ========  =============================================

Fillers are not counted in the first two rows. The fillers taken out and put
in are listed in the run record. Every figure of release 1.1 (slack, skew and
insertion delay, IR drop and EM margins) is to be met again, and any that
worsens is given in the run record with its cause.

Spare cells for metal-only changes (release 1.3)
================================================

The part is built for twenty years, and once its masks are made a fix that
needs only metal masks keeps the qualified base layers. Such a fix can only
rewire gates that already sit in the base, and release 1.2 has none: every
free site holds a filler. Release 1.3 adds islands of spare cells into free
sites of release 1.2's filled layout, as ECO 2, and changes nothing else. From
release 1.3 on the base layers are frozen, and any later change is metal-only.

Island contents
---------------

Every island holds the same 17 spare cells and five tie cells. The mix follows
the kinds that the synthesized netlist uses most (44,354 cells):

=======================  =====  ======================  ===========================================
cell                     count  in the netlist          for
=======================  =====  ======================  ===========================================
``sg13g2_sdfrbpq_1``     2      7,288 (as dfrbpq_1)     a state bit: the design's scan flop with
                                                        asynchronous reset
``sg13g2_nand2_1``       2      3,594                   any small function
``sg13g2_nor2_1``        2      2,654                   any small function
``sg13g2_o21ai_1``       1      4,012                   a gate in front of an existing condition
``sg13g2_a21oi_1``       1      2,186                   a gate in front of an existing condition
``sg13g2_xnor2_1``       1      2,246                   compare and parity
``sg13g2_xor2_1``        1      1,297                   compare and parity
``sg13g2_mux2_1``        1      83                      a select or a hold
``sg13g2_and2_1``        1      725                     enables
``sg13g2_or2_1``         1      671                     enables
``sg13g2_inv_2``         2      164 (5,457 inv_1)       polarity
``sg13g2_buf_4``         1      69                      drive
``sg13g2_buf_2``         1      1,201                   drive; planned as a clock tap buffer
``sg13g2_tielo``         5                              holds every spare input low, 8 at most each
=======================  =====  ======================  ===========================================

We kept the planned mix of 16 logic and state cells, since the netlist's
leading kinds (``o21ai``, ``nand2``, ``nor2``, ``xnor2``, ``a21oi``) are all in
it, and added one ``sg13g2_buf_2``. It was meant as the buffer that a spare
flop would take its clock through from an earlier clock net, which the trials
ruled out (see Taps below), so it is one more spare buffer. The 39 inputs of an island need five
``sg13g2_tielo`` cells. No input is held high, so there is no ``sg13g2_tiehi``.

Every spare input is tied low by a tie cell of its own island: D, SCD, SCE,
CLK and RESET_B of each spare flop, so that its output sits at 0, and every
gate's inputs. Spare outputs are left open. Spare cells, ties and tie nets are
named ``spare_iNN_*``, and the fill cells put beside them ``eco2_fill_*``. No
spare flop is on a scan chain, and no clock pin of one is on a clock tree.

Free sites
----------

A spare cell goes only on sites that no cell of release 1.2 takes and that no
held Metal1, Via1 or Metal2 shape crosses, widened by the larger of the two
layers' spacing (0.21 um), with one free site each side. The rule applies to
the whole footprint, not only the pins, so a ``sg13g2_sdfrbpq_1`` needs a run of
37 clear sites. A later metal change can then reach every pin, and the tie
nets route without moving other wiring. Fillers are removed only under new
cells, and fill goes into the sites left beside them.

Grid
----

``make eco2-plan`` derives the islands from release 1.2's layout
(``eco/eco2_survey.tcl``, ``eco/islands.py``). The survey maps the free sites
of every row under the rule above and the place of every functional
flip-flop. Candidate island centres lie on a 20 um grid over the core. They
are taken greedily by the number of flip-flops within 180 um that still have
no island, an island is built on the free sites nearest its candidate, and its
coverage is judged again from its real centre (the mean of its 22 cells'
centres) with the 200 um limit, Manhattan, cell centre to island centre.
Islands that others make redundant are then dropped. Nothing else is added.

The derivation gives 65 islands: 34 in the middle band, 13 in the north
channel, 7 in the south-west, 7 in the delay channel and 4 in the north rows.
That is 1,105 spare cells and 325 tie cells, 1,430 cells and 20,403 um2, about
0.5 points of the core's utilization.

Every functional flip-flop has an island within 200 um except 166, in the
north channel between x = 1545 um and 1910 um and in the gap of row N2 beside
it. That part of the channel carries the vertical Metal2 of the banks' and
filter memories' pins, and the survey finds no run of 37 clear sites in it or
in the N2 gap (the longest there are 27 sites). For those flops the planner adds
islands at the nearest candidates that can be built, farthest flop first, and
none can be built nearer. The largest distance is 288.1 um, and 262.7 um for
the flops of the north channel itself. This is open in ``signoff/pending``.

Taps
----

A spare flop is of use only if metal alone can clock it, reset it and put it
on a chain. The ``clk`` sinks spread from 1.343 ns (the earliest SRAM clock) to
1.871 ns at the slow corner, so the skew limit of 0.6 ns leaves 72 ps, and a
tap that adds wire and a pin to a clock net delays every sink below it.
Each spare flop therefore gets designated taps before the base freezes:

* a clock tap, an ungated leaf of its domain's clock tree (a net that drives
  flip-flops only, with no clock gate above it and no SRAM clock pin), with
  room under the fanout limit of 8;
* a reset tap with room: a net of the core's synchronized reset tree (behind
  ``u_reset_sync``) for ``clk``, or of the ``hresetn`` tree that the register
  file's flops take for ``hclk``, which has no synchronizer of its own (DR-6);
* a ``scan_en`` tap with room.

Only nets of the root's own polarity count. In an island near the register
file the second spare flop belongs to ``hclk``, elsewhere both belong to
``clk``.

A clock tap must keep, by estimate, the skew within 0.6 ns less a margin
(45 ps at slow, 30 ps typical, 20 ps fast) at every corner, with every tap
chosen before it counted. With 20 ps at slow a trial came out at 0.600 ns. The estimate adds to the tap net the wire, taken
as the Manhattan distance to its nearest pin at 0.15 fF/um, and the clock pin.
The delay that this adds to every sink below the net comes from the driver's
resistance, which the timer gave as 0.8 ps/fF for a ``sg13g2_buf_4`` leaf and
4.3 ps/fF for a ``sg13g2_buf_1`` at slow (rounded up to 0.9 and 4.5). The
first tap trial moved sinks about twice as far as that, because a slower edge
on a loaded net also slows every buffer below it, so the estimate doubles it.
The spare flop's own arrival adds the wire as a distributed line. The same
delay must stay within the hold slack of the flops below at the fast corner
less 15 ps, and within the setup slack of the paths that they launch at
7.5 ns less 50 ps. No clock net takes more than 40 fF from the taps, and no
tap wire is longer than 400 um, since its slew would break the clock pin's
limit. The two spare flops of an island share a tap net where they can.
Nets above the leaves are not tapped: in the fourth trial a tap on a net
that drives ``sg13g2_buf_1`` stages moved the leaves below it by 114 ps,
twice the estimate, because the slower edge passed through every buffer
below. The island's ``sg13g2_buf_2`` was meant for a tap from such an earlier
net, so no tap uses it now, and it stays a spare buffer.

A reset tap is the nearest net of the domain's reset tree within 200 um that
a ``sg13g2_buf_4`` or stronger drives and that no other spare flop takes (two
may share a net that a ``sg13g2_buf_8`` or stronger drives). The delay of its
wire on the flops below the net, and the spare flop's own clock where it comes
earlier than the latest ``clk`` sink, must leave 0.5 ns of their recovery
slack at 7.5 ns. The core's reset tree is about 30 buffers deep, many of them
``sg13g2_buf_1`` at fanout 8, and taps along one of its paths add up: in the
trials six spare flops on one weak net missed recovery by 0.71 ns at 133 MHz,
and one tap a net on weak nets by 1.40 ns at 120 MHz. A ``scan_en`` tap is the
nearest net with room, never the port's own net, a net that a
``sg13g2_buf_1`` drives counting 100 um farther.

Of the 130 spare flops, 31 get a clock tap on 25 leaves (3 of the 11 on
``hclk``), a median of 89 um away and 245 um at most. Every spare flop has a
``scan_en`` tap (median 34 um, 161 um at most), and 36 have a reset tap
(median 119 um, 200 um at most). That leaves 15 spare flops that metal alone
can clock, reset and put on a chain, on 12 of the 65 islands (8 in the middle
band, 5 in the north channel, 2 in the delay channel), 1 of them on
``hclk``. The others keep the pins without a tap tied, and using them would
need a new buffer in the base. Only 28 ungated ``clk`` leaves and 3 ungated
``hclk`` leaves have room, most registers sit behind clock gates, the skew
room at slow is soon spent, and few reset nets are strongly driven. Both shortfalls are open in
``signoff/pending``. No tap is at the fanout limit before the joins, so no
island needs a second buffer for one.

The island list (``build/eco2/flow/reports/islands.json``) gives each island's
place, cells, ties and taps, and each spare flop's reset source.
``reports/taps.txt`` gives the taps alone.

The tap trial
-------------

Before release, ``make eco2-trial`` joins every spare flop to its designated
taps in a copy of release 1.3's database (CLK to the clock tap or to the
island buffer's output, RESET_B and SCE to theirs), routes only the changed
nets, extracts the copy and runs the own clock-tree check and sign-off's
slack, clocks, electrical and crossings checks at both rates. The trial is a
check of the base and is never released.

Building it
-----------

ECO 2 works as ECO 1 does. The start is release 1.2's filled database
(``build/eco1/flow/fill.odb``), the one that its sign-off read. ``rtl/``,
``tb/``, the constraints and the scripts and design files of releases 1.1 and
1.2 do not change, so the synthesized netlist is release 1.2's.

1. ``eco/eco2_spares.tcl`` makes the cells of the island list on their
   planned sites, takes out the fillers under them, fills the sites left
   beside them and connects the tie nets.
2. ``eco/eco2_route.tcl`` routes the tie nets in a scratch copy in which every
   other net is special wiring, and ``eco/splice_routes.py`` puts their routes
   beside release 1.2's wiring, so no ``clk`` or ``hclk`` wire changes.
3. ``eco/eco2_final.tcl`` reads the spliced layout back, checks placement,
   antennas, wiring and design rules, checks every island cell against the
   plan, writes the scan chains and times the layout on its own extraction.

The targets follow from the island plan before the layout run:

===================================  ========  =============================================
figure                               target    how it is derived
===================================  ========  =============================================
cells added                          1,430     65 islands of 17 spare and 5 tie cells
cells removed, moved or resized      0         every cell of release 1.2 is held
nets routed again                    325       the tie nets, five an island
``clk`` and ``hclk`` nets changed    0         the spare flops' clock pins are tied
scan chains                          as 1.2    no spare flop is on a chain
===================================  ========  =============================================

Fill cells are not counted. Every figure of release 1.2 is to be met again,
and any slack, skew or EM figure that worsens is given in the run record with
its amount and cause.

Metal-only ECO 3: the ID register (release 1.4)
===============================================

Release 1.4 adds the read-only ``ID`` register at 0x008 (see the interface
specification) by metal alone, on release 1.3's filled database
(``build/eco2/flow/fill.def``). Only spare cells of the islands are used, and
no cell is added, removed, moved or resized, fill included. The RTL, model and
testbench changes are ``eco/id_rtl.patch``, ``eco/id_model.patch`` and
``eco/id_tb.patch``, applied after release 1.2's patches to a copy in
``build/eco3/src``. This record is the procedure that the next metal-only
change follows.

The patch
---------

``make eco3-patch`` derives the patch before any layout run.

1. The patched RTL is synthesized as for ECO 1, and the equivalence checker
   compares it with release 1.2's synthesized netlist. It names 12 registers
   whose next state changed: ``hrdata`` bits 0, 8, 9, 12, 17, 22, 25, 26 and
   30 (the 1 bits of 0x46421301), ``hreadyout``, ``hresp`` and
   ``bus_error``.
2. ``hreadyout``'s next state depends only on the AHB inputs, so
   ``eco/id_patch.py`` simulates it in both netlists over all 2^19 patterns of
   ``hsel``, ``hready``, ``htrans[1]``, ``hwrite``, ``hsize`` and ``haddr``.
   The difference is one product term, the read of 0x008 (``read_id``).
   The flop holds ``hreadyout`` inverted, so its D net in release 1.3 is
   ``error_request`` itself (``eco1_net_11108``, read by ``hreadyout``,
   ``hresp`` and ``bus_error``). The patch is ``error_request & !read_id`` on
   that net and ``D | read_id`` on the D net of each changed ``hrdata`` bit.
3. ``read_id`` is covered by existing nets whose function is a product of its
   literals and which have room under the fanout limit of 8. Three nets serve:
   ``eco1_net_10348`` (``haddr[11:5]`` not zero, 3 loads), ``eco1_net_10973``
   (no read transfer, 1 load) and ``eco1_net_10361`` (``haddr[4:2]`` is not
   010, 1 load).
4. The patch is written as a module over those nets. ``read_id`` has 10 loads,
   so it is split through a spare ``sg13g2_buf_4`` and a spare ``sg13g2_buf_2``
   of 5 loads each, grouped by place. Synthesis restricted to the islands'
   kinds maps the rest onto 13 cells: an ``or2`` and a ``nor2`` for
   ``read_id``, an ``inv_2`` and a ``nor2`` for the error net, and nine
   ``or2`` for the read data.
5. Each gate gets the nearest free spare of its kind to the existing pins that
   it joins, closest pair first, and south-west islands first among equals.
   Gates that join only other patch gates go to the middle of their placed
   neighbours. The islands hold one ``or2`` each, so the ten ``or2`` come
   from ten islands, up to 560 um from the register file.
6. Loads are counted on every net that the patch touches, from release 1.3's
   netlist, and the derivation stops on any net over 8. Every tie net that
   loses a load is named, and so is every tie net with a shape over a used
   spare's footprint (ECO3-3).
7. The patch is applied to release 1.3's netlist and proved equal to the
   patched RTL's synthesized netlist before layout (``make eco3-proof``).

======================================  ======  =============================================
figure                                  target  how it is derived
======================================  ======  =============================================
spare cells used                        15      13 mapped cells and the two split buffers
cells added, removed, moved, resized    0       metal only
nets routed again                       45      15 new nets, 13 existing nets that the patch
                                                taps or cuts, 16 tie nets that lose a load,
                                                2 tie nets over a used spare, one of them both
largest load on a touched net           5       ``read_id``'s two buffers
``clk`` and ``hclk`` nets changed       0       no flop is added or moved
======================================  ======  =============================================

The list of gates, spares, loads before and after, and tie nets is written to
``build/eco3/flow/patch/patch.txt``, and run 023 gives it.

Building it
-----------

``make eco3`` works on the database in three steps, as ECO 1 and ECO 2 do.

1. ``eco/eco3_connect.tcl`` cuts each used spare input from its tie net, joins
   the spare pins to the patch's nets and moves the loads of the error net and
   the nine ``hrdata`` D pins to the patched nets. Before it, the access check
   (``make eco3-access``) confirms that every used spare pin has a Metal1
   point clear of held Metal1, Via1 and Metal2.
2. ``eco/eco3_route.tcl`` routes the 45 nets in two passes, each in a scratch
   copy where every other net is special wiring, spliced back by
   ``eco/splice_routes.py``. The patch's nets go first, with Metal2 barred over
   every spare cell that they do not join, so that the unused spares stay
   clear for the next change. The tie nets follow without the bars. Both
   passes keep to Metal1 to Metal3, since every metal and via layer that
   changes is a mask to be made again. Antenna faults would be mended by
   routing; there were none.
3. ``eco/eco3_final.tcl`` reads the layout back, checks placement, antennas,
   wiring and design rules, checks every patch pin, writes the scan chains and
   times the layout on its own extraction.

The island list is written again with each used spare and its pins' nets, and
the tie nets' loads as they now are (``reports/islands.json``).

Release 2.0: new base layers
============================

Release 2.0 builds the base layers again for release 1.4's function. The spare
islands are placed before global placement, every spare flop is on its
domain's clock tree, reset and scan chain from the start, and the two resets
reach their flops through designed trees. The outline, pins, pin order, port
budgets and both grades stay as in release 1.4, so the block drops into the
chip in its place. The RTL, model and testbench are release 1.4's copy with
``rev2/id_rtl.patch``, ``rev2/id_model.patch`` and ``rev2/id_tb.patch``
applied last. They set ``ID`` to 0x46422000 and move the bench self-test's
``id_word`` fault to that value. ``make rev2-src`` builds the copy in
``build/rev2/src``, and the sky130 reference synthesizes the same copy.

Synthesis, floorplan, scan swap, power grid, clock trunk, clock trees with the
grade's SRAM clock lead, repair and routing are release 1.1's scripts and
settings at 7.5 ns, run in ``build/rev2/flow``. Five stages are new or
changed (``rev2/``): the islands, global placement round them, detailed
placement with the reset trees, the clock trees with their strongest drivers
kept apart, the ECO stage, which sets the SRAM clock leads again on extracted
wires, and fill with the keep-outs removed.

Island plan
-----------

``rev2/island_trial.tcl`` places the power-grid database globally with the
flow's own commands and writes every functional flop's place and clock.
``rev2/islands.py`` then picks islands one at a time. A candidate is every
4.32 um along every row where the island's block of rows fits without
crossing a Metal5 strap row, and between two TopMetal1 straps, whose via
stacks reach every rail at a 37.8 um pitch. Each step takes the candidate that
covers the most flops not yet covered within 180 um (Manhattan, cell centre
to island centre) by a spare flop of their own clock. A candidate with an
uncovered ``hclk`` flop in reach becomes an island with one ``clk`` and one
``hclk`` spare flop, any other one with two ``clk`` spare flops (R2-2).
Islands that the others make redundant are then dropped.

The 20 um below the 200 um target is room for the placer, and the island stage
measures it rather than trusting it (R2-4). ``rev2/islands.tcl`` fixes the
islands, places the design globally and in detail round them, and measures
every flop at 200 um. If a flop misses, every place that a flop took in that
placement becomes a target of its own at 180 um, more islands are added, and
the stage runs again, at most six rounds. For release 2.0 the first round's
68 islands left 3 flops over 200 um (the farthest ``clk`` flop at 214.6 um),
and the second round's 82 islands left none (193.4 um on ``clk`` and
181.3 um on ``hclk`` at most). The same measurement runs after the flow's
detailed placement.

An island starts from release 1.3's contents without the clock tap buffer,
which a spare flop on the tree no longer needs. ECO 3 showed that a change
across a 32-bit bus takes one gate a bit near that bus's flops, so the
``hclk`` islands share at least 32 of each of ``and2``, ``or2`` and ``a21oi``.
The share per island is raised until the ``hclk`` islands hold 32 between
them. It settled at 4 of each in each of the 10 ``hclk`` islands, 40 in all,
since the second round added an ``hclk`` island to the first round's nine.
The cells are packed widest first into rows of 52 sites.

=================================================  =====  ======  =======================================
cell                                               clk    hclk    for
=================================================  =====  ======  =======================================
``sg13g2_sdfrbpq_1``                               2      1 + 1   a state bit, clocked, reset, on a chain
``sg13g2_nand2_1``, ``sg13g2_nor2_1``              2      2       any small function
``sg13g2_and2_1``, ``or2_1``, ``a21oi_1``          1      4       enables and bus-wide changes
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``              1      1       a gate before a condition, a select
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``              1      1       compare and parity
``sg13g2_inv_2``                                   2      2       polarity
``sg13g2_buf_4``, ``sg13g2_buf_2``                 1      1       drive, or the split of a wide select
``sg13g2_tielo``                                   4      7       one for every 8 tied inputs
cells, in rows of 52 sites                         21     33      4 rows and 5 rows
=================================================  =====  ======  =======================================

Release 2.0 has 82 islands, 72 of the ``clk`` kind and 10 of the ``hclk``
kind in the south-west, with 1,484 spare cells and 358 tie cells (1,842 cells,
26,178 um2, about 1.1 points of utilization). 19 of them lie in the north
channel. Of the 164 spare flops, 154 are on ``clk`` and 10 on ``hclk``.

Connections
-----------

Each spare flop's CLK joins its domain's clock port net when the island is
made, so the trunk and the tree builder take it as an ungated sink. RESET_B
joins the domain's reset, the core's synchronized reset for ``clk`` and
``hresetn`` for ``hclk``, and SCE joins ``scan_en``. Release 1.1's stitcher
then takes the spare flops into their domain's chains by place, like any
other scan flop. Only D is tied low, and Q drives only the next scan input,
so a metal-only change moves D and the loads of Q and nothing else. The
combinational spares have every input on a tie cell of their own island, at
most 8 inputs a tie cell, and their outputs open. Tie cells are named
``spare_iNN_tie_K`` and their nets ``spare_iNN_lo_K``.

Keep-outs over the islands
--------------------------

A placement halo keeps cells away but not wires (R2-1). The island stage
therefore puts routing obstructions on Metal1, Via1 and Metal2 over every
island, widened by 0.7 um (one site and the spacing) at each side. Each pin
that must be wired keeps a hole: the pin's shape widened by 0.25 um on Metal1,
and by 0.55 um on Via1 and Metal2, which leaves room for a Via1 and a Via2
stacked on the pin. The island's own nets reach their pins through these holes
from Metal3, and no other net can use them. Metal1 leaves the rails free.
Placement blockages cover the island's free sites and one site beside it, so
no cell sits under the obstructions. Both stay through routing and the ECO
stage and are removed before fill (``rev2/fill.tcl``), so that a later change
can reach every spare pin. At global route the north channel has no gcell
over capacity (``make rev2-north-channel``).

Reset trees
-----------

Timing-driven global placement buffers the two resets as it sees fit, which in
release 1.1 left the core reset on a chain about 30 buffers deep.
``rev2/detail_place.tcl`` therefore first removes every buffer below each
reset's root (232 below the core reset and 81 below ``hresetn``), then splits
the sinks by place, halving along the wider spread until each group holds at
most 8, and puts a buffer at the centre of each group, level by level up to
one ``sg13g2_buf_16`` beside the driver. The trees' cells and nets are then
held against repair. Hold repair would otherwise pad them for the removal
margin with chains of ``sg13g2_buf_1``, which in a trial took the core tree
to 31 levels and cost recovery at slow. Removal is met without the padding.

======================  ======  ======  ============================================
reset                   sinks   levels  buffers from the leaves up
======================  ======  ======  ============================================
core (synchronized)     1,171   4       147 ``buf_4``, 19 ``buf_8``, 3 + 1 ``buf_16``
``hresetn``             483     3       61 ``buf_4``, 8 ``buf_8``, 1 ``buf_16``
======================  ======  ======  ============================================

Scan chains
-----------

The eight chains hold the spare flops as well, so each is longer than in
release 1.4 (seven of 925 to 927 and chain 7 of 884 flops):

=====  ======  ======  ====================
chain  clock   flops   last flop
=====  ======  ======  ====================
0      clk     949     ``u_warp_front.u_bilinear_interp.s3_word[0]``
1      clk     947     ``u_warp_front.u_bilinear_interp.s3_word[18]``
2      clk     947     ``u_warp_front.u_bilinear_interp.bank_read_addr[1]``
3      clk     948     ``u_warp_front.u_bilinear_interp.s3_word[36]``
4      clk     947     ``u_guided_filter.coefficient_b_row[7]``
5      clk     947     ``u_guided_filter.coefficient_b_row[9]``
6      clk     948     ``u_guided_filter.stats_word[41]``
7      hclk    894     ``spare_i41_flop_1``
=====  ======  ======  ====================

Pins
----

The floorplan script places the pins by the netlist, and release 2.0's
netlist is not release 1.1's, so it would move 218 of them. The island stage
therefore puts every signal pin where releases 1.1 to 1.4 have it, from
``rev2/pins.tsv``, which ``rev2/pins.py`` writes from release 1.4's
``fill.def``. ``make rev2-pins-check`` compares the two, and sign-off's
``[frozen]`` table compares the pins, their order and the outline.

Clock drivers apart
-------------------

The tree builder puts the first buffers of a gated branch beside its gate,
and the nine column gates of the block statistics sit together by their
registers. In release 2.0's first layouts five ``sg13g2_inv_16`` then shared
one ``VSS`` rail between two feeds, whose current under the power bound at
133 MHz was 0.95 of its derated EM limit. ``rev2/cts.tcl`` therefore keeps 16
free sites (7.7 um) beside every ``sg13g2_inv_16`` and ``sg13g2_buf_16`` once
the trees are built, and legalizes again. The least margin of that rail rose
to 1.14, and the ``clk`` skew and the slacks moved by less than 15 ps.

SRAM clocks on extracted wires
------------------------------

The tree step aims each SRAM's clock 0.3 ns ahead of its capture registers on
placement estimates, which take the long SRAM clock wires as slow. On
release 2.0's extracted wires two SRAMs came out 0.63 and 0.65 ns ahead, and
the buffer of ``u_delay_ram_1`` left its clock pin with a 0.65 ns edge at slow
in sign-off, over the pin's limit of 0.595 ns. Sized up for the edge alone, it
took the ``clk`` skew at slow to 0.73 ns, over the 0.6 ns limit. ``rev2/eco.tcl`` sets the leads again on
the extracted wires before the last repairs. Each SRAM clock buffer takes the
size, and a delay cell ahead of it if need be, that brings its pins closest
to 0.4 ns ahead of the capture registers' mean and no later, with the pins'
transition at most 0.45 ns in the flow's extraction. 0.4 ns keeps the SRAM
reads at 133 MHz where release 1.4 had them, and the skew under 0.5 ns.

==================================  =======  =======  =======  ================================
SRAM                                capture  before   after    clock buffer, delay cell
==================================  =======  =======  =======  ================================
``u_stats_ram``                     1.923    1.480    1.480    ``buf_4``
``u_weight_ram``                    1.912    1.511    1.511    ``buf_8``
``u_delay_ram_0``                   1.925    1.291    1.504    ``buf_4``, ``dlygate4sd1``
``u_delay_ram_1``                   1.955    1.298    1.483    ``buf_2`` to ``buf_4``, ``dlygate4sd2``
``u_delay_ram_2``                   1.930    1.473    1.501    ``buf_16`` to ``buf_8``
``u_delay_ram_3``                   1.960    1.504    1.504    ``buf_2``
``u_cache_bank_0``                  1.848    1.548    1.550    ``buf_16`` to ``buf_8``
``u_cache_bank_1``                  1.866    1.470    1.470    ``buf_2``
``u_cache_bank_2``                  1.851    1.542    1.542    ``buf_16``
``u_cache_bank_3``                  1.868    1.476    1.476    ``buf_16``
==================================  =======  =======  =======  ================================

Arrivals are in ns at slow on the flow's extraction, before the last repairs
(``reports/eco.sram_clocks.txt``).

Targets
-------

+-----------------------------------------------+--------------------------------------------+
| figure                                        | target                                     |
+===============================================+============================================+
| functional flop to the nearest island with a  | 200 um at most, after detailed placement   |
| spare flop of its clock                       | and on the final layout, in each domain    |
+-----------------------------------------------+--------------------------------------------+
| other nets' Metal1, Via1, Metal2 over a spare | none                                       |
+-----------------------------------------------+--------------------------------------------+
| spare flops clocked, reset and on a chain     | all                                        |
+-----------------------------------------------+--------------------------------------------+
| pins, pin order, outline                      | release 1.4's (``[frozen]``)               |
+-----------------------------------------------+--------------------------------------------+
| reset trees                                   | fanout 8 at most, recovery and removal met |
+-----------------------------------------------+--------------------------------------------+
| every other figure of release 1.4             | met, and any that worsens is stated        |
+-----------------------------------------------+--------------------------------------------+

Building it
-----------

``make rev2`` runs the stages in ``build/rev2/flow``: ``synth``, ``floorplan``,
``scan_swap`` and ``pdn`` (release 1.1's scripts), ``islands``
(``rev2/island_trial.tcl``, ``rev2/islands.py``, ``rev2/islands.tcl``),
``global_place`` (``rev2/global_place.tcl``), ``scan_stitch`` (release
1.1's), ``detail_place`` (``rev2/detail_place.tcl`` with
``rev2/reset_tree.tcl``), ``cts`` (``rev2/cts.tcl``, which runs release
1.1's script and then spreads the clock drivers), ``repair``,
``global_route``, ``detail_route`` (release 1.1's), ``eco``
(``rev2/eco.tcl``) and ``fill`` (``rev2/fill.tcl``). ``make rev2-handoff`` writes the GDS and views of both
grades. Each stage runs again only when the contents of its inputs change, and
release 1.1's build in ``build/flow`` is untouched.

Release 2.1: the output-held flag by metal alone
================================================

Release 2.1 adds ``STATUS`` bit 7 ``OUTPUT_HELD`` and sets ``ID`` to
0x46422001 (see the interface specification), by metal alone on release 2.0's
filled database (``build/rev2/flow/fill.def``). Only spare cells are used, and
no cell is added, removed, moved or resized, fill included. The RTL, model and
bench changes are ``eco/held_rtl.patch``, ``eco/held_model.patch`` and
``eco/held_tb.patch``, applied after release 2.0's patches to a copy in
``build/eco4/src`` (``make eco4-src``). The sky130 reference synthesizes the
same copy.

In the RTL the core's flag ``held`` is a register of ``config_sync``, beside
``take``. ``ahb_regs`` takes it through a ``sync_cell`` on ``hclk`` with
``hresetn`` and keeps ``OUTPUT_HELD`` as a W1C register whose read value is its
next state, as for ``BUS_ERROR``.

The patch
---------

``make eco4-patch`` derives the patch before any layout run.

1. The patched RTL is synthesized with release 2.0's script, and the
   equivalence checker compares it with release 2.0's synthesized netlist. It
   names ``hrdata`` bits 0 and 7 as the registers whose next state changed,
   and four registers that only the patched netlist has: ``held``, the two
   synchronizer stages and ``OUTPUT_HELD``. ``eco/held_patch.py`` stops if
   the list is any other.
2. The patch is written over existing nets, which are found by their
   function, not by name. Every net whose fan-in ends at the AHB inputs is
   simulated over all 2^19 input patterns, and the read of ``STATUS`` and of
   ``ID`` are covered by nets that decode ``haddr[11:2]`` and a read
   transfer. The ``STATUS`` write of the data phase is found the same way over
   ``write_pending`` and ``write_index``, and ``take`` is the shadow clock
   gate's enable, checked to be ``request_seen && !config_ack &&
   !frame_running``. Only nets with room under the fanout limit of 8 are
   tapped.
3. The logic, with the islands' kinds:

   ==============================  =====================================  ==============
   net                             function                               spare
   ==============================  =====================================  ==============
   ``eco4_not_ready``              ``!out_ready``                         ``inv_2``
   ``eco4_not_held``               ``!(out_valid & !out_ready | held)``    ``a21oi``
   ``eco4_held_d``                 ``!(take | eco4_not_held)``            ``nor2``
   ``eco4_not_clear``              ``!(write_status & hwdata[7])``        ``nand2``
   ``eco4_output_held_kept``       ``OUTPUT_HELD & eco4_not_clear``       ``and2``
   ``eco4_output_held_d``          ``second stage | kept``                ``or2``
   ``eco4_read_status``            ``haddr[11:2] == 1 & read transfer``   ``and2``
   ``eco4_status_bit_7``           ``read_status & eco4_output_held_d``   ``and2``
   ``eco4_hrdata_7_d``             ``hrdata[7]'s D | status_bit_7``       ``or2``
   ``eco4_read_id``                ``haddr[11:2] == 2 & read transfer``   ``nor2``
   ``eco4_hrdata_0_d``             ``hrdata[0]'s D | read_id``            ``or2``
   ==============================  =====================================  ==============

   The existing nets that the patch taps, cuts or moves, by name in release
   2.0's netlist:

   ==============================  ============================================  ============
   net                             what it carries                               loads
   ==============================  ============================================  ============
   ``net3469``                     ``take``, from ``rebuffer3469``               6 to 7
   ``net111``                      ``out_ready`` behind its input buffer         3 to 4
   ``net215``                      ``out_valid``'s flop output                   5 to 6
   ``_11344_``                     ``haddr[11:2] == 1``                          2 to 3
   ``_11380_``                     a read transfer                               3 to 4
   ``_11527_``                     ``haddr[11:2] != 2``                          3 to 4
   ``net2570``                     no read transfer                              5 to 6
   ``_11438_``                     the ``STATUS`` write of the data phase        3 to 4
   ``net107``                      ``hwdata[7]`` behind its input buffer         5 to 6
   ``_11576_``, ``_11382_``        ``hrdata[7]`` and ``hrdata[0]``'s D, which    1 to 1
                                   move to the new ``or2``
   ``scan_q_117``                  the held flag's Q                             1 to 3
   ``scan_q_159``                  ``OUTPUT_HELD``'s Q                           1 to 2
   ``scan_q_161``, ``scan_q_160``  the two stages' Q, chain 7's links            1 to 2
   ``homography[232]``             the link that fed the second stage            3 to 3
   17 tie nets                     the used spares' inputs, cut                  one load
                                                                                 less each
   ==============================  ============================================  ============

   A set and a clear of ``held`` never meet, so the ``nor2`` gives the clear
   no priority that matters. The four flops are spare flops with D joined:
   ``held`` is ``spare_i32_flop_0`` (``clk``), the synchronizer
   ``spare_i25_flop_1`` and ``spare_i24_flop_1`` (``hclk``), and
   ``OUTPUT_HELD`` ``spare_i23_flop_1`` (``hclk``). They are on their
   domains' trees and resets from release 2.0, so only D moves.
4. Where they go. ``out_ready`` arrives 3.3 ns into the cycle at the east
   edge, so ``held`` and its three gates are in the island nearest
   ``out_valid``'s flop (``spare_i32``, 69 um away). ``OUTPUT_HELD`` and its
   eight gates are in the ``hclk`` island nearest the ``hrdata`` flops
   (``spare_i23``, the only one that holds three each of ``and2`` and
   ``or2`` near them). The synchronizer takes the closest pair of other
   ``hclk`` islands, ``spare_i25`` and ``spare_i24``, 45 um apart, the first
   stage being the one nearer the flag.
5. The two long nets are chains of spare buffers from islands on their
   route, found as the path with fewest hops of at most 500 um (200 um for
   the first, beside a weak driver): the clear from ``take``'s inverter
   through five ``buf_4`` (2,103 um), and the flag to the first stage
   through five ``buf_2`` (1,862 um), the first of them beside the flag's
   flop so that its Q drives little. ``spare_i39`` gives a ``buf_4`` to
   one chain and a ``buf_2`` to the other.
6. Chain 7 is stitched again so that the second stage follows the first
   (DR-36). The loads of the first stage's Q move to the second stage's Q,
   the loads of the second stage's Q move to the link that fed it, and the
   second stage's D and scan input join the first stage's Q. The chain keeps
   its 894 flops. The second stage moves from place 491 to 498 (counted
   from 1 at ``scan_in[7]``), right behind the first, and the six flops
   between move up one place.
7. Loads are counted on every touched net, and every tie net that loses a
   load or has a shape over a used spare is named. The patch is joined on a
   copy of release 2.0's database and proved equal to the patched RTL's
   synthesized netlist before routing (``make eco4-proof``), from the reset,
   since the new registers carry the spares' names.

The new paths at the slow corner, on wires estimated from the placement
before any routing (``make eco4-estimate``):

+------------------------------------------+-----------+-----------+
| path                                     | 120 MHz   | 133 MHz   |
+==========================================+===========+===========+
| clear, ``frame_running`` to ``held``     | +3.381 ns | +2.548 ns |
+------------------------------------------+-----------+-----------+
| set, ``out_ready`` to ``held``           | +3.391 ns | +2.558 ns |
+------------------------------------------+-----------+-----------+
| crossing, ``held`` to the first stage,   | +5.723 ns | +4.890 ns |
| maximum delay of one ``clk`` period      |           |           |
+------------------------------------------+-----------+-----------+
| read data bit 7, ``haddr`` to ``hrdata`` | +3.132 ns | +3.132 ns |
+------------------------------------------+-----------+-----------+
| read data bit 0                          | +3.106 ns | +3.106 ns |
+------------------------------------------+-----------+-----------+

The crossing takes 2.232 ns against the SDC's maximum delay of one core
period.

Targets
-------

======================================  ======  ==============================================
figure                                  target  how it is derived
======================================  ======  ==============================================
spare cells used                        25      4 flops, 11 gates, 10 repeaters
cells added, removed, moved, resized    0       metal only
nets routed again                       61      21 new nets, 16 existing nets that the patch
                                                taps, cuts or moves (chain 7's links among
                                                them), 17 tie nets that lose a load, 10 tie
                                                nets over a used spare, 3 of them both
largest load on a touched net           7       ``take``
``clk`` and ``hclk`` nets changed       0       the spare flops are on their trees already
chain lengths                           as 2.0  chain 7 changes its order only at the
                                                synchronizer
======================================  ======  ==============================================

``build/eco4/flow/patch/patch.txt`` lists each gate with its spare and pins,
the loads moved, every touched net's loads before and after, and the tie
nets.

Building it
-----------

``make eco4`` works on the database as release 1.4's ECO did, in three steps.

1. ``eco/eco4_connect.tcl`` cuts each used spare input from its tie net (the
   second stage's scan input from its chain link), joins the spare pins to the
   patch's nets, moves the ``hrdata`` D pins and chain 7's links, and stops if
   a touched net is over 8 loads, is a clock, or if the first stage drives
   anything but the second stage's D and scan input.
2. ``eco/eco4_route.tcl`` routes the 61 nets together in a scratch copy
   where every other net is special wiring, with release 2.0's keep-out over
   every island (Metal1, Via1 and Metal2, holes only at the pins of the nets
   routed here), and ``eco/splice_routes.py`` puts the routes beside the
   start's own wiring. A repair pass then routes again, in a new scratch
   copy, each named net that the router's check still finds in a violation
   on the spliced layout, with the named nets beside it, on Metal2 to
   Metal5. An antenna pass then routes again on Metal4 and Metal5 each named
   net that the open router's antenna check flags, so that its driver joins
   the long wire on the layer where the gate does; antennas are mended by
   routing, never by a diode. The rerouted nets carried Metal4 and Metal5
   wires in release 2.0, so every signal layer is a mask again whatever the
   new routes use, and the router may use all five.
3. ``eco/eco4_final.tcl`` reads the layout back, checks placement, antennas,
   wiring (release 2.0's three loops on untouched nets aside) and design
   rules, and stops on any fault, checks every patch pin, writes the scan
   chains and times the layout on its own extraction, with the new paths in
   ``reports/eco4_paths.txt``. The open router's antenna check of the final
   layout must find nothing.

``make eco4-handoff`` writes the GDS and views of both grades from it.

Release 2.2: STATUS after hresetn alone, by metal alone
=======================================================

In releases up to 2.1 ``hresetn`` reset the synchronizers that carry the
core's ``CORE_RESET``, ``BUSY`` and ``WEIGHTS_VALID`` into ``STATUS``. After
``hresetn`` alone, with the core still running, the reads that ended on the
first two ``hclk`` edges after the release returned 0x00000001 (in reset,
idle, no weights), which the core never was. Release 2.2 takes the three
synchronizers out of ``hresetn``, as the acknowledge synchronizer always was,
and sets ``ID`` to 0x46422002, by metal alone on release 2.1's filled
database (``build/eco4/flow/fill.def``). No cell is added, removed, moved or
resized, and no spare cell is newly used. The changes to RTL and model are
``eco/status_id_rtl.patch`` (the ``ID`` value), ``eco/status_rtl.patch`` (the
three synchronizers' reset tied inactive) and ``eco/status_model.patch``, and
the bench's is ``eco/status_tb.patch``, applied after release 2.1's patches to
a copy in ``build/eco5/src`` (``make eco5-src``). The held flag's
synchronizer keeps ``hresetn``, since ``OUTPUT_HELD`` is a register that
``hresetn`` clears and its reads after the release are specified as 0, 0,
then 1.

The patch
---------

``make eco5-patch`` derives it before any layout run.

1. The patched RTL is synthesized with release 2.0's script and compared with
   release 2.1's synthesized netlist. The equivalence job must name exactly
   the six synchronizer flops at their clear and ``hrdata`` bits 0 and 1 at
   their data, or ``eco/status_patch.py`` stops. The points are read from
   the job's report, since its log shortens a list of more than four.
2. Each synchronizer's two flops leave the ``hresetn`` tree leaf that they
   share and join one net of the constant-one tree, the buffers and inverters
   that the flow built below the synthesized ``tiehi`` cell to give every
   flop without a reset its ``RESET_B``. The script finds that tree by
   function, counts each net's value through the inverters, and takes, for
   the three pairs together, the nets with room under the fanout limit of 8
   that lie nearest the flops.
3. ``ID``'s metal revision goes from 1 to 2, so the read select of ``ID``
   moves from ``hrdata[0]``'s next state to ``hrdata[1]``'s. Release 2.1 put
   it into ``hrdata[0]`` through the spare ``or2`` ``spare_i23_or2_2``. That
   gate stays: its output goes on a new net ``eco5_hrdata_1_d`` to
   ``hrdata[1]``'s D pin, its other input takes ``hrdata[1]``'s old
   next-state net, and ``hrdata[0]``'s D pin goes back to its own next-state
   net. The or2's old output net is left without pins and removed.

=============================================  =======================  ===================  ======
pins                                           from                     to                   loads
=============================================  =======================  ===================  ======
``u_core_reset_sync`` RESET_B, both stages     ``reset_ahb_l1_40_out``  ``net1003``          5 to 7
``u_busy_sync`` RESET_B, both stages           ``reset_ahb_l1_41_out``  ``net1061``          5 to 7
``u_weights_valid_sync`` RESET_B, both stages  ``reset_ahb_l1_57_out``  ``net1067``          1 to 3
``hrdata[0]`` D                                ``eco4_hrdata_0_d``      ``_11382_``          1 to 1
``spare_i23_or2_2`` A                          ``_11382_``              ``_11406_``          1 to 1
``spare_i23_or2_2`` X                          ``eco4_hrdata_0_d``      ``eco5_hrdata_1_d``  0 to 1
``hrdata[1]`` D                                ``_11406_``              ``eco5_hrdata_1_d``
=============================================  =======================  ===================  ======

The three ``hresetn`` leaves go from 8 loads to 6. The constant-one nets are
those of ``u_ack_sync`` (``net1003``) and of nearby holding registers, 50 to
87 um from the flops by the script's estimate. ``build/eco5/flow/patch/
patch.txt`` lists every pin, the loads of every touched net before and
after, and the nets chosen.

The patched netlist is proved equal to the patched RTL's synthesized netlist
before routing (``make eco5-proof``).

Targets
-------

======================================  ======  ==============================================
figure                                  target  how it is derived
======================================  ======  ==============================================
spare cells newly used                  0       the or2 of release 2.1 serves bit 1
cells added, removed, moved, resized    0       metal only
nets routed again                       9       3 ``hresetn`` leaves, 3 constant-one nets,
                                                ``hrdata[0]``'s and ``hrdata[1]``'s old
                                                next-state nets, the or2's new output
nets removed                            1       the or2's old output net
``nets_rerouted`` in sign-off           10      the 9 and the removed net, which a comparison
                                                by name may count
largest load on a touched net           7       ``net1003`` and ``net1061``
``clk`` and ``hclk`` nets changed       0
chain order                             as 2.1  no scan pin moves
======================================  ======  ==============================================

Building it
-----------

``make eco5`` works as release 2.1's ECO did, and uses its routing script.

1. ``eco/eco5_connect.tcl`` moves the pins that the patch lists on a copy of
   release 2.1's database, creates the or2's new output net and removes the
   old one, and stops if a pin is not on the net the patch found it on, a
   touched net is over 8 loads or is a clock, or the cell count changes.
2. ``eco/eco4_route.tcl`` routes the nine nets in a scratch copy where every
   other net is held as special wiring, with release 2.0's keep-out over the
   islands, and ``eco/splice_routes.py`` puts the routes beside the start's
   wiring. The repair and antenna passes follow as in release 2.1; a pass
   that names no net leaves the layout as it is.
3. ``eco/eco5_final.tcl`` reads the layout back, checks placement, antennas,
   wiring (release 2.0's three loops on untouched nets aside) and design
   rules, checks every moved pin and that the removed net is gone, writes
   the scan chains and times the layout, with the changed paths in
   ``reports/eco5_paths.txt``. The open router's antenna check of the final
   layout must find nothing.

``make eco5-handoff`` writes the GDS and the views of both grades.

Memories
========

=======================  ======================================  ===============================
instance                 use                                     capacity
=======================  ======================================  ===============================
``u_cache_bank[0..3]``   IR ring                                 18 slots x 224 pixels, 504 words
``u_stats_ram``          block statistics and coefficients       2 rows x (S+2) blocks x 2 words
``u_weight_ram``         last frame's weights, frame order       5120 blocks, 512 words
``u_delay_ram[0..3]``    pixel-pair FIFO                         4096 pairs
=======================  ======================================  ===============================

Throughput
==========

At one pixel a cycle an inner strip of 7 blocks processes 144 pixels for 112
output, 1.29 cycles an output pixel. A 1280 x 1024 frame processes
(128 + 10 x 144 + 64) x 1024 = 1,671,168 pixels and with twelve ring refills
of about 1,100 cycles takes about 1,684,000 of the 2,000,000 cycles at 60 Hz
(84%).

The workload run is that frame's width with 8 block rows: 208,896 processed
pixels, up to about 13,000 cycles of refills and about 2,900 cycles of drain,
so we expect at most about 225,000 cycles for 163,840 output pixels, about
1,370 cycles per 1000 pixels, against the specification's bound of 1525.
At 8 blocks the same frame measured 1,306 (run 003).

The strip width was chosen by size: synthesis at 7, 8 and 10 blocks gave
43,407, 43,649 and 44,274 cells (run 002), and 7 is the smallest.

Size
====

The kickoff estimate of 31,000 cells was too low. The first full synthesis at
7 blocks a strip gave 44,044 cells (702,937 um2), with every register kept
under its RTL name for the sign-off comparison, and the strip width moves that
by less than 1% a block. 44,044 cells is the planned size. The arithmetic sets
it: the four dividers and the guided filter hold two fifths of the area.
Nothing was padded or cut to reach a figure.

=============================================  ======  ==========
unit (synthesis hierarchy)                      cells  area (um2)
=============================================  ======  ==========
dividers: warp, row, statistics, filter        12,810     168,994
guided filter, divider aside                    7,637     110,079
frame sequencer, row divider aside              4,932      78,712
interpolator                                    4,426      67,084
statistics, divider aside                       2,777      62,097
register file and register crossing             2,871      78,550
blend                                           3,359      49,524
line cache logic                                2,834      44,327
pixel delay, pixel join, warp stepper           2,158      41,553
shared logic, reset and top level                 240       2,017
synthesized standard cells                     44,044     702,937
=============================================  ======  ==========

Synthesis at 7.5 ns, which the layout is built for since the 133 MHz grade,
gives 44,246 cells (707,319 um2), 202 more. The layout adds to that. In the
final layout (run 017, commit ``50c5c98``) the scan swap adds 107,652 um2
without adding cells, the clock tree 1,454 cells with the SRAMs' own clock
buffers, timing repair 6,744 buffers and 383 remapped gates, hold repair 668
cells, antenna repair 38 diodes, and tie cells and port buffers 2,554, while
2,477 synthesis buffers, inverters and ties are removed. The block ends at
53,610 standard cells (920,090 um2) and the ten SRAMs (1,503,215 um2). The
generated *Cells and area by unit* document gives every row and the instances
it takes.
