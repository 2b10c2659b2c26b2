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
Kit layer           ``mcdi_sram_512x32``,                15 SRAMs,
                    ``mcdi_sram_256x32``,                6 clock
                    ``mcdi_clock_gate``, ``mcdi_sync``,  gates
                    ``mcdi_reset_sync``
=================== =================================== ======

The plan sized the block at about 85,000 cells at two lanes. The first
synthesis of the complete RTL gave 90,012 cells and the RTL of this revision
gives 87,520 (run synth-3 in ``runs/runs.csv``), so the planned size is
corrected to about 88,000 cells. The split differs from the plan: the lanes
take about 5,000 cells, and the fetch engine and the processing core about
30,000 each, mostly in line buffers, the field history and the AXI port's
buffers. ``LANES`` stays 2, because one lane misses the throughput goal.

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
                                                            of 512 bytes, each
                                                            written in its
                                                            first ``2 BW``
                                                            bytes (section 3.1)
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
5     update      winner of block (bx - 1, by) + U[(bx + 3 by) mod 8];
                  U[(bx + 3 by) mod 8] if bx = 0
===== =========== =========================================================

The temporal and diagonal candidates are (0, 0) when the previous field's
vectors are not valid (section 4.2). The update table is fixed:

===== ======= ======= ======= ======= ======= ======= ======= =======
Entry 0       1       2       3       4       5       6       7
===== ======= ======= ======= ======= ======= ======= ======= =======
U     (1, 0)  (-1, 0) (0, 1)  (0, -1) (3, 0)  (-3, 0) (0, 2)  (0, -2)
===== ======= ======= ======= ======= ======= ======= ======= =======

The update candidate adds U to the left neighbour's winner as stored, before
this block's clamp. Every candidate is clamped before it is judged, so that every sample it reads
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

====== ================================ ================================
Parity A (line above)                   B (line below)
====== ================================ ================================
0      field line ``y``                 field line ``y + 1`` (clipped)
1      field line ``y - 1`` (clipped)   field line ``y``
====== ================================ ================================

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
field is never processed, nor used as a previous or partner field. An entry
whose ``W`` or ``H`` lies outside the range of section 2.1 is marked invalid
in the same way.

4.2 Processing order
--------------------

A field is processed once the field after it has completed in DRAM, so field
``k`` becomes ready when the entry of field ``k + 2`` is recorded. Ready fields
of both inputs are queued in the order in which they became ready, and are
processed one at a time in that order. The queue holds 8 fields besides the
one in progress. A field that finds the queue full is dropped.

Field ``k`` of an input is taken from the head of the queue once the field
ahead of it has completed. It is then dropped if its entry is invalid, if
the input is disabled, or if its newest field number ``N`` exceeds
``k + 4``, because the front end may then overwrite the buffer of field
``k - 1`` while ``k`` is processed. FIELD_DROPPED is raised for every field
dropped except those of a disabled input. Disabling an input or a restart
command of it clears its history and makes the entries of its queued fields
invalid, so they are dropped at the head by these rules.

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
ten classifications. A field processed in intra mode, and a dropped field,
clear them and unlock the detector. A field that finds the queue full does
so at once. The detector is also cleared whenever its input's history is
cleared (while the input is disabled, by a restart command and by a core
reset).

The detector locks to 2:2 film when the last six classifications alternate,
in either order. It locks to 3:2 film when the last ten follow the 3:2
pattern, which repeats *same*, *same*, *new*, *same*, *new*, at any phase
(two full periods). On locking, the detector knows the pattern's phase and so
predicts the transition into every later field.

A 3:2 sequence alone never alternates for six transitions, but a cut can
make it lock to 2:2. Video, whose transitions are all *new*, followed by 3:2
film that enters at its second transition gives *new*, *same*, *new*,
*same*, *new*, *same*, and the detector locks to 2:2. The next field is
predicted *new* and woven with the wrong partner. The range check turns part
of that field into intra pixels, its cadence sum exceeds CAD_THRESH, and the
detector unlocks after it as described below. It can then lock to 3:2 after
ten further classifications.

While locked, field ``k`` is processed in film mode. Its partner is field
``k - 1`` when the predicted transition into ``k`` is *same*, and field
``k + 1`` when it is *new*. The partner must be present by the rules for a
previous field in section 4.2 (valid, same size, other parity). The cadence
sum is taken against the partner and must be at most CAD_THRESH. If it is
not, the field is still completed in film mode (the range check turns its
combed pixels into intra pixels) and the detector unlocks and clears its
classifications. If the partner is absent the detector unlocks, clears its
classifications and processes the field as if unlocked.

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

