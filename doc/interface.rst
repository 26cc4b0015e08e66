=====================
Fusion blender ports
=====================

The block has three streaming ports on the core clock ``clk``, an AHB-Lite
slave on the fabric clock ``hclk``, and the scan pins. Every input is captured
in a register and every output leaves a register, and no combinational path
runs from an input to an output. The arithmetic behind the data is in the
*Fusion blender: design specification*.

Ports
=====

====================  ===  =====  =====  =====================================================
port                  dir  width  clock  meaning
====================  ===  =====  =====  =====================================================
``clk``               in   1             core clock, 120 MHz
``rst_n``             in   1      async  core reset, active low, released through a synchronizer
``fetch_req_valid``   out  1      clk    burst request valid
``fetch_req_ready``   in   1      clk    frame store takes the request
``fetch_req_addr``    out  32     clk    byte address of an 8-beat burst, 8-byte aligned
``fetch_rsp_valid``   in   1      clk    response beat valid
``fetch_rsp_ready``   out  1      clk    block takes the beat
``fetch_rsp_data``    in   64     clk    four 16-bit IR pixels, lowest address in bits 15:0
``sv_valid``          in   1      clk    SV pixel valid
``sv_ready``          out  1      clk    block takes the SV pixel
``sv_data``           in   16     clk    SV luminance, processing order, halo columns included
``out_valid``         out  1      clk    fused pixel valid
``out_ready``         in   1      clk    sink takes the pixel
``out_data``          out  16     clk    fused luminance, strip order, owned columns only
``hclk``              in   1             AHB clock, 66 MHz
``hresetn``           in   1      hclk   AHB reset, active low, released on an ``hclk`` edge
``hsel``              in   1      hclk   slave select
``haddr``             in   12     hclk   byte address in the 4 KB window
``htrans``            in   2      hclk   transfer type
``hwrite``            in   1      hclk   write transfer
``hsize``             in   3      hclk   transfer size
``hwdata``            in   32     hclk   write data
``hready``            in   1      hclk   previous transfer done
``hreadyout``         out  1      hclk   0 in the first cycle of an ERROR response, 1
                                         otherwise (from release 1.2)
``hrdata``            out  32     hclk   read data
``hresp``             out  1      hclk   1 (ERROR) in both cycles of an ERROR response, 0
                                         (OKAY) otherwise (from release 1.2)
``scan_en``           in   1             scan shift enable, 0 in functional mode
``test_mode``         in   1             test mode, 0 in functional mode
``scan_in``           in   8             scan chain inputs
``scan_out``          out  8             scan chain outputs, not defined in functional mode
====================  ===  =====  =====  =====================================================

Streaming handshakes
====================

A transfer takes place on a rising ``clk`` edge at which both valid and ready
are high. A valid, once high, stays high with its data unchanged until the
transfer. Ready may rise and fall freely. The block keeps these rules on its
own outputs and does not depend on the sender's ready-before-valid order.

Frame store
-----------

Each request asks for eight 64-bit beats from ``fetch_req_addr`` upwards. The
frame store answers requests in order, beat by beat, with any latency and any
pauses. The block has at most four requests outstanding and always has room
for their beats, so ``fetch_rsp_ready`` is high from the fourth ``clk`` edge
after ``rst_n`` rises (the fifth if the reset synchronizer takes the release
an edge late). Beat ``n`` of a response carries the pixels at byte addresses
``A + 8n``, ``A + 8n + 2``, ``A + 8n + 4`` and ``A + 8n + 6`` in bits 15:0,
31:16, 47:32 and 63:48. The block reads only bits 13:0 of each pixel.

The block may request bytes outside a source row, within the bursts that
overlap it: up to 28 pixels (56 bytes) before column 0, so below ``SRC_BASE``
in row 0, and up to 31 pixels (62 bytes) past column ``SW - 1``. Such bytes
are read and not used. Requests address only rows 0 to ``SH - 1``, and only
bursts that overlap columns 0 to ``SW - 1``.

SV input and fused output
-------------------------

The SV source delivers, for every frame, one 16-bit pixel for each processed
pixel in processing order (design specification, Frame geometry). The fused output
gives one 16-bit pixel for each owned pixel in the same order. ``sv_ready`` and
``out_valid`` fall when the delay FIFO, the ring or the sink holds the
pipeline. A sink that holds ``out_ready`` low for any time only delays the
frame. Once it has taken the running frame's last SV pixel, and while no
frame has been started, the block may take up to two SV pixels of the next
frame into its input registers, so the renderer may run ahead of the commit.
The results do not depend on the timing at any port.

