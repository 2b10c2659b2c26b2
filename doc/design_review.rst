===============================================================================
mcdi: design review
===============================================================================

1 Review
========

The architecture plan was reviewed before design work started. Each case below was worked through the plan step by
step and failed it as first written. Cases 1 to 16 come from that review.
Cases A to E were raised later by reading the plan again, and each of them also
held against it. Case A replaces the fix first given for case 1. Every fix is
part of the specification.

2 Cases
=======

The cases, their fixes and the test or run that covers each are listed below.
Test names are the case names of the testbench.

=== ======================================== ======== ======================================== ======================
No. Failing case                             Severity Fix                                      Covered by
=== ======================================== ======== ======================================== ======================
1   A core reset alone abandoned AXI bursts  serious  The first fix (finish started write      core_reset
    in flight. With 5 of 12 write beats               bursts with strobes low and absorb
    sent, the slave took the first 7 beats            outstanding responses during the reset)
    of the next burst as the rest of the old          is withdrawn and replaced by A.
    one, and read data still outstanding
    came back after the release.
2   Geometry captured at the strobe of field serious  Every strobe records its own field's     size_change
    k + 2 was used for field k. A change              geometry, parity and addresses in a
    from 720 x 240 to 1920 x 540 read the             history entry of its input (eight
    old field with the new stride and wrote           entries since C). A field whose previous
    a 4.1 MB frame into a 0.7 MB buffer.              entry is missing or of another size is
                                                      processed with no previous field.
3   Every missing pixel was paired with the  serious  A lane pairs the missing line with the   motion
    field line above it, which is wrong for           field line on its other side by parity,
    bottom fields. Frame line -1 was written          so block row r always gives frame lines
    outside the buffer and frame line 1079            8r to 8r + 7.
    never.
4   In film mode the window holds the        serious  Unlocked, the cadence sum is taken       film32, film22
    partner field, so the                             against the previous field. Locked, it
    current-against-previous sum was taken            is taken against the predicted partner,
    against the wrong field and lock was              which must show the same frame, and the
    lost within one period.                           detector unlocks at the first miss.
                                                      Woven lines pass the range check, so a
                                                      cadence break shows as intra pixels for
                                                      one field.
5   Toggle synchronizers reported false      serious  Edge detection is masked while either    reset_parity
    events after a reset of one domain.               domain is in reset, and the reference
    After an odd number of fields a core              follows the synchronized toggle while it
    reset gave a field-done event and raised          is masked.
    ``irq`` on a half-written frame.
6   The AHB slave stayed in reset for two    serious  Each reset is used directly in its own   fabric_reset,
    cycles after ``fabric_rst_n`` rose                domain and timed at its port, because    core_reset, recovery
    (internal synchronizer), so a write in            the reset controller releases it         and removal in
    the first cycle after the reset was lost          synchronously. The other domain's reset  sign-off run
    with an OKAY response. A COMMAND write            is seen through a reset synchronizer     signoff-5 (met at
    in the first 40 ns of a core reset also           that asserts at once (see E).            every corner)
    got OKAY.
7   A fabric reset during the configuration  minor    A capture during which the fabric domain fabric_reset
    handshake could give the core a mixed             was seen in reset is discarded. The
    configuration (old sizes with frame base          field keeps its number but is never
    0).                                               processed.
8   In row-major block order the window fill serious  Blocks are processed in column pairs.    window scoreboard
    fell behind. The columns of the next              Candidates are defined by position, so   assertion, workload
    tile could be written only during 16              the output does not change.
    slots, which needs 9 writes a bank per
    slot against 6.
9   The three-cycle loop carried about 2 to  serious  The estimator precomputes the address of three-cycle loop
    2.5 mm of wire in cycles 1 and 3, and             each bank for all six candidates one     assertion in the
    most port-1 address pins lie on the               slot early, so cycle 1 carries only the  estimator; routed
    port-0 edge of the macros.                        3-bit winner index to a select at each   setup met in
                                                      bank. The window row is mirrored so that sign-off run
                                                      port 0 faces the spine and serves the    signoff-5
                                                      loop.
10  Port-1 address and read data lie on      serious  Each macro has its own orientation       first routed layouts
    opposite faces of every macro, so the             (specification, section 9.3), and the    record (route-3)
    first orientations sent 7 of 8 address            address routes run through the row gaps.
    bits the wrong way.
11  A temporal vector buffer read from one   serious  The two temporal macros form a ring of   temporal
    macro while the other was filled could            four block rows, refilled row by row
    not supply the below-right candidate of           behind the current tile row, so block
    the second block row of a tile.                   rows 2t to 2t + 2 are present through
                                                      tile row t.