Read data arrives in order, and the tile buffer takes a beat in two free
port-0 cycles while the window takes one a cycle. The fetch engine therefore
reads tile lines in bursts of 2 beats, which alternate with the window's
bursts of 4 beats (one strip line), and the tile buffer holds one spare beat.
Vector rows are read first. The window is read alone while its next strip
starts less than 72 columns beyond ``win_free``, which covers the strip that
any waiting pair needs, even at a row start. A strip is started only when it
ends within 128 columns of ``win_free``.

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
Output buffer  2 x 512x32 macro 0 luma, macro 1 chroma; four group slots
                          of 128 words, each a group of up to 4 block
                          columns by 16 frame lines
Above vectors  1 x 256x32 one vector a word: the winners of the block row
                          above the tile row
Temporal       2 x 256x32 the previous field's vectors, a ring of four
vectors                   block rows (even rows in macro 0, odd rows in
                          macro 1)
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
that half no more, after which F may fill it again. In an intra field F
fills no window and C reads none. Tiles arrive in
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
24 lines. F fills only columns inside the field. C starts a block only once
``win_filled`` has reached the column that section 5.4 gives for it, and
raises ``win_free`` to ``c`` only when it will read no column below ``c`` in
the row again. C drops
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
of one tile (both block rows) into one of four group slots of the output
buffer, in slot order 0, 1, 2, 3, and sends ``outgrp`` once a group is
complete: the slot (``outgrp_half``, two bits), the first pixel column
``outgrp_x``, the number of block columns, whether it has two block rows, and
the first frame line. In slot ``g``, frame line ``l`` of the group (0 to 15)
and word column ``w`` (0 to 7) are at address ``128 g + 8 l + w`` of both
output macros. F reads them through ``outrd`` (data in the next cycle, to be
registered at once), writes them to DRAM, and pulses ``outgrp_free`` with the
slot when it has read the whole group. C writes a slot again only after that
pulse. Four slots rather than two let the write-back of one group overlap the
filling of the next two, which the sustained rate needs.

5.4 Block start
---------------

C starts the blocks of a tile in column pairs, one block at the end of each
16-cycle slot. Block (j, 0) of the pair at ``x = X0 + 8 j`` starts when the
conditions below hold, and block (j, 1) follows at the end of the next slot.
The candidates of a pair read window columns up to ``x + 31``, the 8 columns
of the block and 24 columns of search reach. The pair therefore waits until
the window holds the first ``min(x + 32, W)`` columns of the tile row. The
fill reports columns in strips of 32, so the first pair of a tile row starts
on the row's first strip and does not wait for the second.

The conditions of a pair are listed below.

=========== ==================================================================
Condition   Holds when
=========== ==================================================================
Tile        the tile's command was taken at least 2 cycles before, and the
            tile's previous pair has started
Window      ``win_filled``, passed on once every beat below it is written, is
            at least ``min(x + 32, W)``; an intra field has no window condition
Vectors     the four-entry queue of vectors out has room for both blocks of
            the pair (for one block in a tile with one block row)
Group slot  the output group slot is free, where the pair opens a group
            (``j`` a multiple of 4)
Spacing     in a tile with one block row, no block started in the previous
            slot
=========== ==================================================================

A pair never starts before all conditions hold. Once they do, it starts at
the end of the current slot, or of the next one when they are met in the
current slot's last cycle, which is at most 16 cycles later.

Slots end at the 16th rising edge of ``core_clk`` after the release of
``core_rst_n`` and at every 16th edge after that, so the window condition
sets a latency that shows at the AXI ports. Group ``k`` of a tile row holds
the pairs at ``x = 32 k`` to ``32 k + 24`` and writes frame lines ``16 t`` to
``16 t + 15`` from pixel column ``32 k``. Its first pair needs window strip
``k``, and the other three need strip ``k + 1`` (columns ``32 k + 32`` to
``32 k + 63``). The edges of the latency are given in the table below.

=========== ===================================================================
Edge        Event
=========== ===================================================================
B           the last beat of strip ``k + 1`` (of its 24th window line) is
            transferred on the read data channel
E           the first slot end 11 or more edges after B; the pair at
            ``x = 32 k + 8`` starts here
E + 160     ``AWVALID`` is first sampled high with the group's first address
            (frame line ``16 t``, column ``32 k``)
=========== ===================================================================

