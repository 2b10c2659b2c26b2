===============================================================================
mcdi: interface specification
===============================================================================

1 Ports
=======

All ports are listed below. Every AXI, AHB, strobe and interrupt port is
registered at the boundary. Input and output delays are budgets counted from
the mean clock arrival at the registers.

1.1 Clocks, resets and test
---------------------------

=================== ===== ====== ===========================================
Port                Dir.  Width  Function
=================== ===== ====== ===========================================
``core_clk``        in    1      core clock, 100 MHz
``fabric_clk``      in    1      fabric clock, 50 MHz, asynchronous to the
                                 core clock
``core_rst_n``      in    1      core reset and AXI ARESETn, active low,
                                 asserted asynchronously, released
                                 synchronously to ``core_clk``
``fabric_rst_n``    in    1      fabric reset and AHB HRESETn, active low,
                                 asserted asynchronously, released
                                 synchronously to ``fabric_clk``
``scan_en``         in    1      scan shift enable
``scan_in``         in    8      scan chain inputs
``scan_out``        out   8      scan chain outputs, 0 while ``scan_en`` is
                                 low
=================== ===== ====== ===========================================

The low phase of ``core_clk`` at the block pin must be at least 4.743 ns with
a sharp edge and 4.908 ns with a 1.5 ns transition at ss, because the SRAMs
give read data after the falling edge. Both timing models state it as the
minimum low pulse width of ``core_clk`` (section 12 of the integration
notes).

1.2 AXI4 master (``core_clk``)
------------------------------

The master uses one ID (0) on both channels, INCR bursts of 16-byte beats
(AxSIZE 4) and no locked, cached or protected transfers. AxSIZE, AxBURST,
AxLOCK, AxCACHE, AxPROT and AxQOS are not ports, and the interconnect takes
their AXI4 default values (full-width INCR, normal, non-cacheable, data,
secure). No burst crosses a 4 KB boundary.

=================== ===== ====== ===========================================
Port                Dir.  Width  Function
=================== ===== ====== ===========================================
``axi_arid``        out   4      read ID, always 0
``axi_araddr``      out   32     read address, 16-byte aligned
``axi_arlen``       out   8      beats minus one, at most 15
``axi_arvalid``     out   1
``axi_arready``     in    1
``axi_rid``         in    4      ignored (one ID)
``axi_rdata``       in    128
``axi_rresp``       in    2      SLVERR and DECERR raise AXI_ERROR
``axi_rlast``       in    1
``axi_rvalid``      in    1
``axi_rready``      out   1
``axi_awid``        out   4      write ID, always 0
``axi_awaddr``      out   32     write address, 16-byte aligned
``axi_awlen``       out   8      beats minus one, at most 15
``axi_awvalid``     out   1
``axi_awready``     in    1
``axi_wdata``       out   128
``axi_wstrb``       out   16
``axi_wlast``       out   1
``axi_wvalid``      out   1
``axi_wready``      in    1
``axi_bid``         in    4      ignored (one ID)
``axi_bresp``       in    2      SLVERR and DECERR raise AXI_ERROR
``axi_bvalid``      in    1
``axi_bready``      out   1
=================== ===== ====== ===========================================

1.3 AHB-Lite slave (``fabric_clk``)
-----------------------------------

=================== ===== ====== ===========================================
Port                Dir.  Width  Function
=================== ===== ====== ===========================================
``ahb_hsel``        in    1
``ahb_haddr``       in    12     byte address in the 4 KB register window
``ahb_htrans``      in    2      IDLE and BUSY are answered OKAY at once
``ahb_hwrite``      in    1
``ahb_hsize``       in    3      only 32-bit transfers (2) are supported
``ahb_hwdata``      in    32
``ahb_hready``      in    1
``ahb_hrdata``      out   32
``ahb_hreadyout``   out   1
``ahb_hresp``       out   1      ERROR uses the two-cycle response
=================== ===== ====== ===========================================

1.4 Strobes and interrupt
-------------------------

=================== ===== ====== ===========================================
Port                Dir.  Width  Function
=================== ===== ====== ===========================================
``fs_main``         in    1      one-cycle field-start strobe, main input
``fs_main_bottom``  in    1      parity of that field, 1 for bottom, valid
                                 with ``fs_main``
``fs_pip``          in    1      field-start strobe, PiP input
``fs_pip_bottom``   in    1      parity, valid with ``fs_pip``
``irq``             out   1      interrupt, active high level on
                                 ``fabric_clk``
=================== ===== ====== ===========================================

2 Registers
===========

Registers are 32 bits wide at word addresses in the AHB window. Reads of
unlisted addresses return 0 and writes to them are ignored, both with an OKAY
response. Fields not listed read as 0. A transfer whose HSIZE is not 2 gets
an ERROR response and has no effect.