12  Choosing ``LANES`` to come nearest to    serious  ``LANES`` is 2. If the first synthesis   first synthesis
    85,000 cells could pick one lane, which           is off 85,000 cells, the planned size is record, workload
    misses 249 Mpixel/s, or three, which add          corrected instead.
    no throughput.
13  The 56% starting utilization and the 7   serious  The outline limit is kept and the macro  utilization row of
    mm2 outline limit cannot both hold. At            rows set the outline (61% at the         the open items, RTL
    56%, 0.9 mm2 of cells and 3.24 mm2 of             estimate). Utilization stays open until  freeze record
    macros need 7.4 mm2.                              the cell area is measured.
14  The current-field buffer was filled      minor    Luma and chroma are in separate macros   workload
    through one write port, 504 writes per            that each hold both halves, so a fill
    tile against 16 a slot, which stalled             writes both at once in 252 cycles.
    every tile by about 4 slots.
15  The first block of each block row took   minor    Candidates are defined by position, and  workload
    the previous block in processing order            the left candidate is zero at the left
    as its left candidate, which tied the             edge of the field.
    PiP output to the vectors of the main
    field.
16  One 60 um gap could not carry the 137    minor    The read data is split over the two gaps first routed layouts
    wires of the AXI read channel beside the          beside the current-field pair, 64 bits   record (route-3: no
    side pins of the macros.                          each, with a register stage in the       overflow in the read
                                                      spine.                                   data gaps)
A   A core reset in mid-traffic is also the  serious  A core reset resets the whole AXI port,  core_reset
    ARESETn of the slave. Finishing write             outstanding counts included, holds every
    bursts with WVALID high during the reset          VALID low and starts with nothing
    breaks AXI, and waiting for responses             outstanding. Nothing is drained and the
    that never come hangs the core in reset.          reset is not extended.
B   Every 3:2 sequence first meets a         serious  2:2 locks only after three periods (six  film32, film22
    two-period 2:2 rule (fields A3 B1 B2 C1           alternating transitions), which no 3:2
    give same, new, same, new), so 3:2 never          sequence contains. 3:2 locks after ten
    locked and fields were woven with the             transitions.
    wrong frame.
C   A three-entry history has already lost   serious  The history keeps eight entries per      motion, workload
    field k - 1 when field k starts at                input, one for each field buffer, with a
    strobe k + 2, and fields waiting in the           queue of eight ready fields and stated
    queue need older entries still.                   drop rules.
D   With no parity offset defined, the best  serious  Vectors are physical motion, and the SAD motion (still areas),
    vector of a still picture is -1/2 line            and the cadence sum sample the reference film32
    and changes sign every field, so still            at the half-line offset of its parity.
    detail flickers.
E   The reset of the other domain, asserted  serious  Reset synchronizer outputs drive only    core_reset,
    asynchronously, was read as data by               reset pins of crossing flops, and logic  reset_parity, and the
    logic that could sample it in the middle          takes them through a further two-flop    sign-off crossing
    of its change.                                    synchronizer. A COMMAND write completes  check, because
                                                      only on the acknowledgement of the core, simulation cannot show
                                                      or with ERROR.                           metastability
=== ======================================== ======== ======================================== ======================

3 Release 1.1
=============

The change of release 1.1 (wider supply straps by a metal-only ECO, and
timing models that bound flat timing) was reviewed once more against its
budgets and limits. The strap arithmetic, the kit's met5 and via4 rules and
the absence of met5 in the macros held. The cases that failed the change as
first planned are listed below with their fixes and the runs that cover
them.

=== ======================================== ======== ======================================== ======================
No. Failing case                             Severity Fix                                      Covered by
=== ======================================== ======== ======================================== ======================
17  Derates read in the model-writing        serious  Each pin's setup or hold arcs are moved  ``make model-timing``,
    session are set aside by the model                by its own measured difference from      runs handoff-3 (1.0
    writer, so the models stayed up to                flat timing, so that no pin reads better layout) and handoff-4
    0.27 ns optimistic at ss setup and                than flat timing at ss setup or ff hold. (ECO): no pin better
    0.12 ns at ff hold.                               No derate goes on the block's cell at    than flat timing
                                                      the top.
18  The model comparison shifted the model's serious  Both sides take the flat timing's        ``make
    budgets by its latency midpoint and the           reference register arrivals, late for    model-timing-bad``:
    flat budgets by the reference register's          setup and early for hold, and each pin   a model with
    arrival, so an exact model failed and an          is judged on its own.                    ``axi_rvalid`` and
    optimistic one (``irq``, AHB outputs)                                                      ``irq`` made 0.2 ns
    passed.                                                                                    optimistic is rejected