The latency holds for every group of four pairs with two block rows that
does not open a tile (``k`` not a multiple of 3), whenever edge E + 160 comes
160 or more cycles after the edge at which ``AWVALID`` first showed the
previous group's first address. The pairs before the group and the
write-back of the previous group then hold nothing back. A first pair that
waited for strip ``k + 1`` as well would start at E and move the write to
E + 192.

The latency is specified for a memory that returns the first beat of a read
burst at most 32 core cycles after its address. Every timed group met it at
10, 20, 24, 28 and 32 cycles. At 40 cycles and more, some groups start one
slot early while the frames stay correct. These groups are listed in section
6 of the verification plan.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The block has two clock domains, listed below. The clocks are asynchronous in
``func``. In ``scan_shift`` both clock ports carry the shift clock, and the
constraints keep the clock names ``core_clk`` and ``fabric_clk``.

============== ======= ========== ===========================================
Clock          func    scan_shift Logic
============== ======= ========== ===========================================
``core_clk``   100 MHz 25 MHz     fetch engine, processing core, estimator,
                                  lanes, core side of ``mcdi_cdc``
``fabric_clk`` 50 MHz  25 MHz     ``mcdi_regs``, fabric side of ``mcdi_cdc``,
                                  ``irq``
============== ======= ========== ===========================================

6.2 Resets
----------

Both resets are asserted asynchronously and released synchronously to their
own clock by the chip's reset controller, as AMBA requires of ARESETn and
HRESETn. Each reset is therefore used directly in its own domain, with no
synchronizer, and is timed at its port for recovery and removal (section
10.3). A strobe or AHB transfer in the first cycle after the release is
served. The effects of each reset at the ports are given in section 3.4 of
the interface specification.

The core reset is also the ARESETn of the AXI slave, which forgets all
transfers in flight when it is asserted. The master does the same. The whole
AXI port is reset, its counts of outstanding bursts and write beats included.
ARVALID, AWVALID and WVALID come from flops that ``core_rst_n`` clears, so they
fall as the reset is asserted and stay low until it ends. After the release
the port starts with nothing outstanding. The port does not finish started
bursts or wait for responses during the reset, because the slave is in reset
too and will answer nothing. The core reset is never extended inside the
block.

6.3 The other domain's reset
----------------------------

Each domain sees the resets across the boundary through ``mcdi_reset_sync``,
which asserts its output at once and releases it on the second rising edge of
its own clock after its input rises. Four of them are used, as listed below.

================ ============== ==============================================
Input            Clock          Reset pins driven
================ ============== ==============================================
both resets      ``fabric_clk`` capture request synchronizer, the fabric
                                side's capture load and acknowledge flops,
                                command request flop
both resets      ``core_clk``   status acknowledge synchronizer, status
                                request flop and its start delay flop, event
                                toggle, merge and hold-off flops
``core_rst_n``   ``fabric_clk`` the ``mcdi_sync`` that tells the fabric logic
                                that the core is in reset
``fabric_rst_n`` ``core_clk``   the ``mcdi_sync`` that tells the core logic
                                that the fabric is in reset
================ ============== ==============================================

Every other crossing flop takes its own domain's reset. These are the enable,
event and status request synchronizers, the command request and acknowledge
synchronizers, the capture acknowledge synchronizer, and the remaining
handshake state of each side.

Both choices are safe. A flop in the first two rows holds handshake state
that must start again when either side resets, and it is released two edges
after both resets have ended, so it never acts on a level launched before or
during a reset. A synchronizer on its own domain's reset samples a flop that
the other domain's reset holds at its reset value, so it sees at most one
clean change, which it synchronizes like any other. The receiving logic
takes that change as a normal step of its handshake or level, or ignores it
while it sees the other domain in reset.

Logic that must know whether the other domain is in reset takes the reset
synchronizer's output through a further ``mcdi_sync``. This covers the capture
discard, the COMMAND response, the masking of event edges and STATUS bit 5.
The reset synchronizer's output is never read as data, because it changes
asynchronously to the clock of the logic that would read it.

The reset synchronizer's own flops are scan flops, so a shift would pass the
chain's data onto the reset pins that they drive. Each reset synchronizer
therefore holds its output inactive while ``scan_en`` is high.

6.4 Crossings
-------------

The crossings between the domains are listed below. Each synchronizer stage is
inside ``mcdi_sync``, and no other flop samples a signal of the other domain.

===================== ============== ==============================================
Crossing              Direction      Structure
===================== ============== ==============================================
Other domain's reset  both ways      ``mcdi_reset_sync`` on the reset pins listed
                                     in section 6.3, then ``mcdi_sync`` for logic
