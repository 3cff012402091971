# =============================================================================
# Makefile : avesta_edr from RTL to the routed layout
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

# Flow settings. The 1.1 GHz grade names its own file, which reads these.
FLOW_CONFIG ?= flow/config.mk

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) \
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
#
# The hooks of the first stages are those of releases 1.0 to 1.4 unless a
# derivative names its own.
FLOORPLAN_SCRIPTS ?= flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl
PDN_SCRIPTS       ?= flow/pdn.tcl
GLOBAL_SCRIPTS    ?= flow/write_views.tcl flow/scan_stitch.tcl

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS)
PDN_INPUTS       = $(LAYOUT)/floorplan.odb $(RESULTS)/2_1_floorplan.sdc \
                   $(FLOW_CONFIG) $(PDN_SCRIPTS)
GLOBAL_INPUTS    = $(LAYOUT)/pdn.odb $(RESULTS)/2_floorplan.sdc \
                   $(FLOW_CONFIG) $(GLOBAL_SCRIPTS)
PLACE_INPUTS     = $(LAYOUT)/global.odb $(RESULTS)/2_floorplan.sdc \
                   $(FLOW_CONFIG) flow/write_views.tcl
CTS_INPUTS       = $(LAYOUT)/placed.odb $(RESULTS)/3_place.sdc $(FLOW_SDC) \
                   $(FLOW_CONFIG) tools/pnr.mk flow/cts_pre.tcl flow/cts_post.tcl
GRT_INPUTS       = $(LAYOUT)/cts.odb $(RESULTS)/4_cts.sdc $(FLOW_CONFIG) tools/pnr.mk
ROUTE_INPUTS     = $(LAYOUT)/grt.odb $(RESULTS)/5_1_grt.sdc $(FLOW_CONFIG) tools/pnr.mk
FINAL_INPUTS     = $(LAYOUT)/routed.odb $(RESULTS)/5_route.sdc $(FLOW_CONFIG) \
                   flow/final_pre.tcl flow/gds_pins.py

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

$(KEYS)/cts.key: $(CTS_INPUTS) FORCE
	$(call write_key,$(CTS_INPUTS))

$(KEYS)/grt.key: $(GRT_INPUTS) FORCE
	$(call write_key,$(GRT_INPUTS))

$(KEYS)/route.key: $(ROUTE_INPUTS) FORCE
	$(call write_key,$(ROUTE_INPUTS))

$(KEYS)/final.key: $(FINAL_INPUTS) FORCE
	$(call write_key,$(FINAL_INPUTS))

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

$(RESULTS)/3_place.sdc: $(LAYOUT)/placed.odb ;

# Clock tree, SRAM clocks hung on it, port budgets taken again and repair
$(LAYOUT)/cts.odb: $(KEYS)/cts.key
	$(FLOW) do-4_1_cts do-4_cts
	$(FLOW) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=4_views \
	  VIEW_ODB=$(RESULTS)/4_cts.odb VIEW_STEM=$(abspath $(LAYOUT))/cts
	cp $(RESULTS)/4_cts.odb $@

$(RESULTS)/4_cts.sdc: $(LAYOUT)/cts.odb ;

# Global route with repair and antenna diodes
$(LAYOUT)/grt.odb: $(KEYS)/grt.key
	$(FLOW) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

$(RESULTS)/5_1_grt.sdc: $(LAYOUT)/grt.odb ;

# Detailed route and filler cells
$(LAYOUT)/routed.odb: $(KEYS)/route.key
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=5_views \
	  VIEW_ODB=$(RESULTS)/5_route.odb VIEW_STEM=$(abspath $(LAYOUT))/routed
	cp $(RESULTS)/5_route.odb $@

$(RESULTS)/5_route.sdc: $(LAYOUT)/routed.odb ;

# Final database, DEF and GDS. The merged GDS has the block pins on the pin
# datatype alone, so gds_pins.py draws them as metal too.
$(LAYOUT)/final.odb: $(KEYS)/final.key
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) do-gds
	klayout -zz -r flow/gds_pins.py -rd gds_in=$(RESULTS)/6_final.gds -rd gds_out=$(LAYOUT)/final.gds \
	  > $(WORK)/logs/asap7/avesta_edr/base/6_pins.log 2>&1 || { cat $(WORK)/logs/asap7/avesta_edr/base/6_pins.log; exit 1; }
	cat $(WORK)/logs/asap7/avesta_edr/base/6_pins.log
	cp $(RESULTS)/6_final.def $(LAYOUT)/final.def
	cp $(RESULTS)/6_final.odb $@

$(LAYOUT)/final.def $(LAYOUT)/final.gds: $(LAYOUT)/final.odb ;

