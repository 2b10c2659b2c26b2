# ----------------------------------------------------------------------------
# handoff.mk: hand-off folder, view check and timing of the models
# ----------------------------------------------------------------------------

HANDOFF      := $(BUILD)/handoff
IHP_NETLIST  := $(BUILD)/synth_ihp/mcdi.v
MODEL_TIMING := $(BUILD)/model_timing

.PHONY: handoff check-views handoff-check-bad model-timing

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# File in the folder, its source and the make target that wrote the source.
# The constraints are handed off as sign-off reads them, in a folder of
# their own so that their source commands still find each other.
HANDOFF_FILES := \
  mcdi.gds:$(BUILD)/final/mcdi.gds:final \
  mcdi.lef:$(BUILD)/views/mcdi.lef:views \
  mcdi_slow.lib:$(BUILD)/views/mcdi_slow.lib:views \
  mcdi_fast.lib:$(BUILD)/views/mcdi_fast.lib:views \
  mcdi.v:$(BUILD)/final/mcdi.v:final \
  mcdi_slow.spef:$(BUILD)/final/mcdi_slow.spef:final \
  mcdi_fast.spef:$(BUILD)/final/mcdi_fast.spef:final \
  constraints/mcdi_func.sdc:constraints/mcdi_func.sdc:handoff \
  constraints/mcdi_common.sdc:constraints/mcdi_common.sdc:handoff \
  constraints/mcdi_scan_shift.sdc:constraints/mcdi_scan_shift.sdc:handoff \
  mcdi_ihp.v:$(IHP_NETLIST):synth-ihp \
  mcdi_func.sdc:$(HANDOFF)/mcdi_func.sdc:handoff \
  mcdi_scan_shift.sdc:$(HANDOFF)/mcdi_scan_shift.sdc:handoff