MAIN_EN, PIP_EN       fabric to core ``mcdi_sync`` on each level
Configuration capture both ways      request from the core, acknowledge from the
                                     fabric, 361 data bits (``capture_t``) held
                                     stable
COMMAND               fabric to core request with the two command bits, acknowledge
                                     from the core
Events                core to fabric one toggle for each of the five events
                                     (``events_t``)
Status                core to fabric request and acknowledge with a 21-bit snapshot
                                     (``status_t``)
===================== ============== ==============================================

Requests and acknowledges are levels that stay high until the other side has
answered (four-phase handshakes). The data of a handshake is launched no later
than the level that qualifies it and stays stable until the handshake
completes. It is therefore sampled only after the qualifying level has passed
two synchronizer stages. A request that arrives while the receiving side masks
the other domain is served once the mask drops, because it is still high.

**Configuration.** At a field start the core raises the request for one input.
The fabric domain returns that input's registers and the processing
parameters, holds them stable while the request is high, and raises the
acknowledge. The core registers the data on the synchronized acknowledge. If
the core's logic sees the fabric domain in reset during the handshake, the
capture is discarded (section 4.1).

**Commands.** A write to COMMAND raises the request with the command bits and
holds HREADYOUT low. The core carries the command out and raises its
acknowledge. The write completes with OKAY when the acknowledge reaches the
fabric logic, and with ERROR when that logic sees the core reset first. The
fabric logic takes a new command once the acknowledge has fallen and the
register block has dropped the previous command at least once. A pipelined
COMMAND write drops it for two fabric cycles, while the acknowledge is still
high. Note that a command which the core acknowledged just before a core reset
can complete with ERROR, because the reset clears the acknowledge's
synchronizer. Nothing is lost, since the core reset clears the history and
numbering of both inputs.

**Events.** Each core event flips its toggle, and the fabric domain sets the
IRQ_STATUS bit on each change of the synchronized toggle. A toggle flips at
most once in eight core cycles, and events that arrive in the meantime are
merged into the next flip. Two flips inside one fabric period could cancel
before the fabric samples them. Edge detection is masked while the fabric
logic sees either domain in reset and for two fabric cycles after that ends.
While it is masked, the reference follows the synchronized toggle cycle by
cycle, so no edge is seen across a reset of either side.

**Status.** The core takes a snapshot of its STATUS fields (cadence states,
busy and the last done field numbers) and sends it by request and acknowledge.
A new snapshot starts as soon as the previous handshake has completed. While
the core is in reset the fabric keeps the last snapshot it received, and
STATUS bit 5 is set. The first snapshot after the reset carries the core's
reset state.

**Constraints.** Each path from one domain into the other, including the path
from the foreign reset port into its reset synchronizer, has ``set_max_delay``
of the destination period (10 ns into the core, 20 ns into the fabric) with
``-ignore_clock_latency``, and ``set_false_path -hold``. No clock groups or
full false paths are used, because they would remove the bound. The sign-off
crossing check holds the structure of this section.

7 Test
======

7.1 Scan chains
---------------

Every flop is a scan flop. The flops are replaced by their scan versions after
the floorplan, and 8 chains are stitched by placement after the first global
placement. Because no chain mixes clocks, no lock-up latch is needed. The
chains are assigned as listed below.

====== ============== ======================================
Chains Clock          Flops
====== ============== ======================================
0 to 6 ``core_clk``   core domain, split evenly by placement
7      ``fabric_clk`` fabric domain
====== ============== ======================================

No chain ends on a synchronizer's first stage, which keeps a possibly
metastable node off the scan outputs. The chains are ordered by location
alone, so a first stage may still feed the scan input of a flop other than its
own second stage, a scan-mode load that the crossing check does not see in
functional mode.
Each chain's last flop drives its ``scan_out`` port through an AND gate with
``scan_en``, added by the stitching script, so ``scan_out`` is 0 in functional
operation.

The memories are not in the chains. In ``scan_shift`` the SRAM wrappers hold
both chip selects off, which keeps the macros' contents while the chains
shift. A project script simulates a shift through every chain of the stitched
netlist.

7.2 Shift mode
--------------

In ``scan_shift`` the constraints hold both resets inactive by case
analysis, because the tester drives the reset ports. Both clock ports carry
the 25 MHz shift clock. ``scan_en`` reaches all flops, clock gates and SRAM
chip selects through a buffer tree, and is timed from its port against the
shift clock with the 10 ns budget of every port.

