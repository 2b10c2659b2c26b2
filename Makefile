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
SRAMSLEW  := $(BUILD)/sramslew/6_final.odb
PICTURE_PNG := $(BUILD)/image/mcdi_final.png

# Sources are seen through content stamps, so a stage is rebuilt when the
# content of an input changes and not when only its date does, as in a fresh
# checkout beside a build folder kept from an earlier run.
STAMPS    := $(BUILD)/stamps
hashed     = $(patsubst %,$(STAMPS)/%.sha,$(1))

.PHONY: all kit synth synth-ihp floorplan grid place route-check cts route eco final views image image-straps readme-picture equiv-synth \
        straps straps-views flow-gate-straps clock-skew-straps check-views-release straps-config straps-config-bad \
        sramslew sramslew-views sram-slew sram-slew-bad flow-gate-sramslew clock-skew-sramslew check-views-straps \
        sramslew-config sramslew-config-bad strap-current-sramslew image-sramslew \
        supply-diff supply-diff-bad strap-feeds strap-current strap-current-bad \
        early check-floorplan check-floorplan-bad unit-cells signoff-quick signoff ci clean \
        reset-sim reset-sim-bad scan-sim scan-sim-bad scan-sim-sramslew netlist-bench mutants flow-gate flow-gate-bad

all: final views image straps straps-views image-straps sramslew sramslew-views image-sramslew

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
VIEW_SOURCES := flow/views.tcl flow/low_phase.py flow/views_settings.tcl
VIEWS := $(BUILD)/views/mcdi.lef $(BUILD)/views/mcdi_slow.lib $(BUILD)/views/mcdi_fast.lib
views: $(VIEWS)
$(BUILD)/views/mcdi.lef: $(call hashed,flow/views.tcl) $(FINAL)
	mkdir -p $(BUILD)/views
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(BUILD)/views VIEW_CORNER=lef \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/views_lef.log 2>&1 || (tail -20 $(BUILD)/views_lef.log; exit 1)

$(BUILD)/views/mcdi_%.lib: $(call hashed,$(VIEW_SOURCES)) $(FINAL)
	mkdir -p $(BUILD)/views
	FLOW_IN=$(BUILD)/final FLOW_OUT=$(BUILD)/views VIEW_CORNER=$* \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)
	grep -h '^worst slack' $(BUILD)/views_$*.log

# The met5 supply straps of the routed layout widened in place, on met5 and
# via4 only, with their own extraction, reports, GDS and views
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

$(BUILD)/straps_views/mcdi_%.lib: $(call hashed,$(VIEW_SOURCES)) $(STRAPS)
	mkdir -p $(BUILD)/straps_views
	FLOW_IN=$(BUILD)/straps FLOW_OUT=$(BUILD)/straps_views VIEW_CORNER=$* \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/straps_views_$*.log 2>&1 || (tail -20 $(BUILD)/straps_views_$*.log; exit 1)
	grep -h '^worst slack' $(BUILD)/straps_views_$*.log

# Repeaters and stronger drivers on the SRAM data and control inputs of the
# strap stage's routed layout, in rounds that each measure the inputs on
# sign-off's extraction with sign-off's timer. The stage ends with a timing
# repair (flow/timing_eco.tcl), after which the inputs are measured again.
SRAMSLEW_SOURCES := flow/sram_slew_stage.sh flow/sram_slew.tcl flow/sram_slew_settings.tcl flow/sram_slew_final.tcl flow/closing_eco.tcl \
                    flow/timing_eco.tcl scripts/clock_skew.tcl scripts/low_phase_need.tcl \
                    scripts/sram_slew.tcl scripts/sram_slew.py scripts/sram_slew_measure.sh scripts/extract.tcl flow/gds_pins.py