Resources shared in the core
============================

+-------------------------------------------+----------------------------------------------------------+
| case                                      | outcome                                                  |
+===========================================+==========================================================+
| bank read and ring refill                 | never at one address in one cycle: a slot is refilled    |
|                                           | only when no coordinate can still read it (the testbench |
|                                           | asserts this on every bank)                              |
+-------------------------------------------+----------------------------------------------------------+
| statistics write and filter read          | the statistics memory takes the write first and the      |
|                                           | filter waits a cycle                                     |
+-------------------------------------------+----------------------------------------------------------+
| weight read-modify-write of two blocks    | done one after the other, each reading the word that the |
| in one word                               | previous wrote                                           |
+-------------------------------------------+----------------------------------------------------------+
| filter finishes row ``r + 1`` while blend | the filter holds the new row until blend has taken row   |
| still mixes row ``r``                     | ``r``'s last pixel                                       |
+-------------------------------------------+----------------------------------------------------------+
| delay FIFO full                           | ``sv_ready`` falls and warp issue waits                  |
+-------------------------------------------+----------------------------------------------------------+

AHB-Lite slave
==============

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
high at an ``hclk`` edge (NONSEQ or SEQ). IDLE and BUSY are ignored and are
never answered with ERROR. The mapped words are at 0x000 to 0x048 (see
Registers), and the rest of the 4 KB window is unmapped. 0x008, the read-only
``ID``, is mapped from release 1.4; in releases 1.2 and 1.3 it was unmapped.
A read of any size within a mapped word returns the whole word, and a 32-bit
write (``hsize`` = 2) to a word-aligned mapped address other than 0x008 writes
it. Both are answered with OKAY and no wait state. The read data of an address
phase is taken from the registers at the end of that phase, so a read
directly after a write to the same register returns the new value.

From release 1.2, every transfer to an unmapped address and every write that
is narrower than 32 bits or not word-aligned gets the two-cycle ERROR
response of AHB-Lite. For example, a byte write to ``FILTER`` at 0x048 and a
word write at 0x00E both get ERROR. From release 1.4, every write to 0x008 to
0x00B, of any size, also gets ERROR, since ``ID`` is read-only, and a read of
any size there gets OKAY and the ``ID`` word. An erroneous write changes no
register, and an erroneous read returns 0. Release 1.1 answered every
transfer with OKAY and no wait state, ignored such writes and returned 0 for
a read of an unmapped address. Releases 1.2 and 1.3 answered every transfer
to 0x008 to 0x00B with ERROR.

The first transfer after ``hresetn`` rises is taken, in the first ``hclk``
cycle.

ERROR response
--------------

The response fills the two ``hclk`` cycles after the erroneous transfer's
address phase. In the address phase itself ``hresp`` and ``hrdata`` still
belong to the data phase of the previous transfer.

=============  =========  ========  ========  ==================================================
cycle          hreadyout  hresp     hrdata    bus
=============  =========  ========  ========  ==================================================
address phase  1          previous  previous  the erroneous transfer is taken, and ``BUS_ERROR``
                                              is set at the edge that ends the cycle
first cycle    0          1         0         the next address phase is not taken, because
                                              ``hready`` is low, and the master may replace it
                                              with IDLE
second cycle   1          1         0         the next address phase is taken as usual
=============  =========  ========  ========  ==================================================

While ``hresetn`` is low, ``hreadyout`` is 1, ``hresp`` 0, ``hrdata`` 0 and
``BUS_ERROR`` 0. ``rst_n`` does not reach the slave.

Registers
---------

=======  ===============  ======  ==========  ======================================================
offset   name             access  reset       fields
=======  ===============  ======  ==========  ======================================================
0x000    ``CTRL``         W       0           bit 0 ``COMMIT``: write 1 to commit the live set;
                                              reads 0
0x004    ``STATUS``       R/W1C   0           bit 0 ``CORE_RESET``, bit 1 ``BUSY``, bit 2
                                              ``COPY_PENDING``, bit 3 ``SIZE_ERROR`` (W1C), bit 4
                                              ``COMMIT_LOST`` (W1C), bit 5 ``WEIGHTS_VALID``, bit 6
                                              ``BUS_ERROR`` (W1C, from release 1.2), bit 7
                                              ``OUTPUT_HELD`` (W1C, from release 2.1)
