===============================================================================
mcdi: motion-compensated deinterlacer, specification
===============================================================================

1 Design
========

The block ``mcdi`` converts interlaced fields of two video inputs, main and
picture-in-picture (PiP), into progressive frames. Fields are read from DRAM
and frames are written back to DRAM one tile at a time over a 128-bit AXI4
master. A tile is 96 pixels by 8 field lines of 4:2:2 video with 8-bit
samples. The field size is programmable up to 1920 x 540 (1080i50/60).
Software controls the block through a 32-bit AHB-Lite slave on the fabric
clock, and the input front end marks the start of every field with a strobe.

The block is one flat level with the units listed below. ``LANES`` is 2.

=================== =================================== ======
Unit                Modules                             Copies
=================== =================================== ======
Fetch engine        ``mcdi_fetch``, ``mcdi_axi``,        1
                    ``mcdi_history``, ``mcdi_cadence``
Processing core     ``mcdi_core``, ``mcdi_window``,      1
                    ``mcdi_tilebuf``, ``mcdi_outbuf``,
                    ``mcdi_vectors``
Motion estimator    ``mcdi_estimator``                   1
Interpolation lane  ``mcdi_lane`` with ``mcdi_intra``    2
                    and ``mcdi_fallback``
Register block      ``mcdi_regs``, ``mcdi_cdc``          1
Kit layer           ``mcdi_sram_512x32``,                15 + 7
                    ``mcdi_sram_256x32``,
                    ``mcdi_clock_gate``, ``mcdi_sync``,
                    ``mcdi_reset_sync``
=================== =================================== ======

Ports and registers are specified in the interface specification. This
document specifies the processing, which a reference model (``model/``)
implements bit for bit, and the structure of the RTL.

2 Video formats in DRAM
=======================

2.1 Fields and frames
---------------------

Fields and frames are stored as packed 4:2:2 lines. Pixel ``x`` of a line
occupies bytes ``2x`` and ``2x + 1`` of the line: the luma sample Y(x) and
the chroma sample C(x). C(x) is Cb for even ``x`` and Cr for odd ``x``, so a
line reads Y0 Cb0 Y1 Cr0 Y2 Cb1 and so on. One 16-byte AXI beat carries 8
pixels. Byte 0 of a beat is bits 7:0 of the data bus.

The field width ``W`` is a multiple of 8 from 16 to 1920 pixels. The field
height ``H`` is a multiple of 4 from 8 to 540 lines. Neither needs to be a
multiple of the tile size. The output frame is ``W`` pixels by ``2H`` lines.

Each input has a ring of 8 field buffers, 4 frame buffers and 2 vector
buffers. The field with sequence number ``k`` (section 4.1) uses the buffers
below, where the base, spacing and stride values are the input's registers.

============== ============================================ ====================
Data           Address of line or row ``n``                 Lines or rows
============== ============================================ ====================
Field ``k``    FIELD_BASE + (k mod 8) x FIELD_BUF +         ``H`` field lines
               n x IN_STRIDE
Frame ``k``    FRAME_BASE + (k mod 4) x FRAME_BUF +         ``2H`` frame lines
               n x OUT_STRIDE
Vectors ``k``  VEC_BASE + (k mod 2) x VEC_BUF + n x 512     ``H / 4`` block rows
============== ============================================ ====================

Every base, spacing and stride is a multiple of 16 bytes. The block never
reads or writes a byte outside these lines.

2.2 Frame lines
---------------

A top field (parity 0) holds frame lines ``2y`` and a bottom field (parity
1) frame lines ``2y + 1``, where ``y`` is the field line. For a field of
parity ``P`` the block copies field line ``y`` to frame line ``2y + P`` and
computes the missing frame line ``2y + 1 - P``. Block row ``r`` of the field
(field lines ``4r`` to ``4r + 3``) therefore always yields frame lines ``8r``
to ``8r + 7``.

2.3 Vectors
-----------

A vector (vx, vy) is the physical motion of the picture from the previous
field to the current one, in half pixels horizontally and half field lines
vertically (one unit vertically is one frame line). A pixel at (x, y) of the
current field came from (x - vx/2, y - vy/2) of the previous field in field
coordinates. Each 8 x 4 block of a field has one vector, stored as 16 bits:
vx in bits 7:0 and vy in bits 15:8, both two's complement. Block (bx, by) is
at byte ``2 bx`` of vector row ``by``. Vectors lie in the range vx from -48 to
48 and vy from -15 to 15.

