# mcdi_111: the specification's limits for the 111 MHz grade of mcdi on sky130hd

# The grade differs from mcdi.limits.toml in the core clock period, the
# macro power at that clock and the sustained throughput goal.

kind = "block"
kit  = "sky130hd"

# Planned size is about 85,000 cells at LANES = 2. This entry is a ceiling
# at twice that, because synthesis settings alone move the count by half.
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Clocks by mode. Scan shift runs both clock ports at 25 MHz.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 9.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["core_clk", "fabric_clk"]
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# Clock ports are driven by the chip's clock buffers in every mode.
[[timing.port]]
name   = ["core_clk", "fabric_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# AXI4 master to the memory fabric, on core_clk. The core reset is the
# interface's ARESETn, released synchronously to core_clk.
[[timing.port]]
name      = ["axi_*", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

# AHB-Lite slave, on fabric_clk. The fabric reset is the bus's HRESETn,
# released synchronously to fabric_clk.
[[timing.port]]
name      = ["ahb_*", "fabric_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

# Field-start strobes (core_clk) and interrupt (fabric_clk).
[[timing.port]]
name      = ["fs_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

# Scan shift: every port against the 25 MHz shift clock.
[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

# Remaining ports in the functional mode (scan controls).
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Macro power for the IR drop analysis: 12 and 7 mW at 100 MHz, scaled to
# the 9.0 ns clock and rounded up.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 13.4
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 7.8

# Outline limit. At RTL freeze the starting utilization of 56% gives a core
# of more than 7 mm2 at the measured cell and macro area, so the outline
# limit itself is the goal.
[[goal]]
figure = "die_area_um2"
max    = 7000000

# Sustained throughput of both inputs at 1080i60 needs 249 Mpixel/s; the
# grade keeps 10% above it, from the workload run.
[[goal]]
figure = "bench_mpixels_per_s"
min    = 274