sramslew: $(SRAMSLEW)
$(SRAMSLEW): $(call hashed,$(SRAMSLEW_SOURCES) $(SETTINGS) $(SDC) constraints/mcdi_scan_shift.sdc) $(STRAPS)
	mkdir -p $(BUILD)/sramslew
	LAYOUT="$(LAYOUT)" TIMER="$(TIMER)" bash flow/sram_slew_stage.sh $(BUILD)/straps $(BUILD)/sramslew \
	  > $(BUILD)/sramslew.log 2>&1 || (tail -20 $(BUILD)/sramslew.log; exit 1)
	python3 flow/gds_pins.py $(BUILD)/sramslew/mcdi.gds
	grep -h '^sram slew\|^func\|^scan\|^PASS\|^FAIL\|^worst slack' $(BUILD)/sramslew.log

$(addprefix $(BUILD)/sramslew/,6_final.def mcdi.v mcdi.gds mcdi_slow.spef mcdi_fast.spef): $(SRAMSLEW)

SRAMSLEW_VIEWS := $(BUILD)/sramslew_views/mcdi.lef $(BUILD)/sramslew_views/mcdi_slow.lib $(BUILD)/sramslew_views/mcdi_fast.lib
sramslew-views: $(SRAMSLEW_VIEWS)
$(BUILD)/sramslew_views/mcdi.lef: $(call hashed,flow/views.tcl) $(SRAMSLEW)
	mkdir -p $(BUILD)/sramslew_views
	FLOW_IN=$(BUILD)/sramslew FLOW_OUT=$(BUILD)/sramslew_views VIEW_CORNER=lef \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/sramslew_views_lef.log 2>&1 || (tail -20 $(BUILD)/sramslew_views_lef.log; exit 1)

$(BUILD)/sramslew_views/mcdi_%.lib: $(call hashed,$(VIEW_SOURCES)) $(SRAMSLEW)
	mkdir -p $(BUILD)/sramslew_views
	FLOW_IN=$(BUILD)/sramslew FLOW_OUT=$(BUILD)/sramslew_views VIEW_CORNER=$* \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/sramslew_views_$*.log 2>&1 || (tail -20 $(BUILD)/sramslew_views_$*.log; exit 1)
	grep -h '^worst slack' $(BUILD)/sramslew_views_$*.log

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

# The slew ECO's layout
SRAMSLEW_PNG := $(BUILD)/image/mcdi_sramslew.png
image-sramslew: $(SRAMSLEW_PNG)
$(SRAMSLEW_PNG): $(call hashed,flow/image.tcl) $(SRAMSLEW)
	mkdir -p $(BUILD)/image
	IMAGE_DEF=$(BUILD)/sramslew/6_final.def IMAGE_PNG=$@ $(PICTURE) flow/image.tcl > $(BUILD)/image_sramslew.log 2>&1

# The README's pictures, small copies of the routed layout, before and after
# the SRAM input slew stage, and of its met5 supply straps
readme-picture: $(PICTURE_PNG) $(STRAPS_PNG) $(SRAMSLEW_PNG)
	magick $(PICTURE_PNG) -resize 1000x -colors 32 \
	  -set comment 'generated by make readme-picture from build/final/6_final.def' runs/mcdi_final.png
	magick $(STRAPS_PNG) -resize 1000x -colors 32 \
	  -set comment 'generated by make readme-picture from build/straps/6_final.def' runs/mcdi_straps.png
	magick $(SRAMSLEW_PNG) -resize 1000x -colors 32 \
	  -set comment 'generated by make readme-picture from build/sramslew/6_final.def' runs/mcdi_sramslew.png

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
.PHONY: equiv-final equiv-final-bad equiv-sramslew
equiv-final: $(FINAL)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(EQUIV_FINAL) $(BUILD)/equiv_final $(BUILD)/final/mcdi.v

# The same proof of the slew ECO's netlist
equiv-sramslew: $(SRAMSLEW)
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(EQUIV_FINAL) $(BUILD)/equiv_sramslew $(BUILD)/sramslew/mcdi.v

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

scan-sim-sramslew: $(SRAMSLEW)
	python3 scripts/scan_sim.py --netlist $(BUILD)/sramslew/mcdi.v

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

# The flow gate and core skew of the slew ECO
flow-gate-sramslew: $(SRAMSLEW)
	python3 scripts/flow_gate.py --build $(BUILD) --stage sramslew