3 Processing
============

This section defines the output exactly. All arithmetic is on integers,
``>>`` is an arithmetic shift right (rounding toward minus infinity), and
``clip(v, a, b)`` limits ``v`` to the range from ``a`` to ``b``.

3.1 Geometry
------------

The field is divided into blocks of 8 pixels by 4 field lines, ``BW = W / 8``
block columns and ``BH = H / 4`` block rows. Block (bx, by) covers pixels
``x0 = 8 bx`` to ``x0 + 7`` of field lines ``y0 = 4 by`` to ``y0 + 3``.
Tiles are 12 block columns by 2 block rows. Tiles in the last tile column or
row may be narrower or have one block row.

Tiles are processed row by row from the top, left to right in a row. Inside a
tile the blocks are processed in column pairs: (tile row 0, column 0), (tile
row 1, column 0), (tile row 0, column 1), and so on. The output does not
depend on this order, because every candidate vector is defined by position.

3.2 Sample access
-----------------

Y(x, y) and C(x, y) are the luma and chroma samples of a field. A line index
outside the field is clipped: ``Y(x, y)`` means ``Y(x, clip(y, 0, H - 1))``.
Column indices are never outside the field (section 3.4 and 3.7 ensure this).

The previous-field sample at half-pixel column ``hx`` and half-line ``hy`` is

::

    x0 = hx >> 1      x1 = x0 + (hx & 1)
    y0 = hy >> 1      y1 = y0 + (hy & 1)
    S(hx, hy) = (Yp(x0, y0) + Yp(x1, y0) + Yp(x0, y1) + Yp(x1, y1) + 2) >> 2

where Yp is the luma of the reference field (the previous field, or the
partner field in film mode). With only one of the two fractions set this is
the rounded average of two samples, and with neither it is the sample itself.

3.3 Modes
---------

Each field is processed in one of three modes.

============ ================================================================
Mode         When
============ ================================================================
intra        The previous field is absent (section 4.2), and the cadence
             detector is not locked.
video        The previous field is present and the detector is not locked.
             The previous field is the reference field.
film         The detector is locked and the predicted partner field is
             present. The partner is the reference field.
============ ================================================================

3.4 Candidates
--------------

In video mode the estimator chooses one vector for every block from six
candidates, in this order:

===== =========== =========================================================
Index Candidate   Vector
===== =========== =========================================================
0     zero        (0, 0)
1     left        winner of block (bx - 1, by); (0, 0) if bx = 0
2     above       winner of block (bx, by - 1); (0, 0) if by = 0
3     temporal    vector of block (bx, by) in the previous field's vectors
4     diagonal    vector of block (min(bx + 1, BW - 1), min(by + 1, BH - 1))
                  in the previous field's vectors
5     update      left candidate + U[(bx + 3 by) mod 8]
===== =========== =========================================================

The temporal and diagonal candidates are (0, 0) when the previous field's
vectors are not valid (section 4.2). The update table is fixed:

===== ======= ======= ======= ======= ======= ======= ======= =======
Entry 0       1       2       3       4       5       6       7
===== ======= ======= ======= ======= ======= ======= ======= =======
U     (1, 0)  (-1, 0) (0, 1)  (0, -1) (3, 0)  (-3, 0) (0, 2)  (0, -2)
===== ======= ======= ======= ======= ======= ======= ======= =======

Every candidate is clamped before it is judged, so that every sample it reads
lies inside the field horizontally and inside the search window vertically:

::

    vx = clip(vx, max(-48, 2 x0 + 16 - 2W), min(48, 2 x0))
    vy = clip(vy, -15, 15)

3.5 Block match
---------------

The sum of absolute differences of candidate (vx, vy) for a block in a field
of parity ``P`` is

::

    SAD = sum over x = x0..x0+7, y = y0..y0+3 of
          | Y(x, y) - S(2x - vx, 2y - vy + 2P - 1) |

The term ``2P - 1`` accounts for the half-line offset between the current
field and a reference field of the other parity, so the zero vector means a
still picture. The cost of a candidate is its SAD plus its penalty from the
PENALTY registers (the temporal penalty applies to both temporal
candidates). The candidate of least cost wins, and of equal costs the lower
index wins. The winner's SAD is the block SAD.

