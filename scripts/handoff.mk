# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

# The views are written from HANDOFF_DEF and its GDS beside it, timed with the
# clk period HANDOFF_PERIOD_PS, and checked against the sign-off run of that
# layout in HANDOFF_SIGNOFF. They are those of release 1.4 at 909 ps unless
# the three name an earlier release (release 1.2: build/grade/layout/final.def,
# build/signoff/avesta_edr_1g1 and 909; release 1.1: build/eco/layout/final.def,
# build/signoff/avesta_edr_eco and 1000).
HANDOFF           ?= $(BUILD)/handoff
HANDOFF_WORK      ?= $(BUILD)/handoff_work
HANDOFF_DEF       ?= $(METAL_LAYOUT)/final.def
HANDOFF_GDS       ?= $(HANDOFF_DEF:.def=.gds)
HANDOFF_SIGNOFF   ?= $(METAL_SIGNOFF)
HANDOFF_PERIOD_PS ?= $(GRADE_PERIOD_PS)
HANDOFF_CORES     ?= 4
HANDOFF_LOGS       = $(WORK)/logs/asap7/avesta_edr/base

HANDOFF_MAKE = $(FLOW_MAKE) CLK_PERIOD_PS=$(HANDOFF_PERIOD_PS)
VIEW_TOOL    = $(HANDOFF_MAKE) NUM_CORES=$(HANDOFF_CORES)
VIEW_RUN  = $(VIEW_TOOL) OPENROAD_EXE=$(shell command -v openroad) run \
              RUN_SCRIPT=$(abspath flow/views.tcl) \
              VIEW_DIR=$(abspath $(HANDOFF)) VIEW_DEF=$(abspath $(HANDOFF_DEF))
RESOLVE   = $(VIEW_TOOL) OPENROAD_EXE=$(shell command -v openroad) run \
              RUN_SCRIPT=$(abspath scripts/sdc_resolve.tcl) RESOLVE_DEF=$(abspath $(HANDOFF_DEF))

# A session's log is shown only when it fails
define quiet
$(1) RUN_LOG_NAME_STEM=$(2) > /dev/null || { tail -n 40 $(HANDOFF_LOGS)/$(2).log; exit 1; }
endef

LAYOUT_VIEWS = $(addprefix $(HANDOFF)/avesta_edr,.lef .v _ss.spef _ff.spef)
SDC_VIEWS    = $(foreach mode,func shift,$(foreach corner,ss ff,$(HANDOFF)/avesta_edr_$(mode)_$(corner).sdc))
TIMING_VIEWS = $(HANDOFF)/avesta_edr_ss.lib $(HANDOFF)/avesta_edr_ff.lib
VIEWS        = $(HANDOFF)/avesta_edr.gds $(LAYOUT_VIEWS) $(SDC_VIEWS) $(TIMING_VIEWS)

.SECONDARY: $(patsubst $(HANDOFF)/avesta_edr_%.sdc,$(HANDOFF_WORK)/%.effective.sdc,$(SDC_VIEWS))

.PHONY: handoff
handoff: $(VIEWS)
	ls -l $(HANDOFF)

# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

$(HANDOFF)/avesta_edr.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_VIEWS) &: $(HANDOFF_DEF) flow/views.tcl
	mkdir -p $(HANDOFF)
	$(call quiet,$(VIEW_RUN) VIEW_STEP=layout,views_layout)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each mode and corner gets its own copy, named avesta_edr_MODE_CORNER.sdc,