.PHONY: floorplan place cts grt route final layout
floorplan: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/placed.odb $(LAYOUT)/checks/placed.passed
cts: $(LAYOUT)/cts.odb $(LAYOUT)/reports/cts.rpt
grt: $(LAYOUT)/grt.odb
route: $(LAYOUT)/routed.odb $(LAYOUT)/reports/routed.rpt
final: $(LAYOUT)/final.odb
layout: final

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Repairs what still fails on the routed layout, by the parasitics of sign-off
# where ECO_PARASITICS holds them for this very final.def (its report.json
# names the file's checksum; make signoff extracts them first), routes the
# changes in place and writes the final DEF and GDS again. Nothing is written when nothing fails, and a second round
# starts from the result of the first.
ECO_PARASITICS ?= $(BUILD)/signoff/eco/parasitics
ECO_RESULTS     = $(WORK)/results/asap7/avesta_edr/eco
ECO_INPUT       = $(if $(shell test $(LAYOUT)/eco.odb -nt $(LAYOUT)/final.odb && echo newer), \
                    $(LAYOUT)/eco.odb,$(LAYOUT)/final.odb)

.PHONY: eco
eco: $(LAYOUT)/final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	parasitics=$(abspath $(ECO_PARASITICS)); \
	if ! grep -qs $$(sha256sum $(LAYOUT)/final.def | cut -c1-64) $$parasitics/../report.json; then \
	  echo "ECO: $$parasitics was not extracted from this final.def, so the layout is extracted anew"; \
	  parasitics=none; \
	fi; \
	$(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_ODB=$(abspath $(strip $(ECO_INPUT))) ECO_PARASITICS=$$parasitics \
	  ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  $(FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
	  klayout -zz -r flow/gds_pins.py -rd gds_in=$(ECO_RESULTS)/6_final.gds \
	    -rd gds_out=$(LAYOUT)/final.gds && \
	  cp $(ECO_RESULTS)/6_final.def $(LAYOUT)/final.def && \
	  cp $(ECO_RESULTS)/6_final.odb $(LAYOUT)/eco.odb && \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $(LAYOUT)/reports/eco.rpt; \
	fi

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------

# Setup and hold at both corners, limits, cells, utilization and threshold
# voltages. The placed tree is timed on estimated wires, routed stages on
# extracted ones.
STAGE_REPORT = $(FLOW) run RUN_SCRIPT=$(abspath flow/stage_report.tcl)

$(LAYOUT)/reports/%.rpt: $(LAYOUT)/%.odb flow/stage_report.tcl
	mkdir -p $(LAYOUT)/reports
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=report_$* REPORT_ODB=$(abspath $<) \
	  REPORT_PARASITICS=$(if $(filter cts,$*),placement,extract) \
	  REPORT_STEM=$(abspath $(LAYOUT))/reports/$* > /dev/null
	cat $@

# -----------------------------------------------------------------------------
# Clock report
# -----------------------------------------------------------------------------

# Insertion delay, skew and port-register spread at SS and FF, one corner a
# session, in OpenROAD on the DEF of CLOCK_STAGE (cts, routed, final or eco)
CLOCK_STAGE ?= final
CLOCK_DEF   ?= $(LAYOUT)/$(CLOCK_STAGE).def

# CLOCK_REFERENCE names the reports of the layout whose mean arrivals this one
# must keep, without the corner and suffix (build/layout/reports/clock_limited)
CLOCK_REFERENCE ?=
CLOCK_REPORT = $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/clock_report.tcl) \
                 CLOCK_SDC=$(abspath constraints/func.sdc) \
                 CLOCK_PARASITICS=$(if $(filter cts,$(CLOCK_STAGE)),placement,extract)

$(LAYOUT)/cts.def: $(LAYOUT)/cts.odb ;
$(LAYOUT)/routed.def: $(LAYOUT)/routed.odb ;

.PHONY: clock-report
clock-report: $(CLOCK_DEF)
	mkdir -p $(LAYOUT)/reports
	status=0; for corner in SS FF; do \
	  $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_DEF=$(abspath $(CLOCK_DEF)) \
	    $(if $(CLOCK_REFERENCE),CLOCK_REFERENCE=$(abspath $(CLOCK_REFERENCE))_$$corner.rpt) \
	    CLOCK_OUTPUT=$(abspath $(LAYOUT))/reports/clock_$(CLOCK_STAGE)_$$corner.rpt \
	    > /dev/null || status=1; \
	  cat $(LAYOUT)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	done; exit $$status

# The report must fail on a routed layout in which one input register of the
# stream is clocked straight from the clock port
CLOCK_SELFTEST = $(abspath $(LAYOUT))/selftest

.PHONY: clock-report-selftest
clock-report-selftest: $(LAYOUT)/final.def
	mkdir -p $(CLOCK_SELFTEST)
	$(OPENROAD) run RUN_SCRIPT=$(abspath scripts/clock_detach.tcl) RUN_LOG_NAME_STEM=clock_detach \
	  DETACH_DEF=$(abspath $(LAYOUT))/final.def DETACH_OUTPUT=$(CLOCK_SELFTEST)/detached.def > /dev/null
	if $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_selftest CLOCK_CORNER=SS \
	  CLOCK_DEF=$(CLOCK_SELFTEST)/detached.def CLOCK_OUTPUT=$(CLOCK_SELFTEST)/clock_SS.rpt \
	  > $(CLOCK_SELFTEST)/clock_SS.log 2>&1; then \
	  echo "clock-report passed a register clocked off the tree"; exit 1; fi
	grep "FAIL" $(CLOCK_SELFTEST)/clock_SS.rpt
	@echo "clock-report failed on the detached register, as it must"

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

CHECK_FLOORPLAN_TCL ?= scripts/check_floorplan.tcl
CHECK_FLOORPLAN = $(OPENROAD) run RUN_SCRIPT=$(abspath $(CHECK_FLOORPLAN_TCL)) \
                    CHECK_NETLIST=$(abspath $(SYNTH_NETLIST))

.PHONY: check-floorplan
check-floorplan: $(LAYOUT)/placed.odb
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan CHECK_DEF=$(abspath $(LAYOUT))/placed.def

# The same check on another DEF, such as a final layout with spare cells,
# whose unused spares CHECK_SPARES names
.PHONY: check-floorplan-def
check-floorplan-def:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_def CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  $(if $(CHECK_SPARES),CHECK_SPARES=$(abspath $(CHECK_SPARES))) \
	  $(if $(CHECK_SPARES_USED),CHECK_SPARES_USED=$(abspath $(CHECK_SPARES_USED)))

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

.PHONY: picture-final
picture-final: $(LAYOUT)/final.png

$(LAYOUT)/final.png: $(LAYOUT)/final.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture_final $(if $(PICTURE_WIDTH),PICTURE_WIDTH=$(PICTURE_WIDTH)) \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off of releases 1.0 to 1.5, 2.0 and 2.1, one after the other. Each
# reads the files under build/ that its configuration names, and takes up to
# 30 GB, so it is refused in continuous integration.
# With RECORD_RUN set, the run writes its figures to runs/signoff.csv and the
# generated records name that run; without it, the figures are compared with
# runs/signoff.csv.
.PHONY: signoff
signoff: layout
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "signoff reads build/, so run it with BUILD=build"; exit 1; fi
	signoff run signoff/avesta_edr.toml --only parasitics --out $(BUILD)/signoff/eco
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco
	status=0; \
	signoff run signoff/avesta_edr.toml $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-scripts || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-eco || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-grade || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-spare || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) release-layouts || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-metal || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-compact || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-release-layout || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-drop || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) signoff-compact-drop || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-release-layouts || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) release-equivalence || status=1; \
	exit $$status

