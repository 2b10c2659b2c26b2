# ----------------------------------------------------------------------------
# handoff.mk: hand-off folder, view check and timing of the models
# ----------------------------------------------------------------------------

# Routed layout and raw views to hand off, and the targets that write them.
# Another stage's outputs are handed off by pointing these at its folders,
# which must hold the files below under the same names.
HANDOFF_LAYOUT        ?= $(BUILD)/final
HANDOFF_VIEWS         ?= $(BUILD)/views
HANDOFF_LAYOUT_TARGET ?= final
HANDOFF_VIEWS_TARGET  ?= views
HANDOFF               ?= $(BUILD)/handoff
# Release that the manifest names
HANDOFF_RELEASE       ?= 1.0

LAYOUT_FILES := $(addprefix $(HANDOFF_LAYOUT)/,6_final.def mcdi.v mcdi.gds mcdi_slow.spef mcdi_fast.spef)
VIEW_FILES   := $(addprefix $(HANDOFF_VIEWS)/,mcdi.lef mcdi_slow.lib mcdi_fast.lib)
IHP_NETLIST  := $(BUILD)/synth_ihp/mcdi.v
MODEL_TIMING := $(BUILD)/model_timing/$(notdir $(HANDOFF_LAYOUT:%/=%))
MODELS       := $(BUILD)/models
MODELS_BAD   := $(BUILD)/models_bad

.PHONY: handoff check-views handoff-check-bad model-timing model-timing-bad model-duty low-phase-need low-phase-need-bad

# The final stage writes its layout files beside its database
$(addprefix $(BUILD)/final/,6_final.def mcdi.v mcdi.gds mcdi_slow.spef mcdi_fast.spef): $(FINAL)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# File in the folder, its source and the make target that wrote the source.
# The constraints are handed off as sign-off reads them, in a folder of
# their own so that their source commands still find each other.
HANDOFF_FILES = \
  mcdi.gds:$(HANDOFF_LAYOUT)/mcdi.gds:$(HANDOFF_LAYOUT_TARGET) \
  mcdi.lef:$(HANDOFF_VIEWS)/mcdi.lef:$(HANDOFF_VIEWS_TARGET) \
  mcdi_slow.lib:$(MODELS)/mcdi_slow.lib:model-timing \
  mcdi_fast.lib:$(MODELS)/mcdi_fast.lib:model-timing \
  model_timing.txt:$(MODEL_TIMING)/model_timing.txt:model-timing \
  mcdi.v:$(HANDOFF_LAYOUT)/mcdi.v:$(HANDOFF_LAYOUT_TARGET) \
  mcdi_slow.spef:$(HANDOFF_LAYOUT)/mcdi_slow.spef:$(HANDOFF_LAYOUT_TARGET) \
  mcdi_fast.spef:$(HANDOFF_LAYOUT)/mcdi_fast.spef:$(HANDOFF_LAYOUT_TARGET) \
  constraints/mcdi_func.sdc:constraints/mcdi_func.sdc:handoff \
  constraints/mcdi_common.sdc:constraints/mcdi_common.sdc:handoff \
  constraints/mcdi_scan_shift.sdc:constraints/mcdi_scan_shift.sdc:handoff \
  mcdi_ihp.v:$(IHP_NETLIST):synth-ihp \
  mcdi_func.sdc:$(HANDOFF)/mcdi_func.sdc:handoff \
  mcdi_scan_shift.sdc:$(HANDOFF)/mcdi_scan_shift.sdc:handoff