7.3 Clock gates
---------------

Clock gates are instances of ``mcdi_clock_gate`` with their test enable on
``scan_en``, which opens them while the chains shift. The RTL has one gate for
each lane and one each for the estimator, the fetch read path, the write-back
path and the register block, which is the only one on ``fabric_clk``.
Synthesis may infer more gates, with the same cell and the same test enable.

Every enable is formed from flops of the gate's own clock domain, so it is
settled before the rising edge that it passes or holds back. A gated clock runs only
in the cycles listed below and is stopped in all others. A field is in
progress from the cycle after the sequencer decides to process it, at the
head of the queue, to the cycle in which it raises the field's done event,
once every block and vector is written and the write engine is idle.

================ ============== ==============================================
Gate             Clock          Runs while
================ ============== ==============================================
Lane 0, lane 1   ``core_clk``   an input is offered to the lane, or one of
                                the lane's 5 pipeline stages holds one
Estimator        ``core_clk``   a block started, or was in its preparation,
                                estimation or late slot, in the cycle before
Fetch read path  ``core_clk``   a field is in progress, the read engine holds
                                a fill, descriptor or beat, or a read burst is
                                outstanding
Write-back path  ``core_clk``   a field is in progress, or a write burst or
                                response is outstanding
Register block   ``fabric_clk`` the data phase of a register write other
                                than COMMAND, with HSIZE 2, lasts
================ ============== ==============================================

The following rules follow from the table. They can be seen only at the gate
cells, so they are checked by probes outside the sign-off runs (verification
plan, section 4).

* After a core reset no gated clock of ``core_clk`` runs until the block
  takes a strobe.
* The lane and estimator clocks run only while both fetch clocks run.
* Both fetch clocks stop when a field ends and stay stopped until the next
  field starts, so each done event follows a cycle in which both are
  stopped.
* The register block's clock gives exactly one rising edge for each register
  write other than COMMAND, at the end of the write's data phase, and none
  at any other time.

8 Kit layer and the IHP reference
=================================

8.1 Kit layer
-------------

The RTL above the kit layer is identical on both kits. Only the SRAM wrappers
and the clock gate map to kit cells, under the same module names and ports in
``rtl/kit/sky130/`` and ``rtl/kit/ihp/``. The mapping is listed below.
``mcdi_sync`` and ``mcdi_reset_sync`` contain only flops and map to no kit
cell.

==================== ===================================== ===================================
Wrapper              sky130                                IHP SG13G2
==================== ===================================== ===================================
``mcdi_sram_512x32`` ``sky130_sram_2kbyte_1rw1r_32x512_8`` ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``mcdi_sram_256x32`` ``sky130_sram_1kbyte_1rw1r_32x256_8`` ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``mcdi_clock_gate``  ``sky130_fd_sc_hd__sdlclkp_4``        ``sg13g2_slgcp_1``
==================== ===================================== ===================================

On either kit an SRAM wrapper gives read data in the cycle after the address
on either port, and the consumer registers it with no logic in between. It
writes whole words, holds both chip selects off while ``scan_en`` is high, and
asserts that port 1 never reads the word that port 0 writes in the same cycle,
because the macros do not resolve such a conflict. The pin ties of each kit
are given in the port note.

8.2 IHP reference
-----------------

The IHP reference netlist is synthesized at 100 MHz at the slow corner
(1.08 V, 125 C) and is never placed. The full top-level testbench runs on it,
and its output frames must equal bit for bit those of the final sky130
netlist. Both kits' synthesized cell counts and worst slack are recorded in
the port note.

9 Floorplan, clock tree and power grid
======================================

9.1 Outline
-----------

The die is a 3:1 rectangle of 4,550 x 1,517 um (6.90 mm2), under the 7 mm2
outline limit. The core is inset 10 um on all four sides, which gives 4,530 x
1,497 um (6.78 mm2). The macros stand in two rows with a logic spine between
them. The bands from north to south are listed below.

=========== =========== ========================================================
Band        Height (um) Contents
=========== =========== ========================================================
North strip 80          AXI port registers, row N fill writes and write-back
                        reads, port-0 read registers of the current-field buffer
Row N       417         west to east: output 0 and 1, current field 0 and 1,
                        temporal 0, above, temporal 1
Spine       472         lanes with their intra interpolators and fallbacks under
                        the output and current-field buffers, estimator at the
                        centre of the window row, window scheduler, fetch
                        sequencer, second register stage of the AXI read data