# The folder is emptied first, except for the report of make model-timing.
# The manifest is written last, and only once the view check has passed.
handoff: $(FINAL) $(VIEWS) $(IHP_NETLIST)
	if [ -d $(HANDOFF) ]; then find $(HANDOFF) -mindepth 1 ! -name model_timing.txt -delete; fi
	mkdir -p $(HANDOFF)/constraints
	for mode in func scan_shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DEF=$(BUILD)/final/6_final.def HANDOFF_SPEF=$(BUILD)/final/mcdi_slow.spef \
	    HANDOFF_SDC=$(HANDOFF)/mcdi_$$mode.sdc $(TIMER) scripts/handoff_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  rm $(HANDOFF)/sdc_$$mode.log; \
	done
	for entry in $(HANDOFF_FILES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if [ "$$2" != "$(HANDOFF)/$$1" ]; then cp $$2 $(HANDOFF)/$$1 || exit 1; fi; \
	done
	python3 scripts/check_views.py --lef $(HANDOFF)/mcdi.lef --slow $(HANDOFF)/mcdi_slow.lib \
	  --fast $(HANDOFF)/mcdi_fast.lib --netlist $(HANDOFF)/mcdi.v --def $(BUILD)/final/6_final.def \
	  > $(HANDOFF)/check_views.txt; status=$$?; cat $(HANDOFF)/check_views.txt; exit $$status
	commit=$$(git rev-parse HEAD) || exit 1; \
	if ! git diff --quiet HEAD -- || [ -n "$$(git ls-files --others --exclude-standard)" ]; then commit=$$commit-dirty; fi; \
	cd $(HANDOFF) && { \
	  echo "# MANIFEST of the mcdi hand-off, written by make handoff"; \
	  echo "#"; \
	  echo "# mcdi_func.sdc and mcdi_scan_shift.sdc are the constraints of each mode as"; \
	  echo "# OpenSTA wrote them after reading the routed layout, with each port budget"; \
	  echo "# counted from the clock pin of the register nearest the mean clock arrival."; \
	  echo "# constraints/ holds their sources, which find that register with a helper"; \
	  echo "# procedure of the sign-off installation. check_views.txt is the view check"; \
	  echo "# of this folder. model_timing.txt, where present, comes from make"; \
	  echo "# model-timing and is not listed."; \
	  echo "#"; \
	  printf '%-32s %12s  %-64s  %-10s %s\n' file bytes sha256 target commit; \
	  for entry in $(HANDOFF_FILES) check_views.txt::handoff; do \
	    set -- $$(echo $$entry | tr : ' '); \
	    file=$$1; target=$$(echo $$entry | sed 's/.*://'); \
	    printf '%-32s %12s  %-64s  %-10s %s\n' $$file $$(stat -c %s $$file) \
	      $$(sha256sum $$file | cut -d' ' -f1) $$target $$commit; \
	  done; } > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	cat $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

check-views: $(FINAL) $(VIEWS)
	python3 scripts/check_views.py --lef $(BUILD)/views/mcdi.lef --slow $(BUILD)/views/mcdi_slow.lib \
	  --fast $(BUILD)/views/mcdi_fast.lib --netlist $(BUILD)/final/mcdi.v --def $(BUILD)/final/6_final.def

# The LEF and slow model with axi_bready removed, axi_awaddr[7] on the south
# edge and the setup arc of fs_main removed, which the check must reject,
# naming each fault
VIEWS_BAD := $(BUILD)/views_bad
handoff-check-bad: $(FINAL) $(VIEWS)
	python3 tests/cases/views_bad/make_bad.py $(BUILD)/views/mcdi.lef $(BUILD)/views/mcdi_slow.lib $(VIEWS_BAD)
	if python3 scripts/check_views.py --lef $(VIEWS_BAD)/mcdi.lef --slow $(VIEWS_BAD)/mcdi_slow.lib \
	  --fast $(BUILD)/views/mcdi_fast.lib --netlist $(BUILD)/final/mcdi.v --def $(BUILD)/final/6_final.def \
	  > $(VIEWS_BAD)/check.log; then echo "the faults were not found"; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/check.log
	grep -q '^FAIL lef_pins .*missing from the LEF: axi_bready$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL slow_pins .*missing from the slow model: axi_bready$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL north_edge .*axi_awaddr\[7\] (south)' $(VIEWS_BAD)/check.log
	grep -q '^FAIL slow_arcs .*fs_main has no setup arc against core_clk' $(VIEWS_BAD)/check.log
	grep -q '^PASS fast_arcs ' $(VIEWS_BAD)/check.log

# ----------------------------------------------------------------------------
# Timing of the models
# ----------------------------------------------------------------------------

# Each model under a small top, and the flat routed block, one corner per
# session, then the table of both
model-timing: $(FINAL) $(VIEWS)
	rm -rf $(MODEL_TIMING) && mkdir -p $(MODEL_TIMING) $(HANDOFF)
	rm -f $(HANDOFF)/model_timing.txt
	for corner in slow fast; do \
	  TIMING_MODE=model TIMING_CORNER=$$corner TIMING_LIB=$(BUILD)/views/mcdi_$$corner.lib \
	    TIMING_LEF=$(BUILD)/views/mcdi.lef TIMING_NETLIST=$(BUILD)/final/mcdi.v \
	    TIMING_OUT=$(MODEL_TIMING)/model_$$corner.txt \
	    $(TIMER) scripts/model_timing.tcl > $(MODEL_TIMING)/model_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_TIMING)/model_$$corner.log; exit 1; }; \
	  TIMING_MODE=flat TIMING_CORNER=$$corner TIMING_DEF=$(BUILD)/final/6_final.def \
	    TIMING_SPEF=$(BUILD)/final/mcdi_$$corner.spef TIMING_OUT=$(MODEL_TIMING)/flat_$$corner.txt \
	    $(TIMER) scripts/model_timing.tcl > $(MODEL_TIMING)/flat_$$corner.log 2>&1 \
	    || { tail -5 $(MODEL_TIMING)/flat_$$corner.log; exit 1; }; \
	done
	TIMING_MODE=table TIMING_FIGURES=$(MODEL_TIMING) TIMING_OUT=$(HANDOFF)/model_timing.txt \
	  $(TIMER) scripts/model_timing.tcl > $(MODEL_TIMING)/table.log 2>&1; status=$$?; \
	  cat $(HANDOFF)/model_timing.txt 2>/dev/null || tail -5 $(MODEL_TIMING)/table.log; exit $$status