In film mode every block's vector is (0, 0) and the block SAD is the zero
candidate's SAD. In intra mode every vector is (0, 0) and the block SAD is 0.
The vectors of every processed field are written to its vector buffer.

3.6 Cadence sum
---------------

In video and film modes the cadence sum of a field is the sum over all blocks
of the zero candidate's SAD (before penalty), against the reference field.

3.7 Missing pixels
------------------

Every missing pixel at column ``x`` of frame line ``m = 2y + 1 - P`` has a
field line above it and one below, A and B:

====== ============================ ============================
Parity A (line above)               B (line below)
====== ============================ ============================
0      field line ``y``             field line ``y + 1`` (clipped)
1      field line ``y - 1`` (clipped) field line ``y``
====== ============================ ============================

A lane produces, per pixel, a luma and a chroma result by three methods.

**Intra.** For each offset ``d`` from -3 to 3 with ``0 <= x - |d|`` and
``x + |d| <= W - 1``, the cost is ``|YA(x + d) - YB(x - d)|``. Offsets are
tried in the order 0, -1, 1, -2, 2, -3, 3, and an offset replaces the chosen
one only at a strictly lower cost. With the chosen ``d`` and ``dc``, which is
``d`` rounded toward zero to an even number (so that chroma keeps its Cb or
Cr position):

::

    Yi = (YA(x + d) + YB(x - d) + 1) >> 1
    Ci = (CA(x + dc) + CB(x - dc) + 1) >> 1

**Motion-compensated (video mode).** With the block's vector (vx, vy), the
reference half-line is ``hy = 2y - vy`` for both parities, which is the
missing frame line moved by the vector. The filter phase is ``vy & 1``. The
two reference lines are ``l0 = hy >> 1`` and ``l1 = l0 + (hy & 1)``, clipped
to the field. The luma reference samples are interpolated horizontally and
the chroma samples are moved by whole chroma samples of the same kind:

::

    Q0y = S(2x - vx, 2 l0)        Q1y = S(2x - vx, 2 l1)
    xc  = x - 2 (vx >> 2)
    Q0c = Cp(xc, l0)              Q1c = Cp(xc, l1)

The generalized-sampling filter then weighs the current-field samples and the
reference samples with the phase's coefficients (c0, c1, c2) from the GST
registers, signed 6-bit values whose sum is normally 16:

::

    My = clip((c0 (YA(x) + YB(x)) + c1 Q0y + c2 Q1y + 8) >> 4, 0, 255)
    Mc = clip((c0 (CA(x) + CB(x)) + c1 Q0c + c2 Q1c + 8) >> 4, 0, 255)

**Weave (film mode).** The missing line is the partner field's line ``y``,
which lies exactly on frame line ``m``: ``My = Yp(x, y)``, ``Mc = Cp(x, y)``.

**Choice.** The pixel is the intra result in intra mode. In video mode it is
the intra result if the block SAD exceeds SAD_THRESH, or if ``My`` lies
outside the range from ``min(YA(x), YB(x)) - VC_THRESH`` to
``max(YA(x), YB(x)) + VC_THRESH``, and (My, Mc) otherwise. In film mode only
the range check applies. The check uses luma alone and chooses both samples.

4 Field sequencing
==================

4.1 Field starts
----------------

A strobe on ``fs_main`` or ``fs_pip`` marks the start of a field of that
input, with its parity on ``fs_main_bottom`` or ``fs_pip_bottom`` in the same
cycle. A strobe is taken only while the input is enabled (CTRL). The block
then captures the input's registers through the configuration handshake
(section 5.3) and records an entry for the field in the input's history.
Captures of the two inputs are served one at a time, main first when both
wait. A strobe that arrives while the previous strobe of the same input is
still waiting for its capture is ignored and raises STROBE_OVERRUN.

Fields of each input are numbered from 0, counting every strobe taken since
the input was last enabled, restarted by a command, or since the end of a
core reset. The history has eight entries, one for each field buffer, so the
entry of field ``k`` is overwritten by field ``k + 8``. An entry holds the
parity, ``W``, ``H`` and the field's three buffer addresses and two strides.
A capture that is discarded (the fabric domain was seen in reset during the
handshake) still takes a number, but its entry is marked invalid and the
field is never processed, nor used as a previous or partner field.

