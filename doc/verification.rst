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

The cases of the RTL repairs (axi_order, command_pair and size_ranges) run
as a second bench of the same top in the sign-off's coverage and mutant
checks, and on the RTL in the simulator with ``make repair-cases``.
``make repair-cases-bad`` puts each repaired fault back into a copy of the
RTL and passes only when the fault's case fails with the expected message.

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
``aw_after_data ON``           none       with ``ON`` 1 the memory model raises
                                          AWREADY only while a write beat waits
                                          for its address; 0 restores the default
``write_response COUNT``       none       the memory model answers a write
                                          ``COUNT`` core cycles after its last
                                          beat; 4 restores the default
``write_pair ADDR DATA ADDR``  fabric     two AHB writes back to back, the second
``DATA``                                  address phase taken in the last cycle of
                                          the first data phase; expects OKAY for
                                          both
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
addresses as ``aw_throttle`` and ``aw_after_data`` allow), returns read data
in order with a latency of 20 core cycles from the address to the first beat,
and then one beat per cycle. It takes write data at one beat per cycle, also
ahead of its address, and answers a write 4 cycles after its last beat unless
``write_response`` sets another delay. It checks the AXI4 rules that the
master must keep: stable payload while VALID is high without READY, WLAST on
the last beat, no burst across 4 KB, no VALID during reset. Because AXI4
orders no read after an unanswered write, a read burst that reads a word
whose write has not been answered fails the run.

4 Clock gate and block start checks
===================================

Two rules of the specification cannot be seen in the frames: the clock gate
rules of section 7.3 and the block start rule of section 5.4. The sign-off
bench may watch only the ports of ``dut``, and the sign-off's design check
fails on every place where the bench reaches inside the design. Each rule is
therefore checked either at the ports, in the sign-off bench, or by probes
that run outside the sign-off.

The sign-off bench times the block start rule at the AXI ports. Section 5.4
gives the edge at which the first write address of an output group follows
the read beat that completes window strip ``k + 1``, and ``tb/mcdi_tb.sv``
checks that edge in every group where the relation applies. It places read
bursts and write addresses with the registers as last written and prints how
many groups it timed. With the present RTL it times 160 groups of the
workload case and none in the other eleven cases.

The probes in ``tb/mcdi_tb_probes.sv`` are bound into the kit's clock gate
cell and into ``mcdi_core``. They check the clock gate rules, and the start
rule for every pair. They are compiled only with ``MCDI_TB_PROBES`` defined,
which ``design.json`` does not do, so the sign-off bench leaves them out.
``scripts/gate_probes.py`` (``make gate-probes``) runs the RTL testbench with
the probes in the simulator on four cases. It passes only if every run ends
in ``BENCH PASS``, both probes report what they checked, and the four cases
together give field ends, register writes, pair starts, pairs held by the
window and starts at exactly ``x + 32`` columns. ``make gate-probes-bad``
runs the faulty RTL of ``tests/cases/probes_bad/``.

The checks are listed below with the section that gives each rule, where the
check runs, the faulty RTL that it must reject and the case that rejects it.

========================================== ======= ======== ========================= ============
Check                                      Section Runs in  Faulty RTL                Case
========================================== ======= ======== ========================= ============
No gated ``core_clk`` runs from a core     7.3     probes   ``estimator_gate_open``   axi_error
reset until the first strobe
Lane and estimator clocks run only while   7.3     probes   ``estimator_enable_held`` axi_error
both fetch clocks run
Both fetch clocks stop before every done   7.3     probes   ``read_gate_held``        registers
event that the bench reads
The register block clock gives one edge    7.3     probes   ``bank_gate_reads``       registers
for each register write other than
COMMAND, and no other
No block pair starts before the window     5.4     probes   ``window_wait_24``        axi_error
holds ``min(x + 32, W)`` columns
A pair starts at most 16 cycles after its  5.4     probes   ``window_wait_36``        axi_error
last condition is met
A timed group's first write address comes  5.4     sign-off ``window_wait_36``        workload
at edge E + 160                                    bench
========================================== ======= ======== ========================= ============

The runs made for these checks and their results are listed below.

=============================================== ==============================================
Run                                             Result
=============================================== ==============================================
Sign-off run quick-repairs (lock, design, bench all pass, 272.1 Mpixel/s; 160 groups timed in
and coverage), all 12 cases in Verilator        workload and none in the other eleven cases;
                                                98.3% of lines and 97.6% of branches
RTL with a wait of ``x + 36`` columns           workload fails at the group at column 160 of
(``window_wait_36``, the change of mutant 2 of  frame line 0, written 32 cycles late; the
run mutants-repairs), all 12 cases, bench as    other eleven pass
the sign-off builds it, simulator
``scripts/gate_probes.py`` on the RTL           pass; 50 field ends, 216 register writes,
                                                1,046 pair starts, 72 of them held by the
                                                window and 36 at exactly ``x + 32``
``scripts/gate_probes.py`` on the RTL of        fail; every case stops in core cycle 9 with
mutant 30                                       the estimator clock running before a strobe
``scripts/gate_probes.py`` on the RTL of        fail; every case stops in core cycle 9 with
mutant 105                                      the fetch read clock running before a strobe
``scripts/gate_probes.py`` on the RTL with a    fail; axi_error, core_reset and film22 stop
wait of ``x + 36`` columns                      with the pair at x = 0 waiting 17 cycles
``tests/cases/probes_bad/run_bad.py``           7 of 7 runs end in the expected failure;
                                                ``window_wait_36`` without probes writes
                                                column 160 of workload 32 cycles late