# because the register nearest the mean clock arrival differs by corner. The
# timer's reading of the constraints goes to the work folder, for the derates.
$(HANDOFF)/avesta_edr_%.sdc $(HANDOFF_WORK)/%.effective.sdc: scripts/sdc_resolve.tcl \
    constraints/func.sdc constraints/shift.sdc $(HANDOFF_DEF) $(LAYOUT_VIEWS)
	mkdir -p $(HANDOFF_WORK)
	$(call quiet,$(RESOLVE) \
	  RESOLVE_SDC=$(abspath constraints/$(firstword $(subst _, ,$*)).sdc) \
	  RESOLVE_CORNER=$(lastword $(subst _, ,$*)) \
	  RESOLVE_SPEF=$(abspath $(HANDOFF))/avesta_edr_$(lastword $(subst _, ,$*)).spef \
	  RESOLVE_OUTPUT=$(abspath $(HANDOFF))/avesta_edr_$*.sdc \
	  RESOLVE_EFFECTIVE=$(abspath $(HANDOFF_WORK))/$*.effective.sdc,resolve_$*)

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# The models are written from the functional constraints without the port
# drivers, because the model would otherwise count the driver of the clock
# port into every arc. The derates go in through the libraries instead.
$(HANDOFF)/avesta_edr_%.lib: $(HANDOFF)/avesta_edr_func_%.sdc $(HANDOFF_WORK)/func_%.effective.sdc \
    scripts/derate_liberty.py flow/views.tcl $(LAYOUT_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $(HANDOFF_WORK)/views_$*.sdc
	$(call quiet,$(VIEW_RUN) VIEW_STEP=timing VIEW_CORNER=$* \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK))/views_$*.sdc \
	  VIEW_DERATES=$(abspath $(HANDOFF_WORK))/func_$*.effective.sdc \
	  VIEW_DERATE_SCRIPT=$(abspath scripts/derate_liberty.py) \
	  VIEW_LIBRARY_DIR=$(abspath $(HANDOFF_WORK))/liberty_$*,views_$*)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Reads the views back in plain sessions and compares them with the layout,
# the netlist of its sign-off run and the timing of sign-off's parasitics.
# The sessions run single-threaded, HANDOFF_CORES of them at a time, in
# OpenSTA, or in OpenROAD where the original constraints are read on the DEF.
CHECK_STA      = $(HANDOFF_MAKE) NUM_CORES=1 OPENROAD_EXE=$(shell command -v sta) run
CHECK_OPENROAD = $(HANDOFF_MAKE) NUM_CORES=1 OPENROAD_EXE=$(shell command -v openroad) run
CHECK_VIEWS    = python3 scripts/check_views.py --def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) \
                   --signoff $(HANDOFF_SIGNOFF) --constraints constraints \
                   --sta-run '$(CHECK_STA)' --layout-run '$(CHECK_OPENROAD)' \
                   --logs $(HANDOFF_LOGS) --jobs $(HANDOFF_CORES)

.PHONY: check-views
check-views: $(VIEWS)
	$(CHECK_VIEWS) --views $(HANDOFF) --work $(HANDOFF_WORK)/check

# The check must fail on a copy of the views in which one LEF pin has moved
# by 0.1 um, one setup arc has grown by 20 ps and the netlist has one byte
# more
VIEWS_SELFTEST = $(HANDOFF_WORK)/selftest

.PHONY: check-views-selftest
check-views-selftest: $(VIEWS)
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)/views
	cp $(VIEWS) $(VIEWS_SELFTEST)/views/
	awk '/^  PIN in_valid$$/ {pin = 1} pin && /^ +RECT / {$$2 += 0.1; $$4 += 0.1} /^  END in_valid$$/ {pin = 0} {print}' \
	  $(HANDOFF)/avesta_edr.lef > $(VIEWS_SELFTEST)/views/avesta_edr.lef
	awk '/pin\("in_luma\[3\]"\)/ {pin = 1} pin && /setup_rising/ {arc = 1} \
	  arc && /values\("/ {match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	    sub(/"[^"]*"/, "\"" value + 20 "\""); arc = 0; pin = 0} {print}' \
	  $(HANDOFF)/avesta_edr_ss.lib > $(VIEWS_SELFTEST)/views/avesta_edr_ss.lib
	echo >> $(VIEWS_SELFTEST)/views/avesta_edr.v
	if $(CHECK_VIEWS) --views $(VIEWS_SELFTEST)/views --work $(VIEWS_SELFTEST)/check \
	  > $(VIEWS_SELFTEST)/check.log 2>&1; then \
	  echo "check-views passed the altered views"; exit 1; fi
	grep '^FAIL' $(VIEWS_SELFTEST)/check.log
	for item in 'in_valid' 'SS setup in_luma\[3\]' 'netlist'; do \
	  grep -q "^FAIL.*$$item" $(VIEWS_SELFTEST)/check.log || { echo "no FAIL line for $$item"; exit 1; }; \
	done
	@echo "check-views failed on each altered view, as it must"
