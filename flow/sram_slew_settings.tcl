# ----------------------------------------------------------------------------
# sram_slew_settings.tcl: settings of the SRAM input slew ECO
# ----------------------------------------------------------------------------

# Selection and judgement read sign-off's extraction with the timer that
# sign-off runs. A net is repaired where any of its SRAM inputs reads over
# sram_slew_select, which leaves a fifth of the 0.5 ns limit for the new
# wires.
set sram_slew_limit    0.5
set sram_slew_select   0.40
set sram_slew_rounds   3

# A net that is already within the limit is left alone where its path has
# less setup slack than a buffer costs at ss
set sram_slew_guard    0.35

# Pins within sram_slew_near of their driver are repaired at the driver,
# and pins within sram_slew_last by a buffer beside it. A longer run gets its
# last repeater sram_slew_last short of the pins, and one more for every
# sram_slew_segment before that. Each repeater costs about 0.24 ns of setup
# at ss, and only the last one needs a short wire: with a repeater every
# 350 um, round 1 of run sramslew-1 left two pins over 0.5 ns and three window
# address paths up to 0.24 ns short of setup.
set sram_slew_near     150
set sram_slew_last     375
set sram_slew_segment  900

# On a run over twice sram_slew_last, repeaters go on the straight bend from
# driver to pins, which the new wires can take once the old route is gone;
# repeaters placed along the old detours cost a window address path 0.2 ns
# more in run sramslew-3. Shorter runs, and pins on a face that the die edge
# walls in, which are reached round the macro, get their repeaters on the
# old route: on the bend, one such pin read 4.96 ns in run sramslew-2.
set sram_slew_edge     15

# Cells
set sram_slew_repeater sky130_fd_sc_hd__buf_8
set sram_slew_split    sky130_fd_sc_hd__buf_8
set sram_slew_drive    8

# New cells go on the nearest run of fill and decap within this many rows
set sram_slew_rows     80

# Closing rounds after the timing repair (flow/closing_eco.tcl): each is
# judged on sign-off's extraction, and they end with the first that finds
# no setup, hold, slew or load miss and no core_clk skew over the aim, which
# keeps 0.02 ns of the 0.6 ns limit in hand
set closing_rounds     3
set closing_skew_aim   0.58