Sign-off run mutants-repairs (mutants)          26 of 30 (86.7%) and 18 of 20 in control
                                                (90.0%); mutant 2 caught by workload
Sign-off run probes-1 (bench, coverage and      bench 12 of 12 runs pass, 252.2 Mpixel/s
mutants, probes in the sign-off bench), and     measured from field 0 by the former workload
the design check alone, earlier RTL             case; mutants 26 of 30, mutant 30 caught and
                                                mutant 3 survived; the design check failed
                                                on the probes' two ``bind`` statements
Sign-off run probes-2 (design, bench, coverage  design 14 of 14 items; bench 12 of 12 runs
and mutants, 12.5 minutes at 4 jobs), earlier   pass, 252.2 Mpixel/s measured from field 0 by
RTL                                             the former workload case; 98.9% of lines and
                                                98.0% of branches; mutants 26 of 30 (86.7%)
                                                and 19 of 20 in control
=============================================== ==============================================

In run probes-2 the mutant check itself failed on one item, the open item for
the mutant score (``mcdi:mutants:all``), because nothing fails under it any
more. The latency check is part of the sign-off bench, so the gate-level
runs of signoff-5 (the synthesized and the routed netlist, four starts each)
ran it and passed. The probes were last run on the synthesized sky130
netlist before the latency check was added (axi_error, registers, film22 and
motion passed with the six gate cells checked and the start rule not
checked).

The latency check catches a wait of ``x + 36`` columns in the workload case
alone, because no other case has a group that it times. This is a weakness
of the port-level check, because the sign-off bench sees a late window wait
only where it delays a timed group of the workload case. The probes of
``make gate-probes`` still check the start rule for every pair of their four
cases.

5 Surviving mutants
===================

Run mutants-repairs caught 26 of the 30 mutants drawn over all modules and 18
of the 20 drawn in control logic. Mutant 2, which the sign-off drew as bit 2
of the constant 32 inverted (a wait of ``x + 36`` columns), was caught by the
workload case through the block start latency. The survivors are listed
below. Mutants 30 and 105 break clock gate rules of section 7.3, which only
the gate cells show. The others change no output that the specification
defines.

====== ================================= =============================================
Mutant Change                            Reason it survives
====== ================================= =============================================
16     the main history's                a capture is discarded only when the fabric
       ``stage_discard`` stuck at 0      domain was in reset during the handshake, and
                                         that reset disables the input, whose history
                                         is cleared before a field of it can be used
24     a COMMAND write that finds the    the state that the mutant enters is not a
       core in reset moves the fabric    state of the machine and returns to idle one
       side to state 3 in place of       cycle before the close state would, with the
       ``FABRIC_CLOSE``                  write's valid and the acknowledge already
                                         low; no COMMAND write can raise the valid
                                         again before both states have left
25     bit 1 of the output buffer's      the output buffer's own rule keeps the
       ``pending_group`` inverted        changed slot index from use
30     the estimator's gate enable       the extra estimator clock edges change no
       (``est_enable``) stuck at 1 at    port; the probe that sees them is kept out of
       the gate cell                     the sign-off bench, and ``make gate-probes``
                                         rejects this RTL
101    reads taken on writes as well,    ``ahb_hrdata`` loads in a write's data phase,
       drawn in control logic            where AHB-Lite ignores it
105    ``desc_count != 0`` stuck at 1 in the read engine's ``busy`` drives only the
       the read engine's ``busy``,       enable of the fetch read clock gate, so the
       drawn in control logic            read clock runs from reset on and never stops
                                         between fields; this changes no port, the
                                         probe that sees it is kept out of the
                                         sign-off bench, and ``make gate-probes``
                                         rejects this RTL
====== ================================= =============================================

6 The 111 MHz grade
===================

Release 2.0 runs ``core_clk`` at 9.0 ns and is judged by the same bench and
the same twelve cases as the 1.x releases. The bench takes the core period
from ``+period_ns`` and sets ``fabric_clk`` to twice that period plus 26 ps,
so at 9.0 ns the fabric clock runs at 18.03 ns. The grade's design file
states both periods as the bench applies them, while the constraints and
the limits keep ``fabric_clk`` at 20 ns. The bench's 18.03 ns therefore
exercises the crossings at a faster fabric clock than the chip gives it, and
no run of the bench uses 20 ns on the grade.

The read latency of the memory model is fixed in the bench at 20 core cycles
with a write response of 4 cycles. ``scripts/latency_curve.py`` (``make
latency-curve``) builds the bench from a copy in the build folder with those
two figures changed, and runs the workload case at each latency and core
period. The committed bench is not changed. In the copy, a block start miss
is printed and the run carries on, while every other check still ends the
run, so a run that ends in ``BENCH PASS`` has correct frames. ``make
latency-curve-bad`` shows that a copy whose latency line is missing or
doubled is refused.

The block start check of section 5.4 fails from 40 cycles of read latency
on, while the frames stay correct. The failing groups of run latency-3 are
listed below, counted over the workload case. They are the same at 10 and
9.0 ns, in the same core cycles, and each starts one 16-cycle slot early.
They lie outside the read latencies for which section 5.4 specifies the
latency. The bench as committed passes, since it runs at 20 cycles.

==================== ====================== ============================================
Read latency, cycles Groups that missed     Misses
==================== ====================== ============================================
40                   3 of 163               group 7, 16 cycles early
60                   49 of 324              groups 2 and 5, each 16 cycles early
==================== ====================== ============================================
