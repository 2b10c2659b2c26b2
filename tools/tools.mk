# ----------------------------------------------------------------------------
# tools.mk: tool commands for the Makefile
# ----------------------------------------------------------------------------

THREADS         ?= 8

# Synthesis: sky130 implementation and the IHP reference
SYNTHESIZE       = gatesyn tools/synth_sky130.tcl
SYNTHESIZE_IHP   = gatesyn tools/synth_ihp.tcl

# The line of a synthesis log that gives cells, area and slack
SYNTH_SUMMARY    = grep -h 'FLOW-040'

# Equivalence of the synthesized netlist to the RTL
EQUIV_SYNTH      = tools/equiv_synth.sh

# Equivalence of the routed netlist to the RTL
EQUIV_FINAL      = tools/equiv_final.sh

# Layout stages, each a Tcl script of OpenROAD commands
LAYOUT_HOOK      = tools/hooks/layout_stage.tcl
CLOCK_HOOK       = tools/hooks/clock_tree.tcl
ROUTED_HOOK      = tools/hooks/routed_repair.tcl
LAYOUT           = FLOW_HOOK=$(LAYOUT_HOOK) FLOW_CLOCK_HOOK=$(CLOCK_HOOK) FLOW_ROUTED_HOOK=$(ROUTED_HOOK) \
                   laypnr -threads $(THREADS) -exit

# Layout pictures; the layout tool draws none, so OpenROAD reads the DEF
PICTURE          = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

# Static timing of the routed layout, which reads DEF and SPEF
TIMER            = openroad -threads 4 -no_init -exit