clock-skew-sramslew: $(SRAMSLEW)
	SKEW_DEF=$(BUILD)/sramslew/6_final.def SKEW_SPEF_SLOW=$(BUILD)/sramslew/mcdi_slow.spef \
	  SKEW_SPEF_FAST=$(BUILD)/sramslew/mcdi_fast.spef SKEW_OUT=$(BUILD)/sramslew/clock_skew.txt \
	  $(TIMER) scripts/clock_skew.tcl > $(BUILD)/sramslew/clock_skew.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(BUILD)/sramslew/clock_skew.txt || tail -5 $(BUILD)/sramslew/clock_skew.log; \
	exit $$status

# make check-views judges the hand-off layout, which is the slew stage's;
# these are the same check of the views of the two stages before it
check-views-release: $(FINAL) $(VIEWS)
	python3 scripts/check_views.py --lef $(BUILD)/views/mcdi.lef --slow $(BUILD)/views/mcdi_slow.lib \
	  --fast $(BUILD)/views/mcdi_fast.lib --netlist $(BUILD)/final/mcdi.v --def $(BUILD)/final/6_final.def

check-views-straps: $(STRAPS) $(STRAPS_VIEWS)
	python3 scripts/check_views.py --lef $(BUILD)/straps_views/mcdi.lef --slow $(BUILD)/straps_views/mcdi_slow.lib \
	  --fast $(BUILD)/straps_views/mcdi_fast.lib --netlist $(BUILD)/straps/mcdi.v --def $(BUILD)/straps/6_final.def

# Feed points at both ends of every met5 strap for sign-off's IR analysis,
# written into signoff/strap_feeds.toml
strap-feeds: $(FINAL)
	python3 scripts/strap_feeds.py $(BUILD)/final/6_final.def signoff/strap_feeds.toml

# The strap stage's supply wiring against the routed layout's, and a copy
# with one VSS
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

# Supply current of the strap stage against the kit's DC average limits, read
# from the sign-off run's solution with the strap-end feed. The bad case puts
# 6 mA through a via4 array of two cuts, which must be rejected.
STRAP_CURRENT_RUN ?= $(BUILD)/signoff/mcdi_straps
STRAP_CURRENT_BAD := tests/cases/strap_current_bad
strap-current: $(STRAPS)
	python3 scripts/strap_current.py --def $(BUILD)/straps/6_final.def --tlef $(TECH_LEF) \
	  --lef $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --current VDD=$(STRAP_CURRENT_RUN)/ir/VDD.current.csv --current VSS=$(STRAP_CURRENT_RUN)/ir/VSS.current.csv \
	  --report $(STRAP_CURRENT_RUN)/strap_current.txt

# The same check of the slew stage, on its own sign-off run's currents
strap-current-sramslew: $(SRAMSLEW)
	python3 scripts/strap_current.py --def $(BUILD)/sramslew/6_final.def --tlef $(TECH_LEF) \
	  --lef $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --current VDD=$(SRAM_SLEW_RUN)/ir/VDD.current.csv --current VSS=$(SRAM_SLEW_RUN)/ir/VSS.current.csv \
	  --report $(SRAM_SLEW_RUN)/strap_current.txt

strap-current-bad:
	mkdir -p $(BUILD)/strap_current_bad
	if python3 scripts/strap_current.py --def $(STRAP_CURRENT_BAD)/bad.def --tlef $(TECH_LEF) \
	  --current VDD=$(STRAP_CURRENT_BAD)/VDD.current.csv --report $(BUILD)/strap_current_bad/report.txt \
	  > $(BUILD)/strap_current_bad/check.log; then echo "the overloaded via array was not found"; exit 1; fi
	cat $(BUILD)/strap_current_bad/check.log
	grep -q '^  1.205 VDD   via4   block     6.000    4.980 2 cuts' $(BUILD)/strap_current_bad/check.log
	grep -q '^Current density: FAIL (1 over the limit)$$' $(BUILD)/strap_current_bad/check.log