Row S       398         window banks 0 to 7, west to east
South strip 130         capture registers of the window's port-1 read data,
                        register block, crossings, south pins
Total       1,497       core height
=========== =========== ========================================================

The height is the sum of the bands plus the two margins, and the width follows
from it at 3:1. Row N sets the minimum width. Its four 512x32 macros (683.1 x
416.54 um) and three 256x32 macros (479.78 x 397.5 um) need 4 x 683.1 + 3 x
479.8 = 4,172 um. The remaining 358 um of core width holds the six gaps,
shared by weight. The global route overflowed most inside the output pair,
inside the current-field pair and east of the above macro, so these three
gaps have weight 1.3 (about 70 um) and the other three 0.9 (about 49 um).
The two narrow gaps beside the current-field pair carry the AXI read data
south, 64 bits each. Row S needs 8 x 479.8 = 3,838 um, which leaves 692 um
for its seven gaps (about 99 um each). Both rows end flush with the core
edges, and the estimator is placed over the centre of row S.

9.2 Utilization
---------------

Utilization is the area of the standard cells (taps included) and the macros
over the core area. The 15 macros take 4 x 284,538 + 11 x 190,713 um2 = 3.24
mm2. At the estimated 0.9 mm2 of cells the utilization is (0.90 + 3.24) / 6.78
= 61%, and the cells fill about 25% of the 3.55 mm2 left beside the macros.

The 56% starting utilization cannot hold inside the outline limit at this cell
area. At 56% the cells and macros would need a core of 4.14 / 0.56 = 7.39 mm2,
more than the whole 7 mm2 outline. At the outline above, 56% holds only if the
cells take at most 0.56 x 6.78 - 3.24 = 0.56 mm2, and even a 7 mm2 die (core
6.88 mm2) allows only about 0.6 mm2. The macro rows leave no room to trade. The
outline limit is kept, the macro rows set the outline, and the starting
utilization stays an open item until synthesis measures the cell area. The
first placements measured about 1.0 mm2 of cells and 68% utilization after
placement (run place-3), so the item stays open with that figure. At RTL
freeze the die-area goal becomes the smaller of 7 mm2 and the outline that
gives 56% at the measured cell area.

9.3 Macros
----------

Every macro is oriented so that the port used by the spine faces it. The
sky130 macros place all port-0 pins within about 180 um of the bottom edge.
Port 1 has its read data and clock on the top edge but most of its address
bits on the bottom edge and the lower right side, so port 1's address and data
leave on opposite faces. Each row therefore also needs a thin strip of logic
on its outer face. The orientations are listed below.

======================= =========== ======================= =======================
Macros                  Orientation Faces the spine         Faces the outer strip
======================= =========== ======================= =======================
Output                  R0          port 0 (lane writes),   port-1 read data
                                    port-1 address          (write-back)
Current field, temporal MX          port-1 read data        port 0 (fill and port-0
                                                            reads), port-1 address
Above                   R0          port 0 (read and write) nothing (port 1 unused)
Window                  MX          port 0, port-1 address  port-1 read data
======================= =========== ======================= =======================

9.4 Pins
--------

The pins are placed on met2 as listed below. The AXI, AHB, strobe and
interrupt ports have their registers next to their pins.

=================================== ===== ======================== ====
Ports                               Edge  Place                    Pins
=================================== ===== ======================== ====
``axi_aw*``, ``axi_w*``, ``axi_b*`` north above the output buffers 201
``axi_ar*``, ``axi_r*``             north above the current-field  183
                                          and vector macros
``ahb_*``                           south centre                   86
``fs_*``, ``irq``                   south centre                   5
``scan_*``                          south centre                   17
``core_rst_n``                      north between the read data    1
                                          groups
clocks and ``fabric_rst_n``         south centre                   3
=================================== ===== ======================== ====

``core_rst_n`` is the ARESETn of the AXI port, so it enters on the north edge
beside the AXI port registers, which are its most distant sinks from the south
centre.

9.5 Clock and reset trees
-------------------------

``core_clk`` enters at the south centre. One tree of inverters reaches its
25,266 registers and the 30 SRAM clock pins, so the macros are balanced
against the registers and not on a tree of their own. The five core clock
gates are sinks of the same tree, and the tree builder balances each gated
branch against the free ones as far as it can. Leaf clusters hold up to 40
sinks within 150 um, which keeps the levels few, because every level adds
latency that the derates take from the port budgets and from hold. Wires
longer than 600 um get repeaters. Routing spreads the arrivals further than
the estimates show, mostly at the AXI port
registers in the north strip, whose clock wires cross the northern macro row,
so the tree is evened out again on the extracted wires after the detailed
route. ``fabric_clk`` has its own tree for its 1,000 registers. Core-domain
skew, over every register and SRAM clock pin of ``core_clk``, is at most
0.6 ns at every corner. The far ends of the
spine lie about 2.3 mm from the clock port, so the tree's latency is 4 to 5 ns
at the slow corner, and the 5% derates take up to 0.5 ns of it from every path
whose clock branches split early.