0x008    ``ID``           R       0x46422002  from release 1.4, a constant: bits 31:16 part number
                                              0x4642, bits 15:8 base-layer revision 0x20, bits 7:0
                                              metal revision 0x02 (from release 2.2). Release 2.1
                                              read 0x46422001, release 2.0 0x46422000 and release
                                              1.4 0x46421301 (base-layer revision 0x13, metal
                                              revision 0x01). Every write gets ERROR
0x00C    ``FRAME_COUNT``  RW      0           bits 15:0, frames to run after the set is taken
0x010    ``OUT_SIZE``     RW      0           bits 10:0 width ``W``, bits 26:16 height ``H``
0x014    ``SRC_SIZE``     RW      0           bits 10:0 width ``SW``, bits 26:16 height ``SH``
0x018    ``SRC_BASE``     RW      0           bits 31:3 byte address of source pixel (0, 0);
                                              bits 2:0 read 0
0x01C    ``SRC_STRIDE``   RW      0           bits 15:3 bytes a source row; bits 2:0 read 0
0x020    ``H0``           RW      0x00010000  homography, Q15.16
0x024    ``H1``           RW      0
0x028    ``H2``           RW      0
0x02C    ``H3``           RW      0
0x030    ``H4``           RW      0x00010000
0x034    ``H5``           RW      0
0x038    ``H6``           RW      0           homography, Q1.30
0x03C    ``H7``           RW      0
0x040    ``H8``           RW      0x40000000
0x044    ``BORDER``       RW      0           bits 13:0, IR value outside the source frame
0x048    ``FILTER``       RW      0x00001008  bits 4:0 ``DAMP`` (16 and above mean 16), bits 15:8
                                              ``EPS``
=======  ===============  ======  ==========  ======================================================

Unused bits read 0. ``CTRL`` reads as 0, as in release 1.1, and a read of an
unmapped address returns 0. The live registers are those from
``FRAME_COUNT`` to ``FILTER``.

``ID`` (from release 1.4) tells one spin of the part from another. Its value
is fixed by the metal layers, and ``hresetn`` does not change it: a read
returns the word from the first transfer after reset. The part number stays
0x4642 in every spin. The base-layer revision names the release whose base
layers (wells, diffusion, poly and contacts) the part has, in binary-coded
decimal: 0x20 for the new base of release 2.0 (0x13 in release 1.4, on the
base of release 1.3). The metal revision counts the metal-only changes on
that base: 0x02 for release 2.2, 0x01 for release 2.1, 0x00 for release 2.0
(0x01 for release 1.4 on its own base). A later metal-only
change raises it by metal alone, with spare cells; a change of the base
layers sets a new base-layer revision and the metal revision back to 0x00.
Releases up to 1.3 have no ``ID``: a read of 0x008 gets ERROR there (1.2,
1.3) or returns 0 (1.1).

Status
------

``CORE_RESET`` is 1 while the core is in reset. ``BUSY`` is 1 from a commit's
copy until the core has run the set's frames, and while the core runs frames.
``COPY_PENDING`` is 1 from a copy until the core's acknowledge is seen.
The handshake closes at most four ``hclk`` cycles after ``COPY_PENDING``
falls. ``BUSY`` stays 1 until then, and a commit in that time is refused with
``COMMIT_LOST``.
``WEIGHTS_VALID`` shows the core's weights-valid flag. The core-side bits pass
through two-flop synchronizers, so they lag the core by up to three ``hclk``
cycles.

From release 2.2, ``hresetn`` does not reset the synchronizers of
``CORE_RESET``, ``BUSY`` and ``WEIGHTS_VALID``, as it never reset that of the
acknowledge. ``hresetn`` alone leaves the core as it is, so every read of
``STATUS`` from the first transfer after ``hresetn`` rises shows the core's
reset, busy and weights-valid levels with the lag above, and never the
synchronizers' reset value. This needs ``hclk`` to run while ``hresetn`` is
low, as it must for the reset's minimum of 8 cycles: both stages then follow
the core through the reset. ``hresetn`` still clears the W1C bits,
``OUTPUT_HELD``, and ``COPY_PENDING`` with the request.

