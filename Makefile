# =============================================================================
# Makefile : avesta_edr from RTL to the placed layout
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: place

include tools/synth.mk
include tools/pnr.mk
-include tools/sim.mk

# =============================================================================
# Layout flow
# =============================================================================

LAYOUT   = $(BUILD)/layout
KEYS     = $(LAYOUT)/keys
WORK     = $(abspath $(LAYOUT))/flow
RESULTS  = $(WORK)/results/asap7/avesta_edr/base
FLOW_SDC = constraints/flow.sdc

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) \
              WORK_HOME=$(WORK)
FLOW      = $(FLOW_MAKE) $(PNR_VARIABLES)
OPENROAD  = $(FLOW_MAKE) OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(PNR_CORES)

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------

# A stage's key holds the checksums of its inputs: the database and
# constraints of the stage before, its own scripts and the settings. The key is
# rewritten only when they change, and stages depend on keys rather than on
# dates, so a file that is rewritten unchanged reruns nothing.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/floorplan.tcl \
                   flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl
PDN_INPUTS       = $(LAYOUT)/floorplan.odb $(RESULTS)/2_1_floorplan.sdc \
                   flow/config.mk flow/pdn.tcl
GLOBAL_INPUTS    = $(LAYOUT)/pdn.odb $(RESULTS)/2_floorplan.sdc \
                   flow/config.mk flow/write_views.tcl flow/scan_stitch.tcl
PLACE_INPUTS     = $(LAYOUT)/global.odb $(RESULTS)/2_floorplan.sdc \
                   flow/config.mk flow/write_views.tcl

define write_key
	@mkdir -p $(KEYS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(KEYS)/floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	$(call write_key,$(FLOORPLAN_INPUTS))

$(KEYS)/pdn.key: $(PDN_INPUTS) FORCE
	$(call write_key,$(PDN_INPUTS))

$(KEYS)/global.key: $(GLOBAL_INPUTS) FORCE
	$(call write_key,$(GLOBAL_INPUTS))

$(KEYS)/place.key: $(PLACE_INPUTS) FORCE
	$(call write_key,$(PLACE_INPUTS))

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Outline, pins, macros, scan flops and taps
$(LAYOUT)/floorplan.odb: $(KEYS)/floorplan.key
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	cp $(RESULTS)/2_3_floorplan_tapcell.odb $@

$(RESULTS)/2_1_floorplan.sdc: $(LAYOUT)/floorplan.odb ;

$(LAYOUT)/pdn.odb: $(KEYS)/pdn.key
	$(FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $@

$(RESULTS)/2_floorplan.sdc: $(LAYOUT)/pdn.odb ;

$(LAYOUT)/global.odb: $(KEYS)/global.key
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=3_3_views \
	  VIEW_ODB=$(RESULTS)/3_3_place_gp.odb VIEW_STEM=$(abspath $(LAYOUT))/global
	cp $(RESULTS)/3_3_place_gp.odb $@

$(LAYOUT)/placed.odb: $(KEYS)/place.key
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(FLOW) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=3_views \
	  VIEW_ODB=$(RESULTS)/3_place.odb VIEW_STEM=$(abspath $(LAYOUT))/placed
	cp $(RESULTS)/3_place.odb $@

.PHONY: floorplan place
floorplan: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/placed.odb $(LAYOUT)/checks/placed.passed

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# open supply pins each fail the run
FLOW_CHECKS = $(FLOW) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) \
                CHECK_DIR=$(abspath $(LAYOUT))/checks

.PHONY: ci-flow
ci-flow: $(LAYOUT)/global.odb
	mkdir -p $(LAYOUT)/checks
	$(FLOW_CHECKS) RUN_LOG_NAME_STEM=flow_checks_global \
	  CHECK_ODB=$(abspath $<) CHECK_LEGAL=0

$(LAYOUT)/checks/placed.passed: $(LAYOUT)/placed.odb flow/flow_checks.tcl $(FLOW_SDC)
	mkdir -p $(LAYOUT)/checks
	$(FLOW_CHECKS) RUN_LOG_NAME_STEM=flow_checks_placed \
	  CHECK_ODB=$(abspath $<) CHECK_LEGAL=1
	touch $@

CHECK_FLOORPLAN = $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
                    CHECK_NETLIST=$(abspath $(SYNTH_NETLIST))

.PHONY: check-floorplan
check-floorplan: $(LAYOUT)/placed.odb
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(abspath $(LAYOUT))/placed.def

# The check must fail on a layout whose in_valid pin was moved to the east edge
SELFTEST = $(abspath $(LAYOUT))/selftest

.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(LAYOUT)/placed.odb
	mkdir -p $(SELFTEST)
	width=$$(awk '/^DIEAREA/ {print $$7}' $(LAYOUT)/placed.def); \
	sed -E "/^ *- in_valid /,/;/ s/(PLACED|FIXED) \( [0-9-]+ /\1 ( $$width /" \
	  $(LAYOUT)/placed.def > $(SELFTEST)/pin_moved.def
	if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_selftest \
	  CHECK_DEF=$(SELFTEST)/pin_moved.def > $(SELFTEST)/pin_moved.log 2>&1; then \
	  echo "check-floorplan passed a moved pin"; exit 1; fi
	grep "FAIL" $(SELFTEST)/pin_moved.log
	@echo "check-floorplan failed on the moved pin, as it must"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

.PHONY: picture
picture: $(LAYOUT)/placed.png

$(LAYOUT)/placed.png: $(LAYOUT)/placed.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture \
	  PICTURE_DEF=$(abspath $(LAYOUT))/placed.def PICTURE_PNG=$(abspath $@)

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci_steps.sh

# Setup and hold of the placed layout from estimated wires, at SS and FF
.PHONY: timing-placed
timing-placed: $(LAYOUT)/placed.odb
	for corner in WC BC; do \
	  $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=timing_placed_$$corner \
	    TIMING_CORNER=$$corner TIMING_DEF=$(abspath $(LAYOUT))/placed.def TIMING_SDC=$(abspath $(FLOW_SDC)) \
	    > $(LAYOUT)/timing_placed_$$corner.rpt 2>&1 || exit 1; \
	  grep '^corner' $(LAYOUT)/timing_placed_$$corner.rpt; \
	done

include scripts/reports.mk
include scripts/handoff.mk