# SRAM data and control inputs of the slew stage against 0.5 ns in both modes at
# both corners, read with sign-off's timer on the extraction of the sign-off
# run in SRAM_SLEW_RUN
SRAM_SLEW_RUN   ?= $(BUILD)/signoff/mcdi_sramslew
SRAM_SLEW_READ  := $(BUILD)/sram_slew/sramslew
sram_slew_tables = $(foreach mode,func scan_shift,$(foreach corner,slow fast,--table $(mode):$(corner)=$(1)/$(mode)_$(corner).tsv))
sram-slew: $(SRAMSLEW)
	TIMER="$(TIMER)" scripts/sram_slew_measure.sh $(BUILD)/sramslew/6_final.def \
	  $(SRAM_SLEW_RUN)/parasitics/ss_100C_1v60.spef $(SRAM_SLEW_RUN)/parasitics/ff_n40C_1v95.spef $(SRAM_SLEW_READ)
	python3 scripts/sram_slew.py check $(call sram_slew_tables,$(SRAM_SLEW_READ)) --report $(SRAM_SLEW_READ)/check.txt

# The strap stage's layout, before the slew repair, which the check must
# reject with its slow inputs, and one of its tables cut by a line
SRAM_SLEW_BAD := $(BUILD)/sram_slew_bad
sram-slew-bad: $(STRAPS)
	mkdir -p $(SRAM_SLEW_BAD)
	for corner in slow fast; do \
	  EXTRACT_DEF=$(BUILD)/straps/6_final.def EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(SRAM_SLEW_BAD)/$$corner.spef \
	    $(TIMER) scripts/extract.tcl > $(SRAM_SLEW_BAD)/extract_$$corner.log 2>&1 & \
	done; wait
	TIMER="$(TIMER)" scripts/sram_slew_measure.sh $(BUILD)/straps/6_final.def \
	  $(SRAM_SLEW_BAD)/slow.spef $(SRAM_SLEW_BAD)/fast.spef $(SRAM_SLEW_BAD)
	rm -f $(SRAM_SLEW_BAD)/slow.spef $(SRAM_SLEW_BAD)/fast.spef
	if python3 scripts/sram_slew.py check $(call sram_slew_tables,$(SRAM_SLEW_BAD)) > $(SRAM_SLEW_BAD)/check.log; then \
	  echo "the strap stage's slow inputs were not found"; exit 1; fi
	grep '^func\|^scan\|^FAIL' $(SRAM_SLEW_BAD)/check.log
	grep -q '^FAIL: [1-9][0-9]* inputs over 0.500 ns$$' $(SRAM_SLEW_BAD)/check.log
	grep -q '^  u_.*\.u_macro/.*: [a-z_]*:[a-z]* [0-9.]*' $(SRAM_SLEW_BAD)/check.log
	mkdir -p $(SRAM_SLEW_BAD)/cut
	for table in func_slow func_fast scan_shift_slow scan_shift_fast; do cp $(SRAM_SLEW_BAD)/$$table.tsv $(SRAM_SLEW_BAD)/cut/; done
	sed -i '$$d' $(SRAM_SLEW_BAD)/cut/func_fast.tsv
	if python3 scripts/sram_slew.py check $(call sram_slew_tables,$(SRAM_SLEW_BAD)/cut) > $(SRAM_SLEW_BAD)/cut/check.log; then \
	  echo "the cut table was accepted"; exit 1; fi
	grep -q '^FAIL: func:fast: 832 inputs read, 833 expected$$' $(SRAM_SLEW_BAD)/cut/check.log

# The strap stage's sign-off configuration repeats the routed layout's but
# for the layout's files. The bad case changes one reason in a copy, which must be found.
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

# The slew stage's configuration repeats the routed layout's entries as the
# strap stage's does, and that stage's feeds and drop goal. The bad case changes the
# goal in a copy, which must be found.
sramslew-config:
	python3 scripts/same_config.py signoff/mcdi.toml signoff/mcdi_sramslew.common.toml
	python3 scripts/same_config.py signoff/mcdi_straps.toml signoff/mcdi_sramslew.toml --skip frozen \
	  --rename signoff/mcdi_sramslew.common.toml=signoff/mcdi_straps.common.toml