# The folder is emptied first. The manifest is written last, and only once
# the padded models have passed their comparison and the view check.
handoff: model-timing $(LAYOUT_FILES) $(VIEW_FILES) $(IHP_NETLIST)
	if [ -d $(HANDOFF) ]; then find $(HANDOFF) -mindepth 1 -delete; fi
	mkdir -p $(HANDOFF)/constraints
	for mode in func scan_shift; do \
	  HANDOFF_MODE=$$mode HANDOFF_DEF=$(HANDOFF_LAYOUT)/6_final.def HANDOFF_SPEF=$(HANDOFF_LAYOUT)/mcdi_slow.spef \
	    HANDOFF_SDC=$(HANDOFF)/mcdi_$$mode.sdc $(TIMER) scripts/handoff_sdc.tcl > $(HANDOFF)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	  rm $(HANDOFF)/sdc_$$mode.log; \
	done
	for entry in $(HANDOFF_FILES); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  if [ "$$2" != "$(HANDOFF)/$$1" ]; then cp $$2 $(HANDOFF)/$$1 || exit 1; fi; \
	done
	python3 scripts/check_views.py --lef $(HANDOFF)/mcdi.lef --slow $(HANDOFF)/mcdi_slow.lib \
	  --fast $(HANDOFF)/mcdi_fast.lib --netlist $(HANDOFF)/mcdi.v --def $(HANDOFF_LAYOUT)/6_final.def \
	  > $(HANDOFF)/check_views.txt; status=$$?; cat $(HANDOFF)/check_views.txt; exit $$status
	commit=$$(git rev-parse HEAD) || exit 1; \
	if ! git diff --quiet HEAD -- || [ -n "$$(git ls-files --others --exclude-standard)" ]; then commit=$$commit-dirty; fi; \
	cd $(HANDOFF) && { \
	  echo "# MANIFEST of the mcdi hand-off, written by make handoff"; \
	  echo "#"; \
	  echo "# Release $(HANDOFF_RELEASE) of mcdi, from the layout in $(HANDOFF_LAYOUT), commit $$commit"; \
	  echo "#"; \
	  echo "# mcdi_func.sdc and mcdi_scan_shift.sdc are the constraints of each mode as"; \
	  echo "# OpenSTA wrote them after reading the routed layout, with each port budget"; \
	  echo "# counted from the clock pin of the register nearest the mean clock arrival."; \
	  echo "# constraints/ holds their sources, which find that register with a"; \
	  echo "# Tcl procedure of the sign-off installation. mcdi_slow.lib and mcdi_fast.lib"; \
	  echo "# are the timing models with each pin's arcs padded until no pin reads"; \
	  echo "# better than flat timing of the routed block, and model_timing.txt is that"; \
	  echo "# comparison. check_views.txt is the view check of this folder."; \
	  echo "#"; \
	  printf '%-32s %12s  %-64s  %-12s %s\n' file bytes sha256 target commit; \
	  for entry in $(HANDOFF_FILES) check_views.txt::handoff; do \
	    set -- $$(echo $$entry | tr : ' '); \
	    file=$$1; target=$$(echo $$entry | sed 's/.*://'); \
	    printf '%-32s %12s  %-64s  %-12s %s\n' $$file $$(stat -c %s $$file) \
	      $$(sha256sum $$file | cut -d' ' -f1) $$target $$commit; \
	  done; } > MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	cat $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# View check
# ----------------------------------------------------------------------------

check-views: $(LAYOUT_FILES) $(VIEW_FILES)
	python3 scripts/check_views.py --lef $(HANDOFF_VIEWS)/mcdi.lef --slow $(HANDOFF_VIEWS)/mcdi_slow.lib \
	  --fast $(HANDOFF_VIEWS)/mcdi_fast.lib --netlist $(HANDOFF_LAYOUT)/mcdi.v --def $(HANDOFF_LAYOUT)/6_final.def

# The LEF and both models with axi_bready removed, axi_awaddr[7] on the south
# edge, the setup arc of fs_main removed, the slow model 0.1 ns short of the
# core_clk low phase at its largest transition and the fast model without
# the pulse-width arc of core_clk, which the check must reject, naming each
# fault
VIEWS_BAD := $(BUILD)/views_bad
handoff-check-bad: $(LAYOUT_FILES) $(VIEW_FILES)
	python3 tests/cases/views_bad/make_bad.py $(HANDOFF_VIEWS)/mcdi.lef $(HANDOFF_VIEWS)/mcdi_slow.lib \
	  $(HANDOFF_VIEWS)/mcdi_fast.lib $(VIEWS_BAD)
	if python3 scripts/check_views.py --lef $(VIEWS_BAD)/mcdi.lef --slow $(VIEWS_BAD)/mcdi_slow.lib \
	  --fast $(VIEWS_BAD)/mcdi_fast.lib --netlist $(HANDOFF_LAYOUT)/mcdi.v --def $(HANDOFF_LAYOUT)/6_final.def \
	  > $(VIEWS_BAD)/check.log; then echo "the faults were not found"; exit 1; fi
	grep '^FAIL' $(VIEWS_BAD)/check.log
	grep -q '^FAIL lef_pins .*missing from the LEF: axi_bready$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL slow_pins .*missing from the slow model: axi_bready$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL north_edge .*axi_awaddr\[7\] (south)' $(VIEWS_BAD)/check.log
	grep -q '^FAIL slow_arcs .*fs_main has no setup arc against core_clk' $(VIEWS_BAD)/check.log
	grep -q '^FAIL slow_pulse .*1 of [0-9]* points short: [0-9.]* ns at 1\.[0-9]* ns, [0-9.]* needed$$' $(VIEWS_BAD)/check.log
	grep -q '^FAIL fast_pulse .*core_clk has 0 low pulse widths' $(VIEWS_BAD)/check.log
	grep -q '^PASS fast_arcs ' $(VIEWS_BAD)/check.log