# Final DEF checksums of the released layouts, from runs 006, 009 and 014,
# and release 1.3's DEF and GDS, whose base layers are the wafers' (run 016).
# The GDS is compared by scripts/gds_digest.py, with the dates that the
# stream writer stamps into it zeroed. A clean rebuild must give them again,
# since no release may change.
RELEASE_1_0_DEF ?= bff9eab2b186237a82daf961af71843265a8fbb47a9ba3f44769a2eba9b2fdc2
RELEASE_1_1_DEF ?= 828c6e1d30deb796aebf9b05541824e9b536894fb182ce84341a29e76234788f
RELEASE_1_2_DEF ?= 2c2ce854b12f549de53ede20f2fed85ced0c1c522489f12a681999cebaa2a3ed
RELEASE_1_3_DEF ?= c38860ed8f6472141fe34704e14f5f8623d32a998edb6b0d9e30b3025340f339
RELEASE_1_3_GDS ?= 32c2715a53d268f651a1b27b32d9c18d81a8f89a3aef77f01f8d9cb43916c4a0

# RELEASE_1_3_FILE names another copy of release 1.3's DEF, for the self-test
RELEASE_1_3_FILE ?= $(BUILD)/spare/layout/final.def

.PHONY: release-layouts
release-layouts:
	@status=0; \
	for entry in "1.0 $(LAYOUT)/final.def $(RELEASE_1_0_DEF)" "1.1 $(ECO_LAYOUT)/final.def $(RELEASE_1_1_DEF)" \
	             "1.2 $(BUILD)/grade/layout/final.def $(RELEASE_1_2_DEF)" "1.3 $(RELEASE_1_3_FILE) $(RELEASE_1_3_DEF)" \
	             "1.3 $(BUILD)/spare/layout/final.gds $(RELEASE_1_3_GDS)"; do \
	  set -- $$entry; \
	  case $$2 in \
	    *.gds) built=$$(python3 scripts/gds_digest.py $$2 2>/dev/null);; \
	    *)     built=$$(sha256sum $$2 2>/dev/null | cut -c1-64);; \
	  esac; \
	  if [ "$$built" = "$$3" ]; then echo "release $$1: $$2 sha256 $$(echo $$3 | cut -c1-16), as released"; \
	  else echo "FAIL  release $$1: $$2 sha256 $${built:-missing}, released $$3"; status=1; fi; \
	done; exit $$status