The resets reach far fewer pins than the clocks: ``core_rst_n`` drives 1,843
asynchronous reset pins and ``fabric_rst_n`` 663. Each gets a buffer tree that
the flow builds after global placement. The sinks are split into eight
groups by cutting across the longer side of their spread, again and again,
until a group fits one leaf buffer of 24 pins, and wires longer than 1 mm get
repeaters. A pin further than 200 um from its leaf buffer then moves to the
nearest leaf with room, because equal-count cuts can leave a far pin across a
macro row from its leaf. The trees are then held as they are, since repair by
fanout and length alone made a chain of 23 buffers from the port to the far
registers. Both resets are timed for recovery and removal at their
registers.

``scan_en`` gets the same kind of tree for its 26,291 pins, with leaves of 64
pins, since it is timed only in ``scan_shift``, at 25 MHz. The trunk nets of
all three trees run on met3 and met4 at twice the usual spacing.

9.6 Power grid
--------------

The grid has met1 rails, met4 vertical straps over the standard-cell bands and
met5 horizontal straps over the whole block, macros included. The met5 straps
are the supply pins of the block and are shared with the chip grid. Signals
use met1 to met4 only. The macro supplies (``vccd1`` and ``vssd1`` on met4)
are joined to met5 by a macro grid.

The static IR drop is at most 3% per rail, which is 54 mV at the typical 1.80
V. The block and the chip grid share it, since their drops add, and the
block keeps 1.5% of it, measured with each supply net fed only at the east
and west ends of its met5 straps, where the chip grid can reach them. The met5
straps are drawn 3.2 um wide by the grid stage and widened to 10 um by the
strap stage after routing, to meet that share with every via4 array of the
block within the kit's DC current limit. The analysis
uses 12 mW for each 512x32 macro and 7 mW for each 256x32 macro (125 mW for
all 15), and the cell power of the sustained workload.

10 Timing plan
==============

10.1 Corners and derates
------------------------

Timing is closed at the corners listed below.

==================================== ========== ==============================
Corner                               Parasitics Checks
==================================== ========== ==============================
ss, 1.60 V, 100 C (``ss_100C_1v60``) max RC     setup, hold, recovery, removal
ff, 1.95 V, -40 C (``ff_n40C_1v95``) min RC     hold, removal
tt, 1.80 V, 25 C (``tt_025C_1v80``)  nominal RC power, static IR drop
==================================== ========== ==============================

Cells and nets carry 5% early and late derates (OCV). The sky130 SRAMs have
typical views only (1.80 V, 25 C), which are used at all corners with a 10%
derate. Figures that involve an SRAM path are therefore estimates.

10.2 Clocks
-----------

The clocks and their uncertainties are listed below. Core-domain skew is at
most 0.6 ns.

========== ============== =========== =========== ===========
Mode       Clock          Period (ns) Setup       Hold
                                      uncertainty uncertainty
                                      (ns)        (ns)
========== ============== =========== =========== ===========
func       ``core_clk``   10.0        0.3         0.05
func       ``fabric_clk`` 20.0        0.6         0.05
scan_shift both           40.0        0.3         0.05
========== ============== =========== =========== ===========

10.3 Port budgets
-----------------

The input and output delays are listed below. They count from the mean clock
arrival at the registers, and the minimum delays are 0. The reset ports are
timed for recovery and removal against their own clock with their group's
input delay. The clock ports are driven by ``sky130_fd_sc_hd__clkbuf_8`` and
the other ports by ``sky130_fd_sc_hd__buf_4``, and each output drives 20 fF.

============================ ============== ========== ===========
Ports                        Clock          Input (ns) Output (ns)
============================ ============== ========== ===========
``axi_*``, ``core_rst_n``    ``core_clk``   4.0        4.0
``fs_*``                     ``core_clk``   4.5
``ahb_*``, ``fabric_rst_n``  ``fabric_clk`` 9.0        9.0
``irq``                      ``fabric_clk``            4.5
every port in ``scan_shift`` shift clock    10.0       10.0
============================ ============== ========== ===========