+----------------------------------------------------+-------------------------------------------------------+
| event                                              | ``STATUS`` reads bits 0, 1 and 5 as                   |
+====================================================+=======================================================+
| ``hresetn`` alone, for at least 8 ``hclk`` cycles  | the core's levels, with the lag above, in every read, |
| with ``hclk`` running, rising before ``hclk`` edge | the one whose address phase ends on E1 included.      |
| E1                                                 | For example, in the middle of a run with valid        |
|                                                    | weights, 0x00000022 (``BUSY``, ``WEIGHTS_VALID``)     |
|                                                    | from E1 on                                            |
+----------------------------------------------------+-------------------------------------------------------+
| the same in release 2.1 and earlier                | ``CORE_RESET`` 1, ``BUSY`` 0 and ``WEIGHTS_VALID`` 0  |
|                                                    | (0x00000001) in the reads that end on E1 and E2,      |
|                                                    | the core's levels from E3                             |
+----------------------------------------------------+-------------------------------------------------------+
| ``rst_n`` alone                                    | ``CORE_RESET`` 1 and ``WEIGHTS_VALID`` 0 with the     |
|                                                    | lag above. ``BUSY`` is 0 with the same lag, unless    |
|                                                    | a committed set is still pending: ``COPY_PENDING``    |
|                                                    | and ``BUSY`` then stay 1 until the core takes it      |
+----------------------------------------------------+-------------------------------------------------------+
| both resets                                        | the core's levels with the lag above: ``CORE_RESET``  |
|                                                    | 1 while the core's synchronized reset is asserted.    |
|                                                    | Released on one ``hclk`` edge, the first read shows   |
|                                                    | 0x00000001; with ``rst_n`` released well before       |
|                                                    | ``hresetn``, the core may already be out of reset     |
+----------------------------------------------------+-------------------------------------------------------+

Output held (from release 2.1)
------------------------------

``OUTPUT_HELD`` tells software whether the symbology mixer held the fused
output. The core keeps a flag ``held``. It is set at the end of every ``clk``
cycle in which ``out_valid`` is 1 and ``out_ready`` is 0, and cleared at the
end of the cycle in which the core takes a committed set (the ``take`` of
Frame control in the design specification) and by the core's reset. Otherwise
it holds. ``OUTPUT_HELD`` is set at every ``hclk`` edge at which ``held``,
taken through a two-flop synchronizer on ``hclk``, is 1. It is cleared only by
an OKAY write to ``STATUS`` (a word write at 0x004) with bit 7 set, and by
``hresetn``. A write that clears it while the synchronized ``held`` is 1 does
not stick, because the set wins, as for any status bit whose condition
persists. In release 2.0 and earlier bit 7 reads 0.

A take and a held pixel never meet. The core takes a set only while no frame
runs, that is from the second cycle after the frame's last pixel was accepted,
and ``out_valid`` is 0 from the cycle after that acceptance until the next
frame starts. A set taken while ``out_valid`` is 1 therefore cannot occur, and
the order of a set and a clear of ``held`` in one cycle is not specified.

``held`` falls only at a take, so it stays 1 after a held run until the next
set is taken, and a run of ``FRAME_COUNT`` frames with no later commit leaves
it 1. When the host commits the next set during a frame, the take follows the
frame's end by two cycles, and ``held`` stays 1 for at least three ``clk``
cycles after it was set. The result of a held run therefore survives the next
take in ``OUTPUT_HELD`` until software clears it. Software clears the bit as
follows:

1. read ``STATUS`` and note bit 7 for the run that has ended,
2. commit the next set, or wait for a commit already made, and read
   ``STATUS`` until ``COPY_PENDING`` is 0, which shows that the core has
   taken the set and ``held`` has fallen,
3. write ``STATUS`` with bit 7 set. This write sticks, because ``held`` and
   the acknowledge change at the same ``clk`` edge and the synchronized
   ``held`` is 0 by the end of any write whose address phase follows that
   read.

A hold during the new set's frames sets the bit again, which is the result
of those frames.

