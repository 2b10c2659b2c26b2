# mcdi

`mcdi` is a field-rate motion-compensated deinterlacer block. It reads
interlaced fields of a main and a picture-in-picture input from DRAM over a
128-bit AXI4 master, and writes progressive frames back one tile of 96 x 8
field pixels at a time. Software controls it through a 32-bit AHB-Lite slave.
The RTL is SystemVerilog. The block is implemented flat on sky130hd at
100 MHz with 15 SRAM macros, and an IHP SG13G2 netlist is kept as a
reference.

![Placed layout](runs/mcdi_place.png)

The design is **not signed off**. The layout flow ends at a global route, and
`signoff/pending` lists every open check with its figure or reason.

## Targets and results

The figures are from the last run recorded in `runs/runs.csv`, at the slow
corner (ss, 1.60 V, 100 C) with ideal clocks.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at ss | 10.0 ns | slack -1.26 ns after placement, -6.05 ns after global route |
| Core reset, recovery at ss | 10.0 ns | slack -1.18 ns after placement |
| Fabric clock, setup at ss | 20.0 ns | slack +1.10 ns after placement |
| Synthesized cells | 85,000 planned, 170,000 ceiling | 87,665 |
| Die area | under 7 mm2 | 6.902 mm2 (4550 x 1517 um) |
| Starting utilization | 56% | 67.7% (cells, taps and macros over the core) |
| Global route | no overflow | 21,898 tracks over |
| Signal layers | met1 to met4 | met1 to met4 |
| Sustained throughput | 249 Mpixel/s | 252.2 Mpixel/s (RTL, workload run) |
| Core-domain skew | 0.6 ns | no clock tree yet |
| Static IR drop | 3% per rail | not measured |

## Building

The tools and the step that each one runs are listed in `tools/README.rst`.

| Command | Result |
|---|---|
| `make synth` | sky130 netlist in `build/synth/`, with cell counts by unit |
| `make synth-ihp` | IHP reference netlist in `build/synth_ihp/` |
| `make route-check` | floorplan, power grid, placement with scan chains, global route |
| `make image` | picture of the placed layout |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the placed DEF against the floorplan and scan targets |
| `make ci` | what CI runs (`.ci/run`) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, with the kit layer in `rtl/kit/sky130/` and `rtl/kit/ihp/` |
| `tb/`, `tests/cases/` | top-level testbench and its cases |
| `model/` | reference model |
| `constraints/` | SDC for the `func` and `scan_shift` modes |
| `flow/` | layout stages and their settings |
| `tools/` | tool commands, synthesis scripts and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
| `doc/` | specification, interface and verification plan |
