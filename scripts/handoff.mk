# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

# The views are written from HANDOFF_DEF and its GDS beside it, timed with the
# clk period HANDOFF_PERIOD_PS, and checked against the sign-off run of that
# layout in HANDOFF_SIGNOFF. They are those of release 1.4 at 909 ps unless
# the three name an earlier release (release 1.2: build/grade/layout/final.def,
# build/signoff/avesta_edr_1g1 and 909; release 1.1: build/eco/layout/final.def,
# build/signoff/avesta_edr_eco and 1000). Every file is named from
# HANDOFF_STEM, and so is every Liberty library; the cell is avesta_edr.
HANDOFF           ?= $(BUILD)/handoff
HANDOFF_WORK      ?= $(BUILD)/handoff_work
HANDOFF_DEF       ?= $(METAL_LAYOUT)/final.def
HANDOFF_GDS       ?= $(HANDOFF_DEF:.def=.gds)
HANDOFF_SIGNOFF   ?= $(METAL_SIGNOFF)
HANDOFF_PERIOD_PS ?= $(GRADE_PERIOD_PS)
HANDOFF_STEM      ?= avesta_edr
HANDOFF_CORES     ?= 4
HANDOFF_LOGS       = $(WORK)/logs/asap7/avesta_edr/base

HANDOFF_MAKE = $(FLOW_MAKE) CLK_PERIOD_PS=$(HANDOFF_PERIOD_PS)
VIEW_TOOL    = $(HANDOFF_MAKE) NUM_CORES=$(HANDOFF_CORES)
VIEW_RUN  = $(VIEW_TOOL) OPENROAD_EXE=$(shell command -v openroad) run \
              RUN_SCRIPT=$(abspath flow/views.tcl) \
              VIEW_DIR=$(abspath $(HANDOFF)) VIEW_NAME=$(HANDOFF_STEM) VIEW_DEF=$(abspath $(HANDOFF_DEF))
RESOLVE   = $(VIEW_TOOL) OPENROAD_EXE=$(shell command -v openroad) run \
              RUN_SCRIPT=$(abspath scripts/sdc_resolve.tcl) RESOLVE_DEF=$(abspath $(HANDOFF_DEF))

# A session's log is shown only when it fails
define quiet
$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -n 40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

MODES   = func shift
CORNERS = ss ff
STATES  = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))

LAYOUT_VIEWS = $(addprefix $(HANDOFF)/$(HANDOFF_STEM),.lef .v _ss.spef _ff.spef)
SDC_VIEWS    = $(foreach state,$(STATES),$(HANDOFF)/$(HANDOFF_STEM)_$(state).sdc)
TIMING_VIEWS = $(foreach state,$(STATES),$(foreach bound,late early,$(HANDOFF)/$(HANDOFF_STEM)_$(state)_$(bound).lib))
VIEWS        = $(HANDOFF)/$(HANDOFF_STEM).gds $(LAYOUT_VIEWS) $(SDC_VIEWS) $(TIMING_VIEWS)

.SECONDARY: $(foreach state,$(STATES),$(HANDOFF_WORK)/$(state).effective.sdc \
              $(HANDOFF_WORK)/transitions_$(state).sdc $(HANDOFF_WORK)/views_$(state).sdc \
              $(HANDOFF_WORK)/views_$(state)_early.sdc \
              $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_$(state)_released.lib \
              $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_$(state)_early.lib) \
            $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/liberty_$(corner)/released.txt \
              $(HANDOFF_WORK)/$(HANDOFF_STEM)_$(corner)_early.spef $(HANDOFF_WORK)/$(HANDOFF_STEM)_$(corner)_late.spef)

mode_of   = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

.PHONY: handoff
handoff: $(VIEWS)
	ls -l $(HANDOFF)

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

$(HANDOFF)/$(HANDOFF_STEM).gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_VIEWS) &: $(HANDOFF_DEF) flow/views.tcl
	mkdir -p $(HANDOFF)
	$(call quiet,$(VIEW_RUN) VIEW_STEP=layout,views_layout)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each mode and corner gets its own copy, named STEM_MODE_CORNER.sdc,