2.1 Global registers
--------------------

====== ============= ====== ========== ========================================
Offset Name          Access Reset      Fields
====== ============= ====== ========== ========================================
0x000  ID            RO     0x4D434449 block identifier
0x004  CTRL          RW     0          bit 0 MAIN_EN, bit 1 PIP_EN
0x008  STATUS        RO     0          bits 1:0 main cadence, bits 3:2 PiP
                                       cadence (0 unlocked, 1 locked 2:2,
                                       2 locked 3:2), bit 4 busy, bit 5 core
                                       in reset, bits 23:16 main last done
                                       field number, bits 31:24 PiP last done
                                       field number
0x00C  IRQ_STATUS    RW1C   0          bit 0 MAIN_DONE, bit 1 PIP_DONE, bit 2
                                       FIELD_DROPPED, bit 3 AXI_ERROR, bit 4
                                       STROBE_OVERRUN
0x010  IRQ_ENABLE    RW     0          same bits as IRQ_STATUS
0x014  COMMAND       WO     0          bit 0 MAIN_RESTART, bit 1 PIP_RESTART,
                                       reads as 0
0x018  SAD_THRESH    RW     0x0400     bits 15:0
0x01C  VC_THRESH     RW     0x10       bits 7:0
0x020  CAD_THRESH    RW     0x001000   bits 23:0
0x024  PENALTY       RW     0x30100000 bits 7:0 zero, 15:8 left and above,
                                       23:16 temporal, 31:24 update
0x028  GST0          RW     0x060602   phase 0 coefficients: bits 5:0 c0,
                                       13:8 c1, 21:16 c2, two's complement
0x02C  GST1          RW     0x3F3F09   phase 1 coefficients, same fields
====== ============= ====== ========== ========================================

STATUS bit 4 (busy) is set while a field is queued or in progress, or a
strobe waits for its capture. The cadence fields change at the done event of
the field whose classification locks or unlocks the detector. Where an intra
or partnerless field unlocks it, they change when that field is taken from
the queue, and where a dropped field unlocks it, when that field is dropped.
A cleared history (section 4.3 of the specification) unlocks the detector at
once.

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. The
events set their IRQ_STATUS bits whatever IRQ_ENABLE holds. A write of 1
clears a bit. An event that arrives in the same cycle as the write that
clears its bit leaves the bit set.

2.2 Input registers
-------------------

The main input's registers start at 0x100 and the PiP input's at 0x200, at
the offsets below. They are captured at each field start of that input
(section 3.1), so a write takes effect from the next field start.

====== ============= ====== ========== ========================================
Offset Name          Access Reset      Fields
====== ============= ====== ========== ========================================
0x00   WIDTH         RW     0          bits 10:0, pixels, multiple of 8,
                                       16 to 1920
0x04   HEIGHT        RW     0          bits 9:0, field lines, multiple of 4,
                                       8 to 540
0x08   FIELD_BASE    RW     0          bits 31:4
0x0C   FIELD_BUF     RW     0          bits 31:4, spacing of the 8 field
                                       buffers
0x10   IN_STRIDE     RW     0          bits 15:4, field line stride
0x14   FRAME_BASE    RW     0          bits 31:4
0x18   FRAME_BUF     RW     0          bits 31:4, spacing of the 4 frame
                                       buffers
0x1C   OUT_STRIDE    RW     0          bits 15:4, frame line stride
0x20   VEC_BASE      RW     0          bits 31:4
0x24   VEC_BUF       RW     0          bits 31:4, spacing of the 2 vector
                                       buffers
====== ============= ====== ========== ========================================

A field whose captured WIDTH or HEIGHT lies outside its stated range is
recorded as an invalid entry, so it is dropped with FIELD_DROPPED and writes
nothing (section 4.2 of the specification). Other values outside the stated
ranges give undefined output but never hang the block or write outside the
programmed buffers' lines.

3 Behaviour at the ports
========================

3.1 Field starts and configuration
----------------------------------

A strobe is registered at the port and, while its input is enabled (CTRL as
seen in the core domain), starts a configuration capture: the core asks the
fabric domain for the input's registers and the global registers, and the
fabric domain returns them through a request and acknowledge handshake,
holding them stable while the request is high. A capture during which the
core domain has seen the fabric domain in reset is discarded (section 4.1 of
the specification). The processing parameters (SAD_THRESH to GST1) of the
capture taken with a field's own strobe are used for that field.

The entry of a field is recorded at most 60 core cycles plus 8 fabric cycles
after its strobe, and at most twice that when the other input's capture is
served first. Until the capture is acknowledged, which is within the same
window, a second strobe of the input raises STROBE_OVERRUN. Field ``k - 2``
of the input becomes ready (section 4.2 of the specification) when the entry
of field ``k`` is recorded.

