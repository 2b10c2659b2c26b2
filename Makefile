# ----------------------------------------------------------------------------
# Makefile: synthesis, layout stages, checks and CI for mcdi
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD     := build
RTL       := rtl/mcdi_pkg.sv $(filter-out rtl/mcdi_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/kit/sky130/*.sv)
RTL_IHP   := rtl/mcdi_pkg.sv $(filter-out rtl/mcdi_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/kit/ihp/*.sv)
# Synthesis and layout read the functional mode; scan_shift is timed only at
# sign-off
SDC       := constraints/mcdi_func.sdc constraints/mcdi_common.sdc
SETTINGS  := flow/settings.tcl flow/settings.py flow/common.tcl
TECH_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

KIT       := $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
NETLIST   := $(BUILD)/synth/mcdi.v
PLAN      := $(BUILD)/floorplan/floorplan.tcl
PINS      := $(BUILD)/floorplan/pins.tcl
FLOORPLAN := $(BUILD)/floorplan/1_floorplan.odb
GRID      := $(BUILD)/grid/2_grid.odb
PLACED    := $(BUILD)/place/3_place.odb
GROUTE    := $(BUILD)/groute/4_groute.odb
CTS       := $(BUILD)/cts/4_cts.odb
ROUTED    := $(BUILD)/route/5_route.odb
ECO       := $(BUILD)/eco/5_eco.odb
FINAL     := $(BUILD)/final/6_final.odb
STRAPS    := $(BUILD)/straps/6_final.odb
PICTURE_PNG := $(BUILD)/image/mcdi_final.png

# Sources are seen through content stamps, so a stage is rebuilt when the
# content of an input changes and not when only its date does, as in a fresh
# checkout beside a build folder kept from an earlier run.
STAMPS    := $(BUILD)/stamps
hashed     = $(patsubst %,$(STAMPS)/%.sha,$(1))

.PHONY: all kit synth synth-ihp floorplan grid place route-check cts route eco final views image image-straps readme-picture equiv-synth \
        straps straps-views flow-gate-straps clock-skew-straps check-views-release straps-config straps-config-bad \
        supply-diff supply-diff-bad strap-feeds strap-current strap-current-bad \
        early check-floorplan check-floorplan-bad unit-cells signoff-quick signoff ci clean \
        reset-sim reset-sim-bad scan-sim scan-sim-bad netlist-bench mutants flow-gate flow-gate-bad

all: final views image straps straps-views image-straps

$(STAMPS)/%.sha: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ 2>/dev/null || sha256sum $< > $@

# ----------------------------------------------------------------------------
# Kit views and synthesis
# ----------------------------------------------------------------------------

kit: $(KIT)
$(KIT): $(call hashed,flow/kit_views.py)
	python3 flow/kit_views.py $(BUILD)/kit

synth: $(NETLIST)
$(NETLIST): $(call hashed,$(RTL) $(SDC) tools/synth_sky130.tcl) $(KIT)
	$(SYNTHESIZE) $(BUILD)/synth > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(BUILD)/synth.log
	python3 scripts/unit_cells.py $@ | tee $(BUILD)/synth/unit_cells.txt

synth-ihp: $(BUILD)/synth_ihp/mcdi.v
$(BUILD)/synth_ihp/mcdi.v: $(call hashed,$(RTL_IHP) $(SDC) tools/synth_ihp.tcl)
	$(SYNTHESIZE_IHP) $(BUILD)/synth_ihp > $(BUILD)/synth_ihp.log 2>&1 || (tail -20 $(BUILD)/synth_ihp.log; exit 1)
	$(SYNTH_SUMMARY) $(BUILD)/synth_ihp.log

equiv-synth: $(KIT)
	THREADS=$(THREADS) $(EQUIV_SYNTH) $(BUILD)/equiv

unit-cells: $(NETLIST)
	python3 scripts/unit_cells.py $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages; each starts from the database that the one before saved
# ----------------------------------------------------------------------------

$(PLAN): $(call hashed,flow/floorplan.py $(SETTINGS)) $(KIT)
	python3 flow/floorplan.py $(BUILD)/floorplan

$(PINS): $(call hashed,flow/pins.py) $(PLAN) $(NETLIST)
	python3 flow/pins.py $(NETLIST) $(BUILD)/floorplan/floorplan.json $@

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(call hashed,flow/floorplan.tcl flow/scan.tcl $(SDC) $(LAYOUT_HOOK)) $(PLAN) $(PINS) $(NETLIST)
	FLOW_OUT=$(BUILD)/floorplan FLOOR_PLAN=$(PLAN) PIN_PLAN=$(PINS) NETLIST=$(NETLIST) \
	  $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

grid: $(GRID)
$(GRID): $(call hashed,flow/grid.tcl) $(FLOORPLAN)
	mkdir -p $(BUILD)/grid
	FLOW_IN=$(BUILD)/floorplan FLOW_OUT=$(BUILD)/grid \
	  $(LAYOUT) flow/grid.tcl > $(BUILD)/grid.log 2>&1 || (tail -20 $(BUILD)/grid.log; exit 1)

place: $(PLACED)
$(PLACED): $(call hashed,flow/place.tcl flow/scan.tcl flow/scan_chains.py flow/buffer_tree.tcl) $(GRID)
	mkdir -p $(BUILD)/place
	FLOW_IN=$(BUILD)/grid FLOW_OUT=$(BUILD)/place \
	  $(LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	grep -h '^worst slack\|^tns\|^Design area' $(BUILD)/place.log

route-check: $(GROUTE)
$(GROUTE): $(call hashed,flow/route_check.tcl) $(PLACED)
	mkdir -p $(BUILD)/groute
	FLOW_IN=$(BUILD)/place FLOW_OUT=$(BUILD)/groute \
	  $(LAYOUT) flow/route_check.tcl > $(BUILD)/groute.log 2>&1 || (tail -20 $(BUILD)/groute.log; exit 1)
	grep -h '^worst slack\|^tns\|overflow' $(BUILD)/groute.log | tail -5

cts: $(CTS)
$(CTS): $(call hashed,flow/cts.tcl $(CLOCK_HOOK)) $(PLACED)
	mkdir -p $(BUILD)/cts
	FLOW_IN=$(BUILD)/place FLOW_OUT=$(BUILD)/cts \
	  $(LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)
	grep -h '^worst slack\|^tns' $(BUILD)/cts.log | tail -4

route: $(ROUTED)
$(ROUTED): $(call hashed,flow/route.tcl $(ROUTED_HOOK)) $(CTS)
	mkdir -p $(BUILD)/route
	FLOW_IN=$(BUILD)/cts FLOW_OUT=$(BUILD)/route \
	  $(LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)
	grep -h 'GRT-9038\|DRT-.*violations' $(BUILD)/route.log | tail -3

# Repeaters on the routed layout where sign-off's timer reads a slew or load
# near its limit
eco: $(ECO)
$(ECO): $(call hashed,flow/eco.tcl flow/eco_judge.tcl flow/eco_wires.tcl) $(ROUTED)
	mkdir -p $(BUILD)/eco
	FLOW_IN=$(BUILD)/route FLOW_OUT=$(BUILD)/eco \
	  $(LAYOUT) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)
	FLOW_IN=$(BUILD)/route FLOW_OUT=$(BUILD)/eco \
	  $(TIMER) flow/eco_judge.tcl > $(BUILD)/eco_judge.log 2>&1 || (tail -20 $(BUILD)/eco_judge.log; exit 1)
	FLOW_IN=$(BUILD)/route FLOW_OUT=$(BUILD)/eco \
	  $(LAYOUT) flow/eco_wires.tcl > $(BUILD)/eco_wires.log 2>&1 || (tail -20 $(BUILD)/eco_wires.log; exit 1)
	grep -h '^eco \|^worst slack' $(BUILD)/eco.log $(BUILD)/eco_judge.log $(BUILD)/eco_wires.log

final: $(FINAL)
$(FINAL): $(call hashed,flow/final.tcl flow/gds_pins.py) $(ECO)
	mkdir -p $(BUILD)/final
	FLOW_IN=$(BUILD)/eco FLOW_OUT=$(BUILD)/final \
	  $(LAYOUT) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	python3 flow/gds_pins.py $(BUILD)/final/mcdi.gds
	grep -h '^worst slack\|^tns' $(BUILD)/final.log

# Hand-off views of the routed block: its LEF abstract and a timing model at
# each corner, each written in a session of its own
VIEWS := $(BUILD)/views/mcdi.lef $(BUILD)/views/mcdi_slow.lib $(BUILD)/views/mcdi_fast.lib
views: $(VIEWS)
$(BUILD)/views/mcdi.lef: $(call hashed,flow/views.tcl) $(FINAL)
	mkdir -p $(BUILD)/views
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(BUILD)/views VIEW_CORNER=lef \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/views_lef.log 2>&1 || (tail -20 $(BUILD)/views_lef.log; exit 1)

$(BUILD)/views/mcdi_%.lib: $(call hashed,flow/views.tcl) $(FINAL)
	mkdir -p $(BUILD)/views
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(BUILD)/views VIEW_CORNER=$* \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)
	grep -h '^worst slack' $(BUILD)/views_$*.log

# Release 1.1: the met5 supply straps of the routed layout widened in place,
# a metal-only ECO, with its own extraction, reports, GDS and views
straps: $(STRAPS)
$(STRAPS): $(call hashed,flow/straps.tcl flow/straps_settings.tcl flow/gds_pins.py) $(FINAL)
	mkdir -p $(BUILD)/straps
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(BUILD)/straps \
	  $(LAYOUT) flow/straps.tcl > $(BUILD)/straps.log 2>&1 || (tail -20 $(BUILD)/straps.log; exit 1)
	python3 flow/gds_pins.py $(BUILD)/straps/mcdi.gds
	grep -h '^straps \|^worst slack' $(BUILD)/straps.log

$(addprefix $(BUILD)/straps/,6_final.def mcdi.v mcdi.gds mcdi_slow.spef mcdi_fast.spef): $(STRAPS)

STRAPS_VIEWS := $(BUILD)/straps_views/mcdi.lef $(BUILD)/straps_views/mcdi_slow.lib $(BUILD)/straps_views/mcdi_fast.lib
straps-views: $(STRAPS_VIEWS)
$(BUILD)/straps_views/mcdi.lef: $(call hashed,flow/views.tcl) $(STRAPS)
	mkdir -p $(BUILD)/straps_views
	FLOW_IN=$(BUILD)/straps FLOW_OUT=$(BUILD)/straps_views VIEW_CORNER=lef \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/straps_views_lef.log 2>&1 || (tail -20 $(BUILD)/straps_views_lef.log; exit 1)

$(BUILD)/straps_views/mcdi_%.lib: $(call hashed,flow/views.tcl) $(STRAPS)
	mkdir -p $(BUILD)/straps_views
	FLOW_IN=$(BUILD)/straps FLOW_OUT=$(BUILD)/straps_views VIEW_CORNER=$* \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/straps_views_$*.log 2>&1 || (tail -20 $(BUILD)/straps_views_$*.log; exit 1)
	grep -h '^worst slack' $(BUILD)/straps_views_$*.log

image: $(PICTURE_PNG)
$(PICTURE_PNG): $(call hashed,flow/image.tcl) $(FINAL)
	mkdir -p $(BUILD)/image
	IMAGE_DEF=$(BUILD)/final/6_final.def IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/image.log 2>&1

# The strap ECO's supply wiring on met5 and via4
STRAPS_PNG := $(BUILD)/image/mcdi_straps.png
image-straps: $(STRAPS_PNG)
$(STRAPS_PNG): $(call hashed,flow/image.tcl) $(STRAPS)
	mkdir -p $(BUILD)/image
	IMAGE_SUPPLY=1 IMAGE_DEF=$(BUILD)/straps/6_final.def IMAGE_PNG=$@ \
	  $(PICTURE) flow/image.tcl > $(BUILD)/image_straps.log 2>&1

# The README's pictures, small copies of the routed layout and of the ECO's
# supply straps
readme-picture: $(PICTURE_PNG) $(STRAPS_PNG)
	magick $(PICTURE_PNG) -resize 1000x -colors 32 \
	  -set comment 'generated by make readme-picture from build/final/6_final.def' runs/mcdi_final.png
	magick $(STRAPS_PNG) -resize 1000x -colors 32 \
	  -set comment 'generated by make readme-picture from build/straps/6_final.def' runs/mcdi_straps.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(PLACED)
	signoff run signoff/mcdi.toml --early $(BUILD)/place/3_place.def --out $(BUILD)/signoff/early

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(BUILD)/place/3_place.def \
	  --plan $(BUILD)/floorplan/floorplan.json --chains $(BUILD)/place/scan_chains.txt

# The placed layout with a turned macro, a pin on the wrong edge and a cut
# chain, which the check must reject, naming each fault
BAD := $(BUILD)/floorplan_bad
check-floorplan-bad: $(PLACED)
	python3 tests/cases/floorplan_bad/make_bad.py $(BUILD)/place/3_place.def $(BAD)/placed.def
	cp $(BUILD)/place/scan_flops.tsv $(BUILD)/place/scan_chains.txt $(BAD)/
	if python3 scripts/check_floorplan.py $(BAD)/placed.def --plan $(BUILD)/floorplan/floorplan.json \
	  --chains $(BAD)/scan_chains.txt > $(BAD)/check.log; then echo "the faults were not found"; exit 1; fi
	grep 'FAIL' $(BAD)/check.log
	grep -q 'is turned MX, not R0' $(BAD)/check.log
	grep -q 'pins on the wrong edge' $(BAD)/check.log
	grep -q 'chain 3 does not start at scan_in\[3\]' $(BAD)/check.log

# Skew of core_clk over its registers and SRAM clock pins, from the routed
# layout and its extraction at both corners
.PHONY: clock-skew clock-skew-bad port-table port-table-bad gate-probes gate-probes-bad
# A skew over the limit passes here only while signoff/pending lists it, and
# any other failure of the check fails the target
SKEW_REPORT := $(BUILD)/final/clock_skew.txt
clock-skew: $(FINAL)
	SKEW_DEF=$(BUILD)/final/6_final.def SKEW_SPEF_SLOW=$(BUILD)/final/mcdi_slow.spef \
	  SKEW_SPEF_FAST=$(BUILD)/final/mcdi_fast.spef SKEW_OUT=$(SKEW_REPORT) \
	  $(TIMER) scripts/clock_skew.tcl > $(BUILD)/final/clock_skew.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(SKEW_REPORT) || tail -5 $(BUILD)/final/clock_skew.log; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL: [a-z]* skew .* exceeds' $(SKEW_REPORT) || exit 1; \
	  if grep '^FAIL' $(SKEW_REPORT) | grep -qv '^FAIL: [a-z]* skew .* exceeds'; then exit 1; fi; \
	  grep -q '^skew ' signoff/pending || exit 1; \
	  echo "skew over the limit, listed in signoff/pending"; \
	fi

# The slow extraction with one leaf clock net 10,000 times as resistive,
# which the check must reject, naming that net
SKEW_BAD := $(BUILD)/clock_skew_bad
clock-skew-bad: $(FINAL)
	mkdir -p $(SKEW_BAD)
	python3 tests/cases/clock_skew_bad/make_bad.py $(BUILD)/final/mcdi_slow.spef $(SKEW_BAD)/mcdi_slow.spef > $(SKEW_BAD)/net.txt
	if SKEW_DEF=$(BUILD)/final/6_final.def SKEW_SPEF_SLOW=$(SKEW_BAD)/mcdi_slow.spef \
	  SKEW_SPEF_FAST=$(BUILD)/final/mcdi_fast.spef SKEW_OUT=$(SKEW_BAD)/clock_skew.txt \
	  $(TIMER) scripts/clock_skew.tcl > $(SKEW_BAD)/clock_skew.log 2>&1; then echo "the resistive clock net was not found"; exit 1; fi
	grep '^FAIL' $(SKEW_BAD)/clock_skew.txt
	grep -q -x "FAIL: slow skew .* on net $$(cat $(SKEW_BAD)/net.txt)" $(SKEW_BAD)/clock_skew.txt

# The routed netlist against the RTL, through the synthesized netlist that
# the layout read
.PHONY: equiv-final equiv-final-bad
equiv-final: $(FINAL)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(EQUIV_FINAL) $(BUILD)/equiv_final $(BUILD)/final/mcdi.v

# The routed netlist with one AND gate of the estimator made an OR, which the
# check must reject, naming the flop behind that gate
EQUIV_BAD := $(BUILD)/equiv_final_bad
equiv-final-bad: $(FINAL)
	rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	python3 tests/cases/equiv_bad/make_bad.py $(BUILD)/final/mcdi.v $(EQUIV_BAD)/mcdi.v > $(EQUIV_BAD)/fault.txt
	cat $(EQUIV_BAD)/fault.txt
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(EQUIV_FINAL) $(EQUIV_BAD)/work $(EQUIV_BAD)/mcdi.v > $(EQUIV_BAD)/check.log; \
	  test $$? -ne 0
	cat $(EQUIV_BAD)/check.log
	grep -q '^layout: exit [12] ' $(EQUIV_BAD)/check.log
	grep -q -F "$$(sed -n 's/^flop //p' $(EQUIV_BAD)/fault.txt)" $(EQUIV_BAD)/work/layout.out

# Four-state reset simulation, and the RTL with axi_arvalid left unreset,
# which the check must reject
reset-sim:
	python3 scripts/reset_sim.py

reset-sim-bad:
	mkdir -p $(BUILD)/reset_sim
	python3 scripts/reset_sim.py --bad > $(BUILD)/reset_sim/bad.txt; test $$? -eq 1
	grep 'FAIL (bad)' $(BUILD)/reset_sim/bad.txt
	grep -q 'axi_arvalid failed' $(BUILD)/reset_sim/bad.txt
	test $$(grep -c ' failed: ' $(BUILD)/reset_sim/bad.txt) -eq 1

# Shift through every chain of the routed netlist, and the same netlist with
# two scan inputs of chain 3 swapped, which the check must reject
scan-sim: $(FINAL)
	python3 scripts/scan_sim.py --netlist $(BUILD)/final/mcdi.v

scan-sim-bad: $(FINAL)
	mkdir -p $(BUILD)/scan_sim
	if python3 scripts/scan_sim.py --netlist $(BUILD)/final/mcdi.v --bad > $(BUILD)/scan_sim/bad.log; then echo "the broken chain was not found"; exit 1; fi
	grep -q 'bad: chain 3 delay .* matches the' $(BUILD)/scan_sim/bad.log
	grep -q 'the first is flop 1000 ' $(BUILD)/scan_sim/bad.log

# The routed sky130 netlist and the IHP reference netlist through every
# testbench run, with their DRAM images compared
netlist-bench: $(FINAL) $(BUILD)/synth_ihp/mcdi.v
	python3 scripts/netlist_bench.py compare --sky130 $(BUILD)/final/mcdi.v --ihp $(BUILD)/synth_ihp/mcdi.v \
	  --build $(BUILD)/netlist_bench > $(BUILD)/netlist_bench.log 2>&1 || (tail -30 $(BUILD)/netlist_bench.log; exit 1)
	tail -14 $(BUILD)/netlist_bench.log

# The routed flow's gate, and a copy of its reports with an unmatched name,
# a router violation, an unrouted net and negative slack, which it must reject
flow-gate: $(FINAL)
	python3 scripts/flow_gate.py --build $(BUILD)

flow-gate-bad: $(FINAL)
	python3 tests/cases/flow_gate_bad/make_bad.py $(BUILD) $(BUILD)/flow_gate_bad
	if python3 scripts/flow_gate.py --build $(BUILD)/flow_gate_bad --pending $(BUILD)/flow_gate_bad/pending \
	  > $(BUILD)/flow_gate_bad/gate.log; then echo "the faults were not found"; exit 1; fi
	grep '^FAIL' $(BUILD)/flow_gate_bad/gate.log
	grep -q '^FAIL constraints .*nowhere_port' $(BUILD)/flow_gate_bad/gate.log
	grep -q '^FAIL router_drc  *1 router violations' $(BUILD)/flow_gate_bad/gate.log
	grep -q '^FAIL unrouted  *3 nets without wire' $(BUILD)/flow_gate_bad/gate.log
	grep -q '^FAIL slack  *setup -0.500 ns' $(BUILD)/flow_gate_bad/gate.log

# The flow gate and core skew of the strap ECO
flow-gate-straps: $(STRAPS)
	python3 scripts/flow_gate.py --build $(BUILD) --stage straps

clock-skew-straps: $(STRAPS)
	SKEW_DEF=$(BUILD)/straps/6_final.def SKEW_SPEF_SLOW=$(BUILD)/straps/mcdi_slow.spef \
	  SKEW_SPEF_FAST=$(BUILD)/straps/mcdi_fast.spef SKEW_OUT=$(BUILD)/straps/clock_skew.txt \
	  $(TIMER) scripts/clock_skew.tcl > $(BUILD)/straps/clock_skew.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(BUILD)/straps/clock_skew.txt || tail -5 $(BUILD)/straps/clock_skew.log; \
	exit $$status

# make check-views judges the hand-off layout, which is the strap ECO's; this
# is the same check of release 1.0's views
check-views-release: $(FINAL) $(VIEWS)
	python3 scripts/check_views.py --lef $(BUILD)/views/mcdi.lef --slow $(BUILD)/views/mcdi_slow.lib \
	  --fast $(BUILD)/views/mcdi_fast.lib --netlist $(BUILD)/final/mcdi.v --def $(BUILD)/final/6_final.def

# Feed points at both ends of every met5 strap for sign-off's IR analysis,
# written into signoff/strap_feeds.toml
strap-feeds: $(FINAL)
	python3 scripts/strap_feeds.py $(BUILD)/final/6_final.def signoff/strap_feeds.toml

# The ECO's supply wiring against release 1.0's, and a copy with one VSS
# rail moved, which the comparison must reject
SUPPLY_BAD := $(BUILD)/supply_diff_bad
supply-diff: $(STRAPS)
	python3 scripts/supply_diff.py $(BUILD)/final/6_final.def $(BUILD)/straps/6_final.def

supply-diff-bad: $(STRAPS)
	mkdir -p $(SUPPLY_BAD)
	python3 tests/cases/supply_diff_bad/make_bad.py $(BUILD)/straps/6_final.def $(SUPPLY_BAD)/6_final.def
	if python3 scripts/supply_diff.py $(BUILD)/final/6_final.def $(SUPPLY_BAD)/6_final.def > $(SUPPLY_BAD)/check.log; then \
	  echo "the moved rail was not found"; exit 1; fi
	cat $(SUPPLY_BAD)/check.log
	grep -q '^FAIL VSS: 1 shapes below met5 removed, 1 added$$' $(SUPPLY_BAD)/check.log

# Supply current of the strap ECO against the kit's DC average limits, read
# from the sign-off run's solution with the strap-end feed. The bad case puts
# 6 mA through a via4 array of two cuts, which must be rejected.
STRAP_CURRENT_RUN ?= $(BUILD)/signoff/mcdi_straps
STRAP_CURRENT_BAD := tests/cases/strap_current_bad
strap-current: $(STRAPS)
	python3 scripts/strap_current.py --def $(BUILD)/straps/6_final.def --tlef $(TECH_LEF) \
	  --lef $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --current VDD=$(STRAP_CURRENT_RUN)/ir/VDD.current.csv --current VSS=$(STRAP_CURRENT_RUN)/ir/VSS.current.csv \
	  --report $(STRAP_CURRENT_RUN)/strap_current.txt

strap-current-bad:
	mkdir -p $(BUILD)/strap_current_bad
	if python3 scripts/strap_current.py --def $(STRAP_CURRENT_BAD)/bad.def --tlef $(TECH_LEF) \
	  --current VDD=$(STRAP_CURRENT_BAD)/VDD.current.csv --report $(BUILD)/strap_current_bad/report.txt \
	  > $(BUILD)/strap_current_bad/check.log; then echo "the overloaded via array was not found"; exit 1; fi
	cat $(BUILD)/strap_current_bad/check.log
	grep -q '^  1.205 VDD   via4   block     6.000    4.980 2 cuts' $(BUILD)/strap_current_bad/check.log
	grep -q '^Current density: FAIL (1 over the limit)$$' $(BUILD)/strap_current_bad/check.log

# The ECO's sign-off configuration repeats release 1.0's but for the layout's
# files. The bad case changes one reason in a copy, which must be found.
STRAPS_CONFIG := $(BUILD)/straps_config
straps-config:
	mkdir -p $(STRAPS_CONFIG)
	python3 scripts/same_config.py signoff/mcdi.toml signoff/mcdi_straps.common.toml

straps-config-bad:
	mkdir -p $(STRAPS_CONFIG)
	sed 's/the master uses one ID, 0, on both channels/the master uses one ID/' \
	  signoff/mcdi_straps.common.toml > $(STRAPS_CONFIG)/bad.toml
	if python3 scripts/same_config.py signoff/mcdi.toml $(STRAPS_CONFIG)/bad.toml > $(STRAPS_CONFIG)/bad.log; then \
	  echo "the changed reason was not found"; exit 1; fi
	cat $(STRAPS_CONFIG)/bad.log
	grep -q '^FAIL .*the master uses one ID' $(STRAPS_CONFIG)/bad.log

# Port table of the port note, from the synthesis reports of both kits
PORT_TABLE_RUN ?= route-9
port-table:
	python3 scripts/port_table.py --build $(BUILD) --run $(PORT_TABLE_RUN) --output doc/port_table.rst

# The same reports with the sky130 results cut before the area line, which
# the table must refuse
port-table-bad:
	python3 tests/cases/port_table_bad/make_bad.py $(BUILD) $(BUILD)/port_table_bad
	if python3 scripts/port_table.py --build $(BUILD)/port_table_bad --run $(PORT_TABLE_RUN) \
	  --output $(BUILD)/port_table_bad/port_table.rst; then echo "the cut report was accepted"; exit 1; fi

# Clock gate and block start probes on the RTL, outside the sign-off bench,
# and the faulty RTL that they and the port-level start check must reject
gate-probes:
	python3 scripts/gate_probes.py

gate-probes-bad:
	python3 tests/cases/probes_bad/run_bad.py

mutants:
	signoff run signoff/mcdi.toml --only mutants --out $(BUILD)/signoff/mutants

signoff-quick:
	signoff run signoff/mcdi.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/quick

# The project's own checks of the routed layout and then the whole sign-off
# run. A failing check does not stop the others; the target fails at the end.
# Release 1.0 and its strap ECO are judged in their own folders under
# build/signoff. Each sign-off process holds up to 16 GB, and its timing and
# DRC sessions several GB more: two whole runs side by side were ended by the
# out-of-memory killer on a machine of 47 GB, so they run one after the other
# unless SIGNOFF_SIDE_BY_SIDE is 1.
OWN_CHECKS := flow-gate check-floorplan reset-sim scan-sim clock-skew netlist-bench check-views-release gate-probes
STRAPS_CHECKS := flow-gate-straps clock-skew-straps check-views straps-config supply-diff
SIGNOFF_THREADS ?= 8
SIGNOFF_SIDE_BY_SIDE ?= 0
RELEASE_RUN = signoff run signoff/mcdi.toml -j $(SIGNOFF_THREADS) --record > $(BUILD)/signoff/mcdi.log 2>&1
ECO_RUN     = signoff run signoff/mcdi_straps.toml -j $(SIGNOFF_THREADS) --record > $(BUILD)/signoff/mcdi_straps.log 2>&1
signoff: final views straps straps-views
	status=0; \
	for check in $(OWN_CHECKS) $(STRAPS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  $(RELEASE_RUN) & release=$$!; \
	  $(ECO_RUN) & eco=$$!; \
	  wait $$release || status=1; \
	  wait $$eco || status=1; \
	else \
	  $(RELEASE_RUN) || status=1; \
	  $(ECO_RUN) || status=1; \
	fi; \
	$(MAKE) --no-print-directory strap-current || { echo "own check strap-current FAILED"; status=1; }; \
	cat $(BUILD)/signoff/mcdi.log $(BUILD)/signoff/mcdi_straps.log; \
	exit $$status

ci: signoff-quick final flow-gate flow-gate-bad image early check-floorplan check-floorplan-bad \
    reset-sim reset-sim-bad scan-sim scan-sim-bad clock-skew clock-skew-bad equiv-final equiv-final-bad \
    check-views-release check-views handoff-check-bad gate-probes gate-probes-bad mutants \
    straps flow-gate-straps clock-skew-straps straps-config straps-config-bad \
    supply-diff supply-diff-bad strap-current-bad model-timing-bad

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/groute $(BUILD)/image
# Release 1.1 is handed off from the strap ECO
HANDOFF_LAYOUT        ?= $(BUILD)/straps
HANDOFF_VIEWS         ?= $(BUILD)/straps_views
HANDOFF_LAYOUT_TARGET ?= straps
HANDOFF_VIEWS_TARGET  ?= straps-views
HANDOFF_RELEASE       ?= 1.1
include handoff.mk