sramslew-config-bad:
	mkdir -p $(STRAPS_CONFIG)
	sed 's/^max    = 1.5$$/max    = 1.6/' signoff/mcdi_sramslew.toml > $(STRAPS_CONFIG)/sramslew_bad.toml
	if python3 scripts/same_config.py signoff/mcdi_straps.toml $(STRAPS_CONFIG)/sramslew_bad.toml --skip frozen \
	  --rename signoff/mcdi_sramslew.common.toml=signoff/mcdi_straps.common.toml > $(STRAPS_CONFIG)/sramslew_bad.log; then \
	  echo "the changed goal was not found"; exit 1; fi
	cat $(STRAPS_CONFIG)/sramslew_bad.log
	grep -q '^FAIL goal\[0\].max: 1.5 in .*, 1.6 in ' $(STRAPS_CONFIG)/sramslew_bad.log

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

# Cases of the RTL repairs, the sign-off's second bench, and the RTL with
# each repaired fault put back, which they must reject
.PHONY: repair-cases repair-cases-bad
repair-cases:
	python3 scripts/repair_cases.py

repair-cases-bad:
	python3 tests/cases/repairs_bad/run_bad.py

# Workload throughput against the memory's read latency, at both core
# periods, on the bench copied with the memory model's latency changed; the
# bad case is a copy whose latency line cannot be found
.PHONY: latency-curve latency-curve-bad
latency-curve:
	python3 scripts/latency_curve.py --rtl rtl --period 10 --period 9.0 --jobs 4 \
	  --build $(BUILD)/latency_curve --report $(BUILD)/latency_curve/report.txt

latency-curve-bad:
	python3 scripts/latency_curve.py --self-test --build $(BUILD)/latency_curve_bad

mutants:
	signoff run signoff/mcdi.toml --only mutants --out $(BUILD)/signoff/mutants

signoff-quick:
	signoff run signoff/mcdi.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/quick

# The layout through every stage with its views, the own checks, and the
# whole sign-off run of the last stage, which writes its figures to
# runs/signoff.csv. The checks that read the sign-off run's extraction and
# supply solution follow it. A failing check does not stop the others; the
# target fails at the end. Only the slew stage is gated: the routed and
# strap stages before its timing repair are not expected to meet timing.
SIGNOFF_CHECKS  := flow-gate-sramslew check-floorplan reset-sim scan-sim-sramslew \
                   clock-skew-sramslew equiv-sramslew check-views handoff-check-bad model-timing-bad \
                   straps-config sramslew-config supply-diff sram-slew-bad netlist-bench gate-probes \
                   repair-cases model-duty low-phase-need low-phase-need-bad
SIGNOFF_AFTER   := sram-slew strap-current-sramslew
SIGNOFF_THREADS ?= 8
signoff: final views straps straps-views sramslew sramslew-views
	status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	mkdir -p $(BUILD)/signoff; \
	signoff run signoff/mcdi_sramslew.toml -j $(SIGNOFF_THREADS) --record > $(BUILD)/signoff/mcdi_sramslew.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff/mcdi_sramslew.log; \
	for check in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The layout through its last stage with its gate and early check, and the
# checks that need no more than the routed layout; the views are built by
# make signoff. The gate judges the slew stage, whose timing repair ends the
# flow, since the routed stages before it are not expected to meet timing.
ci: signoff-quick sramslew flow-gate-sramslew flow-gate-bad image early check-floorplan check-floorplan-bad \
    reset-sim reset-sim-bad scan-sim scan-sim-bad clock-skew-sramslew clock-skew-bad equiv-final equiv-final-bad \
    gate-probes gate-probes-bad repair-cases repair-cases-bad mutants strap-current-bad straps-config \
    straps-config-bad sramslew-config sramslew-config-bad latency-curve-bad

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/groute $(BUILD)/image
# The hand-off is written from the slew stage
HANDOFF_LAYOUT        ?= $(BUILD)/sramslew
HANDOFF_VIEWS         ?= $(BUILD)/sramslew_views
HANDOFF_LAYOUT_TARGET ?= sramslew
HANDOFF_VIEWS_TARGET  ?= sramslew-views
HANDOFF_RELEASE       ?= 1.4
include handoff.mk
include grade.mk