Requests that meet on one resource are resolved as follows. Of two strobes
one or more cycles apart the earlier is captured first, and main goes first
only when both wait.

============================================== ================================
Case                                           Outcome
============================================== ================================
A strobe that finds no capture waiting or      its capture starts at once
under way
``fs_main`` and ``fs_pip`` in one cycle        both taken; main captured first
A strobe while the same input's previous       ignored; STROBE_OVERRUN
strobe waits for its capture
A strobe while a field is pending or in        taken normally; the queue of
progress                                       ready fields orders processing
A strobe during a core reset                   ignored
A strobe in the first cycle after a core       taken
reset ends
A strobe while the input is disabled           ignored, no event
A strobe in the core cycle in which a restart  ignored, no event
command of its input is carried out
============================================== ================================

3.2 AXI4
--------

The master keeps up to 16 read bursts and 255 write bursts outstanding.
Reads into the tile buffer are bursts of 2 beats and reads into the search
window bursts of 4. Every other burst has 4 to 16 beats. A burst is shorter
where a line ends or a 4 KB boundary falls. Write bursts carry their data in
the order of their addresses. A burst's first beat waits only until its
address has entered the port's two-entry address stage, never for AWREADY
of that address, so a slave may hold AWREADY until it sees WVALID, and a
burst's first beat can come before its address is taken. Read data returned with SLVERR or DECERR is used as
returned, and the field completes normally. The error raises
AXI_ERROR once for each erroneous beat or response that arrives in a cycle
(events that arrive together raise it once).

The core reset is the interface's ARESETn, which resets the slave as well.
While ``core_rst_n`` is low, ARVALID, AWVALID and WVALID are low, and the
master has nothing outstanding when the reset ends. The first cycle after the
reset ends may carry a new address.

3.3 AHB-Lite
------------

A read or write to any register completes with zero wait states and OKAY,
except a write to COMMAND. Such a write holds HREADYOUT low until the core
domain has carried out the command, then completes with OKAY. While the core
runs, HREADYOUT is low for at most 40 fabric cycles plus 20 core cycles. If
the core domain is in reset when the write is taken, or enters reset before
it acknowledges, the write completes with ERROR and the command is not
carried out. A COMMAND write may follow any transfer back to back, another
COMMAND write included, and is served in the same way. A command
acknowledged by the core is carried out even if the core reset follows at
once. If the fabric domain sees that reset before the acknowledgement, the
write still ends with ERROR. This is harmless, because a core reset clears
everything that a restart command clears.

No transfer takes place while ``fabric_rst_n`` is low. A transfer in the
first cycle after it ends is served normally.

3.4 Resets
----------

================ ===============================================================
Reset            Effect
================ ===============================================================
``core_rst_n``   Processing stops at once. The AXI port, the history of both
alone            inputs, the queue, the cadence detectors and all buffers are
                 reset. The fabric domain keeps its registers. Events raised
                 before or during the reset are not reported across it. After
                 release the core waits for field starts, and the first fields
                 of each input are processed with no previous field.
``fabric_rst_n`` The registers return to their reset values and ``irq`` is
alone            low. The core finishes the field in progress with its own
                 copy of the configuration, then processes no further field,
                 because the enable bits are now 0. Events raised during the
                 reset are lost. A capture in progress is discarded.
Both             Everything returns to its reset state.
================ ===============================================================

In the domain that is not in reset, every crossing ignores the other domain
while it is in reset and for at least two of its own clock cycles after the
reset ends, and reloads its reference of each toggle from the other side
before it looks for edges again. No event or interrupt is reported because
of a reset.

STATUS shows a change of the core's state at most 16 fabric cycles plus 8
core cycles after it. After a fabric reset alone STATUS reads 0 until the
first snapshot arrives, within the same bound after the release. During a
core reset STATUS keeps the last snapshot taken before it, with bit 5 set.
The first snapshot after the reset reaches STATUS within eight fabric cycles
of the release, about when bit 5 clears, so software reads STATUS after bit
5 has been clear for eight fabric cycles.

3.5 Events
----------

========================= =====================================================
Event                     Raised when
========================= =====================================================
MAIN_DONE, PIP_DONE       the last write response of a field's frame and
                          vectors has arrived
FIELD_DROPPED             a field is dropped (section 4.2 of the
                          specification), once per dropped field; dropped
                          fields in one cycle raise it once
AXI_ERROR                 a read beat or write response with SLVERR or DECERR
STROBE_OVERRUN            a strobe is ignored because its input's previous
                          strobe waits for its capture
========================= =====================================================

An event sets its IRQ_STATUS bit at most 16 core cycles plus 8 fabric cycles
after the port activity that raises it (the last write response of the
field, the erroneous read beat or write response, the ignored strobe).