# ----------------------------------------------------------------------------
# Timing of the models
# ----------------------------------------------------------------------------

# Both corners of one kind of timing at once, one timer for each. $(1) is
# the kind, $(2) the prefix of the figures and logs, and $(3) the settings,
# in which $$corner names the corner.
define timer_corners
	pids=; for corner in slow fast; do \
	  TIMING_MODE=$(1) TIMING_CORNER=$$corner TIMING_OUT=$(2)_$$corner.txt $(3) \
	    $(TIMER) scripts/model_timing.tcl > $(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 3 $(2)_slow.log $(2)_fast.log; exit 1; fi
endef

# Model timing settings
MODEL_SETTINGS = TIMING_LEF=$(HANDOFF_VIEWS)/mcdi.lef TIMING_NETLIST=$(HANDOFF_LAYOUT)/mcdi.v \
  TIMING_REFERENCE=$(MODEL_TIMING)/flat_$$corner.txt

# The comparison of model sets with the flat figures, judged as $(1), into
# $(2) and its log, for the sets named by their prefixes in $(3), with the
# further settings of $(4)
define timing_table
	TIMING_MODE=table TIMING_FLAT=$(MODEL_TIMING)/flat TIMING_SETS="$(3)" TIMING_JUDGE=$(1) TIMING_OUT=$(2) \
	  $(4) $(TIMER) scripts/model_timing.tcl > $(basename $(2)).log 2>&1
endef

# Flat timing of the routed block at both corners, kept for each layout
# folder, since each corner reads the whole block with its SPEF
FLAT_FIGURES := $(MODEL_TIMING)/flat_slow.txt $(MODEL_TIMING)/flat_fast.txt
$(FLAT_FIGURES) &: $(call hashed,scripts/model_timing.tcl flow/settings.tcl $(SDC)) $(LAYOUT_FILES)
	rm -f $(FLAT_FIGURES) && mkdir -p $(MODEL_TIMING)
	$(call timer_corners,flat,$(MODEL_TIMING)/flat,TIMING_DEF=$(HANDOFF_LAYOUT)/6_final.def TIMING_SPEF=$(HANDOFF_LAYOUT)/mcdi_$$corner.spef)

# Raw models, padding by each pin's own difference, and the padded models,
# which must pass
model-timing: $(FLAT_FIGURES) $(LAYOUT_FILES) $(VIEW_FILES)
	rm -rf $(MODELS) $(MODEL_TIMING)/raw_* $(MODEL_TIMING)/padded_* $(MODEL_TIMING)/model_timing.*
	mkdir -p $(MODELS)
	$(call timer_corners,model,$(MODEL_TIMING)/raw,$(MODEL_SETTINGS) TIMING_LIB=$(HANDOFF_VIEWS)/mcdi_$$corner.lib)
	$(call timing_table,coverage,$(MODEL_TIMING)/raw_table.txt,$(MODEL_TIMING)/raw,TIMING_DIFFERENCES=$(MODEL_TIMING)/raw_differences.txt) \
	  || { grep '^FAIL' $(MODEL_TIMING)/raw_table.txt || tail -n 5 $(MODEL_TIMING)/raw_table.log; exit 1; }
	for corner in slow fast; do \
	  python3 scripts/pad_models.py --corner $$corner --differences $(MODEL_TIMING)/raw_differences.txt \
	    $(HANDOFF_VIEWS)/mcdi_$$corner.lib $(MODELS)/mcdi_$$corner.lib || exit 1; \
	done
	$(call timer_corners,model,$(MODEL_TIMING)/padded,$(MODEL_SETTINGS) TIMING_LIB=$(MODELS)/mcdi_$$corner.lib)
	$(call timing_table,bound,$(MODEL_TIMING)/model_timing.txt,$(MODEL_TIMING)/raw $(MODEL_TIMING)/padded); \
	  status=$$?; table=$(MODEL_TIMING)/model_timing.txt; \
	  if [ -f $$table ]; then sed '/^Every pin/,$$d' $$table; grep '^FAIL\|^PASS' $$table; \
	  else tail -n 5 $(MODEL_TIMING)/model_timing.log; fi; exit $$status

# The padded models with axi_rvalid 0.2 ns optimistic at ss setup and irq
# 0.2 ns optimistic at ff hold, which the comparison must reject, naming
# both pins and no other
model-timing-bad: model-timing
	rm -rf $(MODELS_BAD) && mkdir -p $(MODELS_BAD)
	python3 tests/cases/models_bad/make_bad.py $(MODELS)/mcdi_slow.lib $(MODELS)/mcdi_fast.lib $(MODELS_BAD)
	$(call timer_corners,model,$(MODELS_BAD)/bad,$(MODEL_SETTINGS) TIMING_LIB=$(MODELS_BAD)/mcdi_$$corner.lib)
	if $(call timing_table,bound,$(MODELS_BAD)/model_timing.txt,$(MODELS_BAD)/bad); \
	  then echo "the optimistic pins were not found"; exit 1; fi
	grep '^FAIL' $(MODELS_BAD)/model_timing.txt
	grep -q '^FAIL: axi_rvalid (core_clk) at ss setup: .* 0\.200 ns optimistic$$' $(MODELS_BAD)/model_timing.txt
	grep -q '^FAIL: irq (fabric_clk) at ff hold: .* 0\.200 ns optimistic$$' $(MODELS_BAD)/model_timing.txt
	test $$(grep -c '^FAIL' $(MODELS_BAD)/model_timing.txt) -eq 2

# ----------------------------------------------------------------------------
# Duty cycle of core_clk against the models
# ----------------------------------------------------------------------------

# A chip clock of 50/50 must pass the pulse-width check of each model at a
# sharp edge and at 1.5 ns of transition, and one of 45/55 must fail at ss
MODEL_DUTY := $(BUILD)/model_duty
model-duty: $(VIEW_FILES)
	rm -rf $(MODEL_DUTY) && mkdir -p $(MODEL_DUTY)
	status=0; for corner in slow fast; do \
	  DUTY_CORNER=$$corner DUTY_LEF=$(HANDOFF_VIEWS)/mcdi.lef DUTY_MODEL=$(HANDOFF_VIEWS)/mcdi_$$corner.lib \
	    DUTY_OUT=$(MODEL_DUTY) $(TIMER) scripts/model_duty.tcl > $(MODEL_DUTY)/$$corner.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL' $(MODEL_DUTY)/$$corner.log || { tail -n 3 $(MODEL_DUTY)/$$corner.log; status=1; }; \
	done; exit $$status

# The low-phase figures of flow/views_settings.tcl against the routed block,
# at each point and halfway between points, and a copy with the sharp-edge
# figure at ss put at 2 ns, far below any need, which must fail there
LOW_PHASE := $(BUILD)/low_phase_need
define low_phase_corners
	pids=; for corner in slow fast; do \
	  NEED_CORNER=$$corner NEED_DEF=$(HANDOFF_LAYOUT)/6_final.def NEED_SPEF=$(HANDOFF_LAYOUT)/mcdi_$$corner.spef \
	    NEED_SETTINGS=$(1) $(TIMER) scripts/low_phase_need.tcl > $(2)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^PASS\|^FAIL' $(2)_slow.log $(2)_fast.log; exit $$status
endef

low-phase-need: $(LAYOUT_FILES)
	rm -rf $(LOW_PHASE) && mkdir -p $(LOW_PHASE)
	$(call low_phase_corners,flow/views_settings.tcl,$(LOW_PHASE)/need)

low-phase-need-bad: $(LAYOUT_FILES)
	rm -rf $(LOW_PHASE)_bad && mkdir -p $(LOW_PHASE)_bad
	sed 's/slow {0.0 [0-9.]* /slow {0.0 2.000 /' flow/views_settings.tcl > $(LOW_PHASE)_bad/views_settings.tcl
	grep -q 'slow {0.0 2.000 ' $(LOW_PHASE)_bad/views_settings.tcl
	if ( $(call low_phase_corners,$(LOW_PHASE)_bad/views_settings.tcl,$(LOW_PHASE)_bad/need) ); then \
	  echo "the low figure was accepted"; exit 1; fi
	grep -q '^FAIL: slow transition 0\.000 ns: need [0-9.]* ns, settings 2\.000 ns' $(LOW_PHASE)_bad/need_slow.log