4.2 Processing order
--------------------

A field is processed once the field after it has completed in DRAM, so field
``k`` becomes ready when the entry of field ``k + 2`` is recorded. Ready fields
of both inputs are queued in the order in which they became ready, and are
processed one at a time in that order. The queue holds 8 fields. A field that
finds the queue full is dropped.

When field ``k`` of an input reaches the head of the queue, it is dropped if
its entry is invalid, if the input is disabled, or if its newest field number
``N`` exceeds ``k + 4``, because the front end may then overwrite the buffer
of field ``k - 1`` while ``k`` is processed. FIELD_DROPPED is raised for every
field dropped except those of a disabled input.

The previous field of field ``k`` is present when the entry of ``k - 1`` is
valid, has the same ``W`` and ``H``, and has the other parity. The previous
field's vectors are valid when, in addition, field ``k - 1`` was processed in
video mode since the input's history was last cleared. The first fields
after enable, a restart command or a core reset therefore have no previous
field.

4.3 Cadence detection
---------------------

Each input has its own cadence detector. After every field processed in video
mode the detector classifies the transition from the previous field as
*same* (the cadence sum is at most CAD_THRESH) or *new*, and keeps the last
ten classifications. A field processed in intra mode clears them.

The detector locks to 2:2 film when the last six classifications alternate
(three full periods of *same*, *new*). It locks to 3:2 film when the last ten
follow the 3:2 pattern, which repeats *same*, *same*, *new*, *same*, *new*,
at any phase (two full periods). A 3:2 sequence never alternates for six
transitions, so it cannot lock to 2:2 first. On locking, the detector knows
the pattern's phase and so predicts the transition into every later field.

While locked, field ``k`` is processed in film mode. Its partner is field
``k - 1`` when the predicted transition into ``k`` is *same*, and field
``k + 1`` when it is *new*. The partner must be present by the rules for a
previous field in section 4.2 (valid, same size, other parity). The cadence
sum is taken against the partner and must be at most CAD_THRESH. If it is
not, the field is still completed in film mode (the range check turns its
combed pixels into intra pixels) and the detector unlocks and clears its
classifications. If the partner is absent the detector unlocks and the field
is processed as if unlocked.

5 Structure
===========

5.1 Data path
-------------

The fetch engine reads, for each tile, the current field's tile with margins
(112 pixels by 9 field lines) into one half of the tile buffer, the reference
field's window strips into the search window, and the previous field's
vectors into the temporal vector rows. The processing core then runs the
estimator and the two lanes over the tile's blocks and writes the output
pixels to the output buffer, from which the fetch engine writes frame lines
back. Vectors go back to DRAM through the fetch engine.

A block slot is 16 cycles. In every slot the estimator judges the six
candidates of one block (three window reads each), and each lane produces
one missing pixel and its field-line partner per cycle, 16 pairs a block.
Lane 0 takes the even pixel columns and lane 1 the odd ones.

5.2 Memories
------------

Every memory is a 1RW+1R macro behind ``mcdi_sram_512x32`` or
``mcdi_sram_256x32``. Read data is valid in the cycle after the address on
either port, and the consumer registers it with no logic in between. Luma
and chroma are kept in separate words of 4 samples each (sample ``x`` mod 4
in bits ``8 (x mod 4) + 7`` to ``8 (x mod 4)``), so a luma word and a chroma
word cover the same 4 pixels. In ``scan_shift`` a wrapper holds both chip
selects off. A port-1 read never addresses the word that port 0 writes in the
same cycle, and every wrapper asserts it.

============== ========== ================================================
Memory         Macros     Organization
============== ========== ================================================
Tile buffer    2 x 512x32 macro 0 luma, macro 1 chroma; two halves of 256
                          words, each 9 lines of 28 words (112 pixels)
Search window  8 x 256x32 24 lines x 160 columns, circular in x; bank
                          ``(wcol mod 4) + 4 (line mod 2)``, address
                          ``2 (10 (line >> 1) + ((wcol mod 40) >> 2)) + c``
                          where ``wcol = column / 4`` and ``c`` is 1 for
                          chroma
Output buffer  2 x 512x32 macro 0 luma, macro 1 chroma; two halves of 256
                          words, each a group of up to 4 block columns by
                          16 frame lines