19  A wider met5 strap adds capacitance to   minor    The width is the narrowest that meets    trial layouts
    the met4 wires beneath it, with 5% of             the drop target with margin and keeps    straps-6, straps-8,
    slew margin left and no repair possible           every via4 array of the block within     straps-10, straps-12
    on the frozen netlist.                            the kit's DC current limit, chosen after with partial sign-off
                                                      the widened layout was read for slew,    runs; ``make
                                                      setup, hold, skew and supply current.    strap-current`` and
                                                                                               run record-straps10;
                                                                                               release run release-13
20  A frozen table of netlist and pins alone minor    Netlist, placement, base layers, pins,   frozen check of
    leaves the signal pins' order unchecked           pin order, outline and every layer from  release-13 and
    and fails on the widened VDD and VSS              li1 to met4 are held. VDD and VSS are    record-straps10, and
    shapes.                                           excepted, because sign-off counts a via4 ``make supply-diff``
                                                      array as a met4 change too.              for the supply shapes
                                                                                               below met5
=== ======================================== ======== ======================================== ======================

4 Release 1.2
=============

The change of release 1.2 (every SRAM data and control input held to
0.5 ns by an ECO on the release 1.1 database) was reviewed against its
budgets, limits, frozen table and floorplan. The pin counts, the SRAM pin
load, the end of the views' slew index, hold, the untouched drop and via4
current, equivalence and the scan chains held. The cases that failed the
change as first planned are listed below with their fixes and the runs that
cover them.

=== ======================================== ======== ======================================== ======================
No. Failing case                             Severity Fix                                      Covered by
=== ======================================== ======== ======================================== ======================
21  A buffer at the far end of a 1.3 ns      serious  The repair is chosen per net from its    measurement and
    wire still sees the slow edge and costs           class and slack: repeaters on the run    classes of run
    about 0.8 ns at ss with the late derate,          with the last one 375 um short of the    sramslew-5
    and the flat SRAM setup table gives               pins, a buffer beside the driver for     (``runs/sram_slew_nets.tsv``);
    nothing back, so any buffered path with           short runs and shared nets, upsizing     setup at ss in the
    less than 0.8 ns of slack fails setup.            where the driver is close and the row    ECO's sign-off runs
                                                      has room. No far-end buffer is used.
22  A target in the layout's own timer does  serious  Nets are selected and judged with        ``make sram-slew`` on
    not hold in sign-off's, which reads long          sign-off's timer on sign-off's own       the ECO's sign-off
    wires up to 1.41 times slower.                    extraction (the ECO's extraction is      run, and each ECO
                                                      the same, equal but for its date).       round's reading
23  The default limit reaches output pins    serious  All 833 inputs were measured on the      run sramslew-measure:
    only, so 525 data and control inputs              release 1.1 database before the ECO was  538 of 833 over
    were never read against 0.5 ns, and the           sized, and the specification and the     0.5 ns; ``make
    190 of 308 was read before the wider              integration notes state the limit for    sram-slew-bad``
    met5.                                             every input.                             rejects release 1.1
24  In the filled layout a new buffer needs  minor    Fill and decap are removed only under    frozen check of the
    fill removed, and an upsized driver in a          each new or widened cell; a driver is    ECO's sign-off runs
    full row moves.                                   upsized only where the wider cell        (no start cell moved
                                                      covers fill alone, else it is split.     or removed)
25  The orientation explains at most 102 of  minor    Every net is classified by driver        classes in
    the 190 address pins; the rest are long           distance, routed path and other loads    ``runs/sram_slew_nets.tsv``
    runs along the rows.                              before its repair is chosen.             and the run record
26  The three-release chain was said to      rejected The project's flow built 1.0 and 1.1     the build step of
    build in about 20 minutes, against about          from synthesis in 17 minutes on a clean  ``make signoff``,
    2.4 hours by the open flow's run times.           clone; the slew stage adds its rounds.   timed in the release
                                                                                               record
=== ======================================== ======== ======================================== ======================

The plan of release 2.0 (``core_clk`` at 9.0 ns, a new layout of the same
level) was reviewed against its budgets, its limits and the block's operation
at limits and mode changes. The throughput arithmetic, the macro power at the
new clock, the shortfalls expected at 9.0 ns, the via4 current and drop at the
grade's power, the bench's fabric clock, hold, and the use of a 9.0 ns layout
at 100 MHz held. The cases that failed the plan as first written are listed
below with their fixes and the runs that cover them.

