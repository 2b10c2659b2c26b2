# ----------------------------------------------------------------------------
# mcdi_straps.common.toml: the strap ECO layout, as release 1.0 is judged
# ----------------------------------------------------------------------------

# Every entry but the layout's files repeats signoff/mcdi.toml, which stays
# as release 1.0 was signed off with it. make straps-config compares them.
include = "signoff/mcdi.limits.toml"

design  = "design.json"

# A flat block of about 90,000 cells and 15 macros
patience = 4

[vars]
layout = "straps"

[files]
synth = "build/synth/mcdi.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/mcdi.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Run-time copies, made by flow/kit_views.py: the LEF gives every input pin
# an antenna gate area, and the Liberty drops the 0.04 ns slew limit.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mcdi_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/mcdi_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Timing cases
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views ask 0.04 ns of slew on these pins, which no cell of the library meets at the slow corner; they are held to the constraints' limit instead"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_arid", "axi_awid"]
reason = "the master uses one ID, 0, on both channels"

[[allow]]
what   = "unread_input"
names  = ["axi_rid", "axi_bid"]
reason = "with one ID outstanding the returned IDs carry nothing"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "SLVERR and DECERR both set bit 1, and no exclusive access is made, so bit 0 is not needed"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words and only 32-bit transfers are supported"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY are answered alike, so bit 1 alone tells a transfer"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each reset is timed as synchronous to its own clock at the port, and
# enters the other domain only through mcdi_reset_sync.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
to     = ["u_cdc.u_fabric_core_reset.*", "u_cdc.u_fabric_cross_reset.*", "u_cdc.u_core_fabric_reset.*", "u_cdc.u_core_cross_reset.*"]
modes  = ["func"]
reason = "each reset reaches the other clock only through the mcdi_reset_sync instances of u_cdc"

# Inside its own domain each reset is released synchronously by the chip's
# reset controller, as AMBA asks of ARESETn and HRESETn, and timed at the
# port for recovery and removal. The placed netlist showed every other
# register that a reset reaches on that reset's own clock.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "released synchronously to core_clk and timed at the port; the remaining registers are all on core_clk"

[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
modes  = ["func"]
reason = "released synchronously to fabric_clk and timed at the port; the remaining registers are all on fabric_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.main_en", "u_regs.pip_en", "u_cdc.event_toggle",
          "u_cdc.u_capture.core_request", "u_cdc.u_capture.fabric_ack",
          "u_cdc.u_command.fabric_request", "u_cdc.u_command.core_ack",
          "u_cdc.status_request", "u_cdc.fabric_status_ack"]
reason = "enables, event toggles, and the requests and acknowledges of the capture, command and status handshakes, each through mcdi_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.u_capture.fabric_hold", "u_cdc.u_capture.core_pip", "u_cdc.u_command.fabric_bits", "u_cdc.status_snapshot"]
reason = "configuration, input choice, command bits and status are held stable by their handshakes while the synchronized request or acknowledge loads them"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are added after the floorplan and after global placement"

# ----------------------------------------------------------------------------
# Repair cases
# ----------------------------------------------------------------------------

# The bench holds its twelve runs, the most that it may have, and their cases
# are locked. The cases of the RTL repairs run as a second bench of the same
# top: each repeats a locked case and continues it with the stimulus that the
# repaired fault needs (write data ahead of AWREADY and late write responses,
# COMMAND writes back to back, sizes outside the ranges).
[[extra_bench]]
top       = "mcdi_tb"
files     = ["tb/mcdi_tb_ahb_master.sv", "tb/mcdi_tb_axi_memory.sv", "tb/mcdi_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=axi_order", "+test=command_pair", "+test=size_ranges"]