Above vectors  1 x 256x32 one vector a word: the winners of the block row
                          above the tile row
Temporal       2 x 256x32 the previous field's vectors for block rows
vectors                   ``by`` and ``by + 1`` of the current tile row
============== ========== ================================================

The window holds, for tile row ``t`` (block rows ``2t`` and ``2t + 1``),
reference lines ``8t - 8`` to ``8t + 15`` (clipped) as window lines 0 to 23.
For the tile at ``X0 = 96 tc`` the blocks read window columns ``X0 - 24`` to
``X0 + 119``. Columns are filled in strips of 32 columns (4 beats of each of
24 lines), and the window's 160 columns let the fill run up to 40 columns
ahead of the processing.

5.3 Unit interfaces
-------------------

The fetch engine (F) and the processing core (C) meet at the signals of
``mcdi.sv``, all on ``core_clk``. A ``valid``/``ready`` pair transfers in
every cycle in which both are high, and ``valid`` never falls before its
transfer. The rules below are the whole contract between the two units.

**Tile commands.** F sends ``tile_cmd`` once the tile's current-field half is
completely written through ``tilefill`` and, for the first tile of a tile
row, once the temporal vector rows that the row needs are written through
``vecfill``. C pulses ``tile_done`` with ``tile_done_half`` once it will read
that half no more, after which F may fill it again. Tiles arrive in
processing order, and F never sends a tile of a new field before C has
returned every tile of the previous one.

**Tile buffer fill.** Half ``h`` of the tile buffer holds, for the tile at
``X0 = 96 tile_col``, 9 lines of 112 pixels from column ``X0 - 8``. Line
``i`` is field line ``clip(8 tile_row - parity + i, 0, H - 1)``. Word column
``w`` (0 to 27) holds pixels ``X0 - 8 + 4w`` to ``X0 - 5 + 4w``. A
``tilefill`` beat writes word columns ``tilefill_wcol`` and
``tilefill_wcol + 1`` (``tilefill_wcol`` even) of line ``tilefill_line``:
pixel ``j`` of the beat is luma bits ``8j + 7`` to ``8j`` and chroma likewise.
F writes only beats inside the field; the others are never read.

**Window fill.** At the start of each tile row F waits for ``win_row_idle``
(C has finished every block of the previous tile row; C then holds
``win_free`` at 0), sets ``win_filled`` to 0 and fills the row's window.
Window line ``i`` holds reference field line ``clip(8 tile_row - 8 + i, 0, H
- 1)``. A ``winfill`` beat writes pixels ``winfill_col`` to ``winfill_col +
7`` (``winfill_col`` a multiple of 8) of window line ``winfill_line``. F
writes column ``c`` only while ``c < win_free + 160``, and raises
``win_filled`` to ``c`` only when every column below ``c`` is written for all
24 lines. F fills only columns inside the field. C reads a block at ``x0``
only when ``win_filled >= min(x0 + 32, W)``, and raises ``win_free`` to ``c``
only when it will read no column below ``c`` in the row again. C drops
``win_row_idle`` when it takes the first tile command of a row.

**Temporal vectors.** A ``vecfill`` word holds the previous field's vectors
of block row ``vecfill_row`` at block columns ``2 vecfill_index`` (bits 15:0)
and ``2 vecfill_index + 1`` (bits 31:16). Block row ``r`` may be written once
every block of tile row ``floor(r / 2) - 2`` is finished. Tile row ``t`` needs
block rows ``2t`` to ``min(2t + 2, BH - 1)``. F writes nothing when the
previous field's vectors are not valid, and the tile command says so.

**Vectors out.** C sends every block's winner once, in processing order, with
the zero candidate's SAD for the cadence sum.

**Output groups.** C writes output pixels in groups of up to 4 block columns
of one tile (both block rows) into an output buffer half, and sends
``outgrp`` once a group is complete: the half, the first pixel column
``outgrp_x``, the number of block columns, whether it has two block rows, and
the first frame line. In half ``h``, frame line ``l`` of the group (0 to 15)
and word column ``w`` (0 to 7) are at address ``256 h + 8 l + w`` of both
output macros. F reads them through ``outrd`` (data in the next cycle, to be
registered at once), writes them to DRAM, and pulses ``outgrp_free`` with the
half when it has read the whole group. C writes a half again only after that
pulse.