+-------------------------------------------------+---------------------------------------------------+
| event                                           | ``STATUS`` reads bit 7 as                         |
+=================================================+===================================================+
| ``held`` rises at a ``clk`` edge                | 1 in every read whose address phase ends on the   |
|                                                 | fourth ``hclk`` edge after it or later, and       |
|                                                 | already on the third when the first stage takes   |
|                                                 | ``held`` at the first edge                        |
+-------------------------------------------------+---------------------------------------------------+
| ``hresetn`` rises before ``hclk`` edge E1 while | 0 in reads whose address phase ends on E1 and E2, |
| ``held`` is 1                                   | 1 from the read that ends on E3                   |
+-------------------------------------------------+---------------------------------------------------+
| ``hresetn`` rises while ``held`` is 0           | 0 until ``held`` rises                            |
+-------------------------------------------------+---------------------------------------------------+
| ``rst_n`` alone                                 | unchanged. ``held`` clears, so the next write of  |
|                                                 | bit 7 sticks                                      |
+-------------------------------------------------+---------------------------------------------------+

As for the other W1C bits, a read is taken from the value at the end of its
address phase, so a read right after the clearing write returns 0.

A frame is legal when ``W`` and ``H`` are multiples of 16, ``16 <= W <= 1280``,
``16 <= H <= 1024``, ``1 <= SW`` and ``1 <= SH``. A commit of an illegal frame
sets ``SIZE_ERROR`` and starts nothing. A commit while ``COPY_PENDING`` is set
or the handshake has not closed sets only ``COMMIT_LOST``, whatever the frame
size, and is otherwise ignored.

From release 1.2, every ERROR response sets ``BUS_ERROR``, for hosts that mask
bus faults. It is set at the end of the erroneous address phase, so a read of
``STATUS`` taken in the response's second cycle already shows it. Only an OKAY
write to ``STATUS`` (a word write at 0x004) with bit 6 set clears it. In
release 1.1 bit 6 reads 0.

Requests that meet
==================