# The comparison must fail on a copy of release 1.3's DEF in which one spare
# cell stands one site (54 nm) further east
.PHONY: release-layouts-selftest
release-layouts-selftest:
	mkdir -p $(BUILD)/spare/selftest
	awk '/^ *- spare_g20_inv / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(BUILD)/spare/layout/final.def > $(BUILD)/spare/selftest/spare_moved.def
	diff $(BUILD)/spare/layout/final.def $(BUILD)/spare/selftest/spare_moved.def || true
	if $(MAKE) --no-print-directory BUILD=$(BUILD) release-layouts \
	  RELEASE_1_3_FILE=$(BUILD)/spare/selftest/spare_moved.def > $(BUILD)/spare/selftest/spare_moved.log 2>&1; then \
	  echo "release-layouts passed a release 1.3 DEF with a spare moved by one site"; exit 1; fi
	grep "FAIL" $(BUILD)/spare/selftest/spare_moved.log
	@echo "release-layouts failed on the moved spare, as it must"

# Sign-off's comparison of a final layout with its RTL leaves some product
# bits to random cycles. The netlists that sign-off wrote from the final
# layouts of releases 1.0 to 1.4 and 2.0 are therefore proven equal to their
# sources here, each with its own synthesis stages as hints (releases 1.5 and
# 2.1 in drop-scripts and compact-drop-scripts).
RELEASE_EQ = $(BUILD)/release_equivalence

.PHONY: release-equivalence
release-equivalence:
	@status=0; \
	for entry in "1.0 avesta_edr rtl $(BUILD)/synth" \
	             "1.1 avesta_edr_eco $(BUILD)/eco/src/rtl $(BUILD)/eco/synth" \
	             "1.2 avesta_edr_1g1 $(BUILD)/grade/src/rtl $(BUILD)/grade/synth" \
	             "1.3 avesta_edr_spare $(BUILD)/grade/src/rtl $(BUILD)/grade/synth" \
	             "1.4 avesta_edr_metal $(BUILD)/metal/src/rtl $(BUILD)/metal/synth" \
	             "2.0 avesta_edr_compact $(BUILD)/metal/src/rtl $(BUILD)/compact/synth"; do \
	  set -- $$entry; \
	  echo "== release $$1: $(BUILD)/signoff/$$2/layout/final.v against $$3"; \
	  $(MAKE) --no-print-directory equivalence BUILD=$(RELEASE_EQ)/$$1 SYNTH_DIR=$$4 \
	    RTL_FILES="$$(ls $$3/*.sv | tr '\n' ' ')" NETLIST=$(abspath $(BUILD))/signoff/$$2/layout/final.v \
	    > $(RELEASE_EQ)_$$1.log 2>&1 \
	    && tail -n 2 $(RELEASE_EQ)_$$1.log | cut -c1-120 \
	    || { tail -n 3 $(RELEASE_EQ)_$$1.log; echo "FAIL  release $$1: not proven equal to its sources"; status=1; }; \
	done; exit $$status

# The project's own checks of what sign-off does not measure, on the same
# layout and on sign-off's own extraction
SIGNOFF_OUT = $(BUILD)/signoff/avesta_edr

.PHONY: signoff-scripts
signoff-scripts:
	status=0; \
	for step in "scan-shift SCAN_NETLIST=$(LAYOUT)/routed.v" reset-x clock-report check-floorplan \
	            "stage-table REPORT_SIGNOFF=$(SIGNOFF_OUT) STAGE_TABLE_RST=runs/stage_table_1.0.rst" \
	            clone-record hold-table; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(LAYOUT)/final.def || status=1; \
	exit $$status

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
include scripts/limited.mk
include scripts/grade.mk
include scripts/spare.mk
include scripts/metal.mk
include scripts/drop.mk
include scripts/handoff.mk
include scripts/compact.mk
include scripts/compact_views.mk

# The SLVT check must fail against a limit that the layout cannot meet
.PHONY: vt-share-selftest
vt-share-selftest: $(LAYOUT)/final.def
	if python3 scripts/vt_share.py $< --slvt-limit 1; then \
	  echo "vt_share passed an SLVT share over its limit"; exit 1; fi
	@echo "vt_share failed on the tightened limit, as it must"