10.4 Logic depth
----------------

At ss a full adder or a 4-input mux costs about 1.2 ns and a scan mux about
0.18 ns. The budget of one ``core_clk`` cycle below allows at most about six
such levels between registers.

======================================== ====
Item                                     ns
======================================== ====
Clock period                             10.0
Setup uncertainty                        -0.3
5% late derate, about                    -0.5
Left for registers, logic and wire       9.2
Six levels of full adder or 4-input mux  7.2
One scan mux                             0.18
Left for clock to output, setup and wire 1.8
======================================== ====

SAD adder trees, GST multipliers and the intra direction select are pipelined
to this depth in the RTL from the start.

10.5 SRAM reads
---------------

The sky130 macros give read data after the falling edge that follows the
address edge. The data therefore has about half a cycle to its capture
register, which takes the ``dout`` pin with at most an enable select before
it. The layouts leave these registers where placement puts them, and the
half-cycle paths are closed by timing. In releases 1.0 to 1.2 the output
buffer's read path to ``u_fetch.u_write.data_luma`` has up to 3.7 ns of read,
wire, buffers and the enable select. In release 2.0 the layout's placement
step can hold the 784 capture registers beside their pins, but each way of
doing so routed worse than leaving them, so it is off.

The macros' Liberty sets a 0.04 ns maximum slew on the address and mask pins,
which no cell meets, and a default limit of 0.5 ns that the timer applies to
output pins only. Their setup and hold tables are flat over an input slew
index that ends at 0.04 ns, while each input is captured by a register inside
the macro whose setup grows with the edge. Every data and control input of
every macro (``addr0``, ``addr1``, ``wmask0``, ``din0``, ``csb0``, ``csb1``
and ``web0``, 833 pins, the clocks excluded) must therefore see at most
0.5 ns of slew at ss and ff in ``func`` and ``scan_shift``, the limit that the
SRAM library gives by default. Sign-off holds the address and mask pins to
the constraints' 1.5 ns, and the project's own SRAM input slew check holds
all 833 pins to 0.5 ns.

10.6 Dependent-candidate loop
-----------------------------

The winner of a block in the upper block row of a tile is the above candidate
of the very next block, the one below it, so this dependency occurs once in
two slots. The estimator runs at least one slot ahead of the lanes and
precomputes, for each bank, the address that each of the six candidates would
need as the next block's above candidate. The loop from the register that
holds the winner to the register that captures the first window word of the
dependent candidate then takes three cycles, as listed below.

===== ============================================== ==========================
Cycle Work                                           Place
===== ============================================== ==========================
1     the 3-bit winner index selects the precomputed select next to each bank
      address at each bank's port-0 pins
2     SRAM read, data captured by a register         the bank, and the register
      with no logic before it                        where placement puts it
3     transport to the estimator's capture register  spine
===== ============================================== ==========================

The three reads of that candidate, its SAD and the compare must finish inside
the same 16-cycle slot. The SAD is accumulated per line pair as the data
arrives, so only the last pair's adder tree and the compare follow the last
read. An assertion in the estimator holds the three-cycle budget.

A transport across half the die (about 2.3 mm) is budgeted at one cycle,
together with a local select. A register stage is added only where placed
timing shows the need, and never inside the loop above.

10.7 Exceptions
---------------

The timing exceptions are listed below. There are no multicycle paths and no
clock groups.

========== ======================================= =======================================
Mode       Exception                               Reason
========== ======================================= =======================================
func       ``set_max_delay`` of the destination    The clocks are asynchronous. The bound
           period with ``-ignore_clock_latency``,  keeps handshake data ahead of its
           and ``set_false_path -hold``, on each   qualifier and leaves the synchronizers
           crossing path                           their settling time.
func       ``set_case_analysis 0`` on ``scan_en``  The chip holds ``scan_en`` low in
                                                   functional operation. Shift paths and
                                                   ``scan_en`` are timed in scan_shift.
scan_shift ``set_case_analysis 1`` on              The tester holds both resets inactive.
           ``core_rst_n`` and ``fabric_rst_n``
scan_shift ``set_false_path -hold`` between        No chain mixes the clocks, and every
           ``core_clk`` and ``fabric_clk``, both   flop takes its scan input, so the
           ways                                    functional crossings capture nothing.
========== ======================================= =======================================

The layout stages after the clock tree read the functional constraints with
``scan_en`` left free, so that hold repair also sees the shift paths between
neighbouring flops. Sign-off reads them as listed above.