+-----------------------------------------------+-----------------------------------------------------------+
| case                                          | outcome                                                   |
+===============================================+===========================================================+
| AHB write to a live register during a copy    | the write reaches the live register only. The holding     |
|                                               | set keeps the copied values, and the core gets them.      |
+-----------------------------------------------+-----------------------------------------------------------+
| commit while a frame runs                     | the set is copied at once and taken by the core when      |
|                                               | the running frame is done. It replaces the frames left    |
|                                               | of the old set. ``COPY_PENDING`` stays set until then.    |
|                                               | A request that reaches the core's synchronizer by the     |
|                                               | ``clk`` edge that accepts the frame's last pixel is       |
|                                               | taken at that frame's end. A later one waits for the      |
|                                               | end of the old set's next frame, if it has one.           |
+-----------------------------------------------+-----------------------------------------------------------+
| commit while ``COPY_PENDING``                 | refused: sets only ``COMMIT_LOST``, whatever the frame    |
|                                               | size                                                      |
+-----------------------------------------------+-----------------------------------------------------------+
| commit of an oversized frame                  | refused, ``SIZE_ERROR`` set, no frame started             |
+-----------------------------------------------+-----------------------------------------------------------+
| write and commit in consecutive transfers     | the commit copies the value just written                  |
+-----------------------------------------------+-----------------------------------------------------------+
| erroneous transfer in the second cycle of an  | taken, and its own response follows at once.              |
| ERROR response                                | ``BUS_ERROR`` stays set.                                  |
+-----------------------------------------------+-----------------------------------------------------------+
| W1C of ``BUS_ERROR`` in a write's data phase, | ``BUS_ERROR`` stays set. The new ERROR sets it at the     |
| next address phase erroneous                  | edge where the write would clear it, and the set wins.    |
+-----------------------------------------------+-----------------------------------------------------------+
| erroneous write to ``STATUS`` with bit 6 set  | ERROR response, ``BUS_ERROR`` stays set (for example a    |
|                                               | byte write at 0x004 or a word write at 0x006)             |
+-----------------------------------------------+-----------------------------------------------------------+
| ``hresetn`` during a copy                     | the copy is dropped. The core keeps its shadow set or     |
|                                               | has already taken the whole new one.                      |
+-----------------------------------------------+-----------------------------------------------------------+
| ``hresetn`` low at the end of an erroneous    | the transfer is not taken and no response follows         |
| address phase                                 |                                                           |
+-----------------------------------------------+-----------------------------------------------------------+
| ``hresetn`` in the first or second cycle of   | the response ends at once and ``BUS_ERROR`` is            |
| an ERROR response                             | cleared                                                   |
+-----------------------------------------------+-----------------------------------------------------------+
| read of ``ID`` in the first cycle of an ERROR | not taken, because ``hready`` is low. Held into the       |
| response (from release 1.4)                   | second cycle, it is taken there as in the next row        |
+-----------------------------------------------+-----------------------------------------------------------+
| read of ``ID`` in the second cycle of an      | taken: OKAY with the ``ID`` word after the response.      |
| ERROR response (from release 1.4)             | ``BUS_ERROR`` stays set                                   |
+-----------------------------------------------+-----------------------------------------------------------+
| write to ``ID`` in the second cycle of an     | taken, and its own ERROR response follows at once.        |
| ERROR response (from release 1.4)             | ``BUS_ERROR`` stays set                                   |
+-----------------------------------------------+-----------------------------------------------------------+
| W1C of ``BUS_ERROR`` in a write's data phase, | ``BUS_ERROR`` is cleared, and the read returns the        |
| next address phase a read of ``ID`` (from     | ``ID`` word with OKAY                                     |
| release 1.4)                                  |                                                           |
+-----------------------------------------------+-----------------------------------------------------------+
| read of ``ID`` in the first cycle after       | taken: OKAY with the ``ID`` word. ``hresetn`` alone,      |
| ``hresetn`` rises (from release 1.4)          | without ``rst_n``, leaves ``ID`` as it is                 |
+-----------------------------------------------+-----------------------------------------------------------+
| read of ``STATUS`` in the first cycle after   | taken: OKAY with ``CORE_RESET``, ``BUSY`` and             |
| ``hresetn`` rises, ``rst_n`` high (from       | ``WEIGHTS_VALID`` as the core has them, lagged as         |
| release 2.2)                                  | always; the W1C bits and ``OUTPUT_HELD`` read 0           |
+-----------------------------------------------+-----------------------------------------------------------+
| W1C of ``OUTPUT_HELD`` while the synchronized | ``OUTPUT_HELD`` stays set. The set wins, as for           |
| ``held`` is 1 (from release 2.1)              | ``BUS_ERROR``                                             |
+-----------------------------------------------+-----------------------------------------------------------+
| W1C of ``OUTPUT_HELD`` after the take that    | ``OUTPUT_HELD`` is cleared, and a read in the next        |
| cleared ``held`` (from release 2.1)           | address phase returns bit 7 as 0                          |
+-----------------------------------------------+-----------------------------------------------------------+
| take of a set and a held pixel (from release  | never meet: a set is taken only between frames, when      |
| 2.1)                                          | ``out_valid`` is 0                                        |
+-----------------------------------------------+-----------------------------------------------------------+
| ``rst_n`` with a set pending or being taken   | ``COPY_PENDING``, read while ``rst_n`` is low and once it |
|                                               | has been low for four ``hclk`` cycles, gives the outcome. |
|                                               | If it is 1, the core takes the whole set after its reset  |
|                                               | ends, also a set that it took just before ``rst_n``       |
|                                               | fell. If it is 0, the set was cleared with the shadow     |
|                                               | registers, as after any ``rst_n``, and the host commits   |
|                                               | again once ``BUSY`` reads 0. A set committed later in     |
|                                               | the reset is taken after it ends                          |
+-----------------------------------------------+-----------------------------------------------------------+
| first transfer after ``hresetn`` rises        | taken normally, also after a reset that ended an ERROR    |
|                                               | response                                                  |
+-----------------------------------------------+-----------------------------------------------------------+
| first transfer after ``rst_n`` rises          | AHB is unaffected. The core takes a pending set on the    |
|                                               | fifth ``clk`` edge after the release at the earliest.     |
+-----------------------------------------------+-----------------------------------------------------------+
| SV pixel or response beat in the first cycle  | not taken: ``sv_ready`` and ``fetch_rsp_ready`` are low   |
| after ``rst_n`` rises                         | at the first three ``clk`` edges after ``rst_n`` rises    |
+-----------------------------------------------+-----------------------------------------------------------+

The rows on ERROR responses and ``BUS_ERROR`` hold from release 1.2, those
on ``ID`` from release 1.4, those on ``OUTPUT_HELD`` from release 2.1, and
the one on ``STATUS`` after ``hresetn`` from release 2.2.
