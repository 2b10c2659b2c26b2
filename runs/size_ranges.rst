===============================================================================
Field sizes outside the register ranges
===============================================================================

1 Cause and fix
===============

Sizes outside the ranges of the input registers reached the fetch engine and
the core, whose arithmetic assumes them. At 255 block rows (HEIGHT 1020 to
1023) the last-row sums of the fetch sequencer wrapped in 8 bits, so frame
writes ran past line 2H - 1 without end. HEIGHT 0 was taken as one tile row
and wrote 8 frame lines and a vector row. WIDTH 0 to 7 gave a write group of
zero block columns, whose burst length wrapped to AWLEN 15 while the data
path ended the line after its own count. A WIDTH that is no multiple of 8
left the window condition of the second field unmet for ever, which held
every later field of both inputs until a core reset.

The history now checks the captured WIDTH and HEIGHT against their ranges
in a register and records an entry outside them as invalid, like a
discarded capture. The queue drops such a field with FIELD_DROPPED, and it
is never a previous or partner field, so no size outside the ranges leaves
the history. The check adds one register after the captured configuration
and a few comparators on 11 and 10 bits.

2 Bench runs
============

The scenario was first written as four cases, one per size, and each was
run on the RTL before and after the check (Verilator, seed 1). The results
are listed below.

============ ============================================================ ==========
Case         Before                                                       After
============ ============================================================ ==========
height_max   write to 0x000e9130 outside every region (frame line 2048)   pass
height_zero  write to 0x00012130 outside every region (vector row 0)      pass
width_small  lane assertion ``column_inside``, and without it a write to  pass
             0x0001213e, two bytes past the 14-byte line
width_odd    watchdog on ``wait_done pip 1`` after 200,000 core cycles    pass
============ ============================================================ ==========

The sign-off's design check allows twelve bench runs, so the scenario now
ends ``size_change`` instead. On the RTL before the check that case fails
with a write to 0x00047130, vector row 0 of the PiP field of HEIGHT 0.
After it the sign-off bench passes all twelve runs in 20.5 s, and the design
and coverage checks pass.

3 Timing
========

The history alone was synthesized for a 10 ns clock at ss_100C_1v60, with
the wire load model and no layout. The range check takes 3.47 ns from the
captured configuration register, which leaves 6.24 ns of slack, and its
register reaches the entry valid bits with 8.11 ns. The module's worst path
remains the buffer address adders, which the check does not touch.

4 Not checked
=============

The whole design was not synthesized or laid out again, and the mutant draw
was not run on the changed history.