# because the register nearest the mean clock arrival differs by corner. The
# timer's reading of the constraints goes to the work folder, for the derates,
# with the transitions that the port drivers give at their loads.
$(HANDOFF)/$(HANDOFF_STEM)_%.sdc $(HANDOFF_WORK)/%.effective.sdc $(HANDOFF_WORK)/transitions_%.sdc: \
    scripts/sdc_resolve.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF_DEF) $(LAYOUT_VIEWS)
	mkdir -p $(HANDOFF_WORK)
	$(call quiet,$(RESOLVE) \
	  RESOLVE_SDC=$(abspath constraints/$(call mode_of,$*).sdc) \
	  RESOLVE_CORNER=$(call corner_of,$*) \
	  RESOLVE_SPEF=$(abspath $(HANDOFF))/$(HANDOFF_STEM)_$(call corner_of,$*).spef \
	  RESOLVE_OUTPUT=$(abspath $(HANDOFF))/$(HANDOFF_STEM)_$*.sdc \
	  RESOLVE_EFFECTIVE=$(abspath $(HANDOFF_WORK))/$*.effective.sdc \
	  RESOLVE_TRANSITIONS=$(abspath $(HANDOFF_WORK))/transitions_$*.sdc,resolve_$*)

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# Eight models: late and early, for each mode and corner. Cell derates go in
# through early and late copies of the libraries, wire derates and output
# loads through the parasitics, and port drivers through their input
# transitions, because the model writer sets derates, loads and port delays
# aside and would count a driver into every arc.
$(HANDOFF_WORK)/liberty_%/released.txt: $(HANDOFF_WORK)/func_%.effective.sdc scripts/derate_liberty.py flow/views.tcl
	mkdir -p $(@D)
	$(call quiet,$(VIEW_RUN) VIEW_STEP=copies VIEW_CORNER=$* \
	  VIEW_DERATES=$(abspath $<) VIEW_DERATE_SCRIPT=$(abspath scripts/derate_liberty.py) \
	  VIEW_LIBRARY_DIR=$(abspath $(@D)),copies_$*)

$(HANDOFF_WORK)/$(HANDOFF_STEM)_%_early.spef: $(HANDOFF)/$(HANDOFF_STEM)_%.spef $(HANDOFF_WORK)/func_%.effective.sdc \
    scripts/scale_spef.py
	python3 scripts/scale_spef.py --constraints $(HANDOFF_WORK)/func_$*.effective.sdc --side early $< $@

$(HANDOFF_WORK)/$(HANDOFF_STEM)_%_late.spef: $(HANDOFF)/$(HANDOFF_STEM)_%.spef $(HANDOFF_WORK)/func_%.effective.sdc \
    scripts/scale_spef.py
	python3 scripts/scale_spef.py --constraints $(HANDOFF_WORK)/func_$*.effective.sdc --side late $< $@

$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/$(HANDOFF_STEM)_%.sdc $(HANDOFF_WORK)/transitions_%.sdc scripts/view_constraints.py
	python3 scripts/view_constraints.py --source $< --transitions $(HANDOFF_WORK)/transitions_$*.sdc \
	  --mode $(call mode_of,$*) --purpose model $@

$(HANDOFF_WORK)/views_%_early.sdc: $(HANDOFF)/$(HANDOFF_STEM)_%.sdc $(HANDOFF_WORK)/transitions_%.sdc \
    scripts/view_constraints.py
	python3 scripts/view_constraints.py --source $< --transitions $(HANDOFF_WORK)/transitions_$*.sdc \
	  --mode $(call mode_of,$*) --purpose model --bound early $@

# model_session(state, session, listing, minimum spef, maximum spef, constraints)
define model_session
	mkdir -p $(HANDOFF_WORK)/sessions
	$(call quiet,$(VIEW_RUN) VIEW_STEP=timing \
	  VIEW_LIBRARIES=$(abspath $(3)) VIEW_SPEF_MIN=$(abspath $(4)) VIEW_SPEF_MAX=$(abspath $(5)) \
	  VIEW_SDC=$(abspath $(6)) VIEW_LIBRARY_NAME=$(HANDOFF_STEM)_$(1)_$(2) \
	  VIEW_MODEL=$(abspath $(HANDOFF_WORK))/sessions/$(HANDOFF_STEM)_$(1)_$(2).lib,model_$(1)_$(2))
endef

.SECONDEXPANSION:

# The released session: early copies and parasitics as minimum, late ones as maximum
$(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_%_released.lib: $(HANDOFF_WORK)/views_%.sdc flow/views.tcl \
    $$(HANDOFF_WORK)/liberty_$$(call corner_of,$$*)/released.txt \
    $$(HANDOFF_WORK)/$(HANDOFF_STEM)_$$(call corner_of,$$*)_early.spef \
    $$(HANDOFF_WORK)/$(HANDOFF_STEM)_$$(call corner_of,$$*)_late.spef
	$(call model_session,$*,released,$(HANDOFF_WORK)/liberty_$(call corner_of,$*)/released.txt,\
	  $(HANDOFF_WORK)/$(HANDOFF_STEM)_$(call corner_of,$*)_early.spef,$(HANDOFF_WORK)/$(HANDOFF_STEM)_$(call corner_of,$*)_late.spef,\
	  $(HANDOFF_WORK)/views_$*.sdc)

# The early session: early copies, parasitics and transitions on both sides
$(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_%_early.lib: $(HANDOFF_WORK)/views_%_early.sdc flow/views.tcl \
    $$(HANDOFF_WORK)/liberty_$$(call corner_of,$$*)/released.txt \
    $$(HANDOFF_WORK)/$(HANDOFF_STEM)_$$(call corner_of,$$*)_early.spef
	$(call model_session,$*,early,$(HANDOFF_WORK)/liberty_$(call corner_of,$*)/early.txt,\
	  $(HANDOFF_WORK)/$(HANDOFF_STEM)_$(call corner_of,$*)_early.spef,$(HANDOFF_WORK)/$(HANDOFF_STEM)_$(call corner_of,$*)_early.spef,\
	  $(HANDOFF_WORK)/views_$*_early.sdc)

$(HANDOFF)/$(HANDOFF_STEM)_%_late.lib $(HANDOFF)/$(HANDOFF_STEM)_%_early.lib: scripts/merge_models.py scripts/scale_spef.py \
    $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_%_released.lib $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_%_early.lib \
    $$(HANDOFF_WORK)/func_$$(call corner_of,$$*).effective.sdc
	python3 scripts/merge_models.py \
	  --released $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_$*_released.lib \
	  --early-session $(HANDOFF_WORK)/sessions/$(HANDOFF_STEM)_$*_early.lib \
	  --late $(HANDOFF)/$(HANDOFF_STEM)_$*_late.lib --early $(HANDOFF)/$(HANDOFF_STEM)_$*_early.lib \
	  --constraints $(HANDOFF_WORK)/func_$(call corner_of,$*).effective.sdc

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Reads the views back in plain sessions and compares them with the layout,
# the netlist of its sign-off run and the timing of sign-off's parasitics.
# The sessions run single-threaded, HANDOFF_CORES of them at a time, in
# OpenSTA, or in OpenROAD where the original constraints are read on the DEF.
CHECK_STA      = $(HANDOFF_MAKE) NUM_CORES=1 OPENROAD_EXE=$(shell command -v sta) run
CHECK_OPENROAD = $(HANDOFF_MAKE) NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) run
CHECK_VIEWS    = python3 scripts/check_views.py --stem $(HANDOFF_STEM) --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
                   --signoff $(HANDOFF_SIGNOFF) --constraints constraints \
                   --sta-run '$(CHECK_STA)' --layout-run '$(CHECK_OPENROAD)' \
                   --resolved $(HANDOFF_WORK) --logs $(HANDOFF_LOGS) --jobs $(HANDOFF_CORES)

.PHONY: check-views
check-views: $(VIEWS)
	$(CHECK_VIEWS) --views $(HANDOFF) --work $(HANDOFF_WORK)/check

# The check must fail on a copy of the views in which one LEF pin has moved
# by 0.1 um, the netlist has one byte more, the early FF model's
# clock-to-output at out_luma[5] is 10 ps later, the late SS model's setup arc
# at in_luma[3] is 10 ps smaller, the early SS shift model has lost its hold
# arc at scan_in[0], and the wrapper derates the model by 0.95
VIEWS_SELFTEST = $(HANDOFF_WORK)/selftest
ALTER_MODEL    = python3 scripts/alter_model.py

.PHONY: check-views-selftest
check-views-selftest: $(VIEWS)
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/views
	cp $(VIEWS) $(VIEWS_SELFTEST)/views/
	awk '/^  PIN in_valid$$/ {pin = 1} pin && /^ +RECT / {$$2 += 0.1; $$4 += 0.1} /^  END in_valid$$/ {pin = 0} {print}' \
	  $(HANDOFF)/$(HANDOFF_STEM).lef > $(VIEWS_SELFTEST)/views/$(HANDOFF_STEM).lef
	echo >> $(VIEWS_SELFTEST)/views/$(HANDOFF_STEM).v
	$(ALTER_MODEL) --pin 'out_luma[5]' --type rising_edge --add 10 \
	  $(HANDOFF)/$(HANDOFF_STEM)_func_ff_early.lib $(VIEWS_SELFTEST)/views/$(HANDOFF_STEM)_func_ff_early.lib
	$(ALTER_MODEL) --pin 'in_luma[3]' --type setup_rising --add -10 \
	  $(HANDOFF)/$(HANDOFF_STEM)_func_ss_late.lib $(VIEWS_SELFTEST)/views/$(HANDOFF_STEM)_func_ss_late.lib
	$(ALTER_MODEL) --pin 'scan_in[0]' --type hold_rising --remove \
	  $(HANDOFF)/$(HANDOFF_STEM)_shift_ss_early.lib $(VIEWS_SELFTEST)/views/$(HANDOFF_STEM)_shift_ss_early.lib
	if $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/views --work $(VIEWS_SELFTEST)/check --model-derate '0.95 0.95' \
	  > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	  echo "check-views passed the altered views"; exit 1; fi
	grep '^FAIL' $(VIEWS_SELFTEST)/check.log | cut -c1-160 | head -n 40
	for item in 'in_valid' 'netlist' 'FF func early earliest_output out_luma\[5\]' \
	  'SS func late setup in_luma\[3\]' 'SS shift.*scan_in\[0\]' 'FF shift late clock_to_output.*optimistic'; do \
	  grep -q "^FAIL.*$$item" $(VIEWS_SELFTEST)/check.log || { echo "no FAIL line for $$item"; exit 1; }; \
	done
	@echo "check-views failed on each altered view, as it must"