=== ======================================== ======== ======================================== ======================
No. Failing case                             Severity Fix                                      Covered by
=== ======================================== ======== ======================================== ======================
27  The bench counts memory latency in core  serious, The workload case was run at read        ``make latency-curve``
    cycles, so at 9.0 ns its 20 cycles are   in part  latencies of 10 to 60 cycles at both     (runs latency-2 and
    180 ns; bound by outstanding reads, a    rejected periods. The grade's RTL is bound by its latency-3), in section
    200 ns fabric would give about 256                own cycles up to about 24 cycles and     9 of the integration
    Mpixel/s, under the 274 goal.                     gives 262.7 Mpixel/s at 20 cycles, under notes; the throughput
                                                      the 274 goal. The present RTL gives      goal of the grade's
                                                      302.3 Mpixel/s and carries 249 Mpixel/s  sign-off
                                                      up to at least 540 ns of read latency,
                                                      but the grade's layout does not hold it.
28  Copies of the winner register by each    serious  The compare-to-copy path is budgeted     setup at ss of the
    bank move the 1.2 mm broadcast onto the           with the class. The class met at 9.0 ns  grade's sign-off runs;
    compare path that loads them, which               without copies (+0.062 ns in run         the estimator's
    would keep only 0.11 ns at 9.0 ns.                grade-measure), so no copy was made.     three-cycle assertion
29  Failing ends counted at global route     minor    Long-wire classes are sized on a routed  run grade-measure,
    with the layout's timer undercount the            run with sign-off's extraction and       read with sign-off's
    long-wire classes, which that timer               timer; placement ideas are still judged  SPEF and timer
    reads up to 1.41 times faster.                    at global route.
30  With a fourth layout CI would pass 90    minor    CI builds the grade only; the 1.x        clean-clone CI time
    minutes against the 30-minute aim.                rebuilds and their checksums move to     in the run table
                                                      ``make signoff``.                        (run ci-grade-1)
31  The 1.1 slow model stated 9.989 ns for   minor    The grade's slow model must state at     the grade's views and
    ``core_clk``; a grade closed with less            most 9.0 ns, or the integration notes    model comparison
    than about 0.23 ns of slack would ship            show the paths that set its figure.
    a model stating more than 9.0 ns.
32  Cells grow by more than copied registers minor    Cells are counted again at the grade's   the grade's synthesis
    and repeaters at the tighter clock.               synthesis against the 170,000 ceiling.   and sign-off's size
                                                                                               check
33  From 40 cycles of read latency on, the   minor    Section 5.4 of the specification gives   run latency-3, failing
    bench's block start check fails by one            the latency for read latencies of up to  groups in the
    16-cycle slot in 3 to 49 groups while             32 cycles, at which every timed group    verification plan
    the frames stay correct.                          meets it. The groups that miss it beyond
                                                      are listed in the verification plan.
=== ======================================== ======== ======================================== ======================

Review of the release 1.3 changes
=================================

One reviewer, who had no part in the changes, read the requirements, the
specification and the interface specification, and worked cases through the
RTL of the fetch ordering, the range check, the write channel, the
outstanding write count and the COMMAND handshake. The window leads of 72
and 128 columns, the spare tile beat against the no-read-before-fill rule,
16 reads outstanding with one ID, a core reset in mid-traffic, the range
limits (WIDTH 16 and 1920, HEIGHT 8 and 540 accepted, their neighbours
refused), the stop at 255 writes and back-to-back COMMAND writes across a
core reset were found sound. The findings are listed below.

=== ======================================== ======== ======================================== ======================
No. Failing case                             Severity Fix                                      Covered by
=== ======================================== ======== ======================================== ======================
34  With AWREADY held low, bursts n and n+1  minor    Interface specification 3.2 states that  the repair case
    fill the address stage and send their             a first beat waits only for its address  ``axi_order``
    data, and the first beat of n+2 waits             to enter the two-entry address stage.
    for AWREADY of n, so "no write beat
    waits for AWREADY" was false as written.
35  The comment over the write credit        minor    The comment states that the address is   the assertion
    assertion says a line's address is                issued at the previous line's last read  ``credit_room`` in
    issued once the previous line's beats             and bounds the open credits by the four  every bench run
    are in the four-beat FIFO; it is issued           reserved FIFO entries, the skid and the
    at the previous line's last output                line's own first burst (6 at a push).
    buffer read.
36  The comment in ``mcdi_cdc_command.sv``   minor    The comment and specification 6.4 state  ``command_pair``
    says the register block's valid drops             two fabric cycles. The logic does not
    for one cycle; it drops for two fabric            depend on the length of the drop.
    cycles.
=== ======================================== ======== ======================================== ======================
