===============================================================================
mcdi: verification plan
===============================================================================

1 Approach
==========

The reference model in ``model/`` implements the specification bit for bit.
A case generator in ``tests/cases/`` runs the model over scripted scenarios
and writes, for every case, the script, the input fields and the expected
frames and vectors. The self-checking top-level testbench in ``tb/`` carries
out a case's script on the design through an AXI4 memory model and an
AHB-Lite master, and compares every frame and vector buffer that the script
names with the expected data. The testbench knows nothing of the processing
itself.

2 Case files
============

A case ``NAME`` is the folder ``tests/cases/NAME`` with three files, all
generated:

============== ================================================================
File           Contents
============== ================================================================
``script.txt`` the scenario, one command a line
``input.hex``  input field data, one 128-bit word (32 hex digits, byte 0 in
               the last two digits) a line, for ``$readmemh``
``expect.hex`` expected frame and vector data, in the same form
============== ================================================================

Numbers in a script are hexadecimal without a prefix, except counts and
``PERIOD``, which are decimal. Addresses are byte addresses and multiples of 16. A word index
counts 128-bit words from the start of ``input.hex`` or ``expect.hex``.
Lines starting with ``#`` are comments.

The DRAM of the memory model is 4 MB from address 0. Before the script runs,
all of it holds the byte pattern 0xA5.

3 Script commands
=================

Commands run one after another. A command that waits blocks the next one, and
a command that does not wait is followed by the next one in the next cycle of
its clock. Every command runs on the clock named below.

============================== ========== ===========================================
Command                        Clock      Action
============================== ========== ===========================================
``write ADDR DATA``            fabric     AHB write, expects OKAY
``write_error ADDR DATA``      fabric     AHB write, expects ERROR
``write_size ADDR DATA SIZE``  fabric     AHB write with HSIZE ``SIZE`` (not 2),
                                          expects ERROR
``read ADDR DATA MASK``        fabric     AHB read, expects ``(rdata & MASK) == DATA``
``read_size ADDR SIZE``        fabric     AHB read with HSIZE ``SIZE`` (not 2),
                                          expects ERROR
``poll ADDR DATA MASK``        fabric     repeats AHB reads until
                                          ``(rdata & MASK) == DATA``
``load ADDR STRIDE BYTES``     none       copies ``LINES`` lines of ``BYTES`` bytes
``LINES INDEX``                           from ``input.hex`` word ``INDEX`` (lines
                                          follow each other there) to DRAM at
                                          ``ADDR + n STRIDE``; takes no time
``strobe INPUT PARITY``        core       one-cycle strobe; ``INPUT`` is ``main`` or
                                          ``pip``
``wait_done INPUT COUNT``      fabric     waits until ``COUNT`` done events of
                                          ``INPUT`` have been seen since the start
                                          (IRQ_STATUS polled and cleared by the
                                          testbench on ``irq``)
``check ADDR STRIDE BYTES``    none       compares DRAM with ``expect.hex``, as
``LINES INDEX``                           ``load`` reads ``input.hex``
``region ADDR BYTES``          none       allows the design to write these bytes;
                                          any write strobe outside every region
                                          fails the run at once
``cycles COUNT``               core       waits
``wait_beats COUNT``           core       waits until the design has sent
                                          ``COUNT`` more W beats
``core_reset COUNT``           core       holds ``core_rst_n`` low for ``COUNT``
                                          cycles; the memory model resets too;
                                          0 gives a pulse between two rising
                                          edges of ``core_clk``, placed where a
                                          fabric edge falls before the next
                                          core edge
``fabric_reset COUNT``         fabric     holds ``fabric_rst_n`` low for ``COUNT``
                                          cycles; 0 gives a pulse between two
                                          rising edges of ``fabric_clk``
``core_reset_assert``          core       lowers ``core_rst_n`` and holds it low
                                          until ``core_reset_release``; the memory
                                          model resets too
``core_reset_release``         core       raises ``core_rst_n``
``core_reset_write ADDR DATA`` both       lowers ``core_rst_n`` and starts an AHB
``COUNT``                                 write in the same fabric cycle; expects
                                          ERROR; releases the reset ``COUNT`` core
                                          cycles after it fell
``read_error_next``            none       the memory model answers the next read
                                          burst's first beat with SLVERR and the
                                          correct data
``aw_throttle PERIOD``         none       the memory model raises AWREADY in one
                                          core cycle of every ``PERIOD``; 1 restores
                                          the default
``measure_start``              core       starts counting frame pixels written
``measure_stop``               core       prints ``FIGURE mpixels_per_s N``: frame
                                          pixels written per microsecond since
                                          ``measure_start``
``events MASK``                fabric     reads and clears IRQ_STATUS, and compares
                                          the bits seen since the previous
                                          ``events`` (also those that
                                          ``wait_done`` cleared) with ``MASK``
``irq LEVEL``                  fabric     expects ``irq`` to be ``LEVEL`` (0 or 1)
``end``                        none       prints ``BENCH PASS`` if nothing failed
============================== ========== ===========================================

The memory model accepts one address per cycle on each channel (write
addresses as ``aw_throttle`` allows), returns read data in order with a
latency of 20 core cycles from the address to the first beat, and then one
beat per cycle. It takes write data at one beat per cycle and answers a write
4 cycles after its last beat. It checks the AXI4 rules that the master must
keep: stable payload while VALID is high without READY, WLAST on the last
beat, no burst across 4 KB, no VALID during reset.
