# =============================================================================
# spare.mk : release 1.3, spare cells in the 1.1 GHz layout
# =============================================================================

# Release 1.3 is release 1.2's routed layout with spare cell groups placed in
# its free sites. No cell of release 1.2 moves or changes size, the tie nets
# are routed with every other wire held, and the release's repair then runs on
# sign-off's parasitics. Its layout and sign-off live under SPARE_BUILD.
SPARE_BUILD   = $(BUILD)/spare
SPARE_LAYOUT  = $(SPARE_BUILD)/layout
SPARE_WORK    = $(abspath $(SPARE_LAYOUT))/flow
SPARE_CONFIG  = signoff/avesta_edr_spare.toml
SPARE_SIGNOFF = $(BUILD)/signoff/avesta_edr_spare
SPARE_CELLS   = flow/spare_cells.csv
SPARE_TABLE   = doc/spare_table.rst

# Records name the run that made them where RECORD_RUN is set
RECORD_NOTE = $(if $(RECORD_RUN),sign-off runs of run $(RECORD_RUN),sign-off runs in $(BUILD)/signoff)

GRADE_WORK    = $(abspath $(GRADE_LAYOUT))/flow
GRADE_RESULTS = $(GRADE_WORK)/results/asap7/avesta_edr/base
SPARE_START   = $(if $(shell test $(GRADE_LAYOUT)/eco.odb -nt $(GRADE_LAYOUT)/final.odb && echo newer), \
                  $(GRADE_LAYOUT)/eco.odb,$(GRADE_LAYOUT)/final.odb)

# The stage's hold margin (ps) on sign-off's parasitics: every end keeps at
# least 2 ps at SS and FF, and 1 ps more covers the timers' difference
SPARE_HOLD_MARGIN = 3

# The flow of the layout changes after release 1.2, in the work folder that
# each change sets for its own targets
HELD_WORK  = $(SPARE_WORK)
SPARE_FLOW = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(GRADE_FLOW)) FLOW_HOME=$(FLOW_HOME) \
               WORK_HOME=$(HELD_WORK) $(PNR_VARIABLES)

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS   = $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# -----------------------------------------------------------------------------
# Spare table
# -----------------------------------------------------------------------------

# The table is generated from release 1.2's final DEF and committed. The plan
# target makes it again and fails where it differs from the committed copy.
.PHONY: spare-plan
spare-plan: $(GRADE_LAYOUT)/final.def
	mkdir -p $(SPARE_BUILD)/plan
	python3 flow/spare_plan.py $< --lef $(SPARE_LEFS) \
	  --cells $(SPARE_BUILD)/plan/spare_cells.csv --table $(SPARE_BUILD)/plan/spare_table.rst
	cmp $(SPARE_BUILD)/plan/spare_cells.csv $(SPARE_CELLS)
	cmp $(SPARE_BUILD)/plan/spare_table.rst $(SPARE_TABLE)

# -----------------------------------------------------------------------------
# Held routing
# -----------------------------------------------------------------------------

# held_route(variant, layout DEF, nets, output stem): routes the listed nets
# with every other wire held, splices them into the layout's DEF and reads it
# back as the variant's 6_1_fill database, with release 1.2's constraints
define held_route
	$(SPARE_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/route_held.tcl) RUN_LOG_NAME_STEM=held \
	  HELD_DEF=$(abspath $(2)) HELD_NETS=$(abspath $(3)) HELD_OUTPUT=$(abspath $(4))
	python3 flow/splice_nets.py $(2) $(4).def $(3) $(4).spliced.def
	mkdir -p $(HELD_WORK)/results/asap7/avesta_edr/$(1)
	$(SPARE_FLOW) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/def_to_db.tcl) RUN_LOG_NAME_STEM=def_to_db \
	  DB_DEF=$(abspath $(4)).spliced.def DB_OUTPUT=$(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_1_fill.odb
	cp $(GRADE_RESULTS)/6_1_fill.sdc $(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_1_fill.sdc
endef

# final_views(variant, stem): final report, GDS with its pin shapes, and the
# DEF, netlist and database under the stem
define final_views
	$(SPARE_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
	klayout -zz -r flow/gds_pins.py -rd gds_in=$(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_final.gds \
	  -rd gds_out=$(2).gds > $(HELD_WORK)/logs/asap7/avesta_edr/$(1)/6_pins.log 2>&1 || \
	  { cat $(HELD_WORK)/logs/asap7/avesta_edr/$(1)/6_pins.log; exit 1; }
	cp $(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_final.def $(2).def
	cp $(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_final.v $(2).v
	cp $(HELD_WORK)/results/asap7/avesta_edr/$(1)/6_final.odb $(2).odb
endef

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

SPARE_INPUTS = $(GRADE_LAYOUT)/final.def $(SPARE_CELLS) flow/spare_cells.tcl flow/route_held.tcl \
               flow/splice_nets.py flow/def_to_db.tcl flow/config.mk tools/pnr.mk

$(SPARE_LAYOUT)/change.key: $(SPARE_INPUTS) FORCE
	@mkdir -p $(SPARE_LAYOUT)
	$(call write_key,$(SPARE_INPUTS))

$(SPARE_LAYOUT)/change.odb: $(SPARE_LAYOUT)/change.key
	rm -rf $(SPARE_WORK)
	mkdir -p $(SPARE_WORK)/results/asap7/avesta_edr/spare
	$(SPARE_FLOW) FLOW_VARIANT=spare run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=spare \
	  SPARE_START=$(abspath $(strip $(SPARE_START))) SPARE_CELLS=$(abspath $(SPARE_CELLS)) \
	  SPARE_OUTPUT=$(abspath $(SPARE_LAYOUT))/spares
	$(call held_route,spare,$(SPARE_LAYOUT)/spares.def,$(SPARE_LAYOUT)/spares.nets,$(SPARE_LAYOUT)/ties)
	$(call final_views,spare,$(SPARE_LAYOUT)/change)

.PHONY: spare-change
spare-change: $(SPARE_LAYOUT)/change.odb

# -----------------------------------------------------------------------------
# Repair on sign-off's parasitics
# -----------------------------------------------------------------------------

# The release's repair (flow/eco.tcl) with the stage's hold margin, on
# sign-off's extraction of the layout with spares. Start cells are locked,
# and the nets that it changes are routed with every other wire held. A hold
# buffer unloads the net that it splits, which speeds the other ends of that
# net (run 016: +5.3 to +1.8 ps at FF), so a second round repairs on a new
# extraction what the first left under the margin.
SPARE_REPAIR = $(SPARE_WORK)/results/asap7/avesta_edr/spare_repair$(ROUND)

.PHONY: spare-layout
spare-layout: $(SPARE_LAYOUT)/change.odb
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run spare-layout with BUILD=build"; exit 1; fi
	for suffix in def gds v odb; do cp $(SPARE_LAYOUT)/change.$$suffix $(SPARE_LAYOUT)/final.$$suffix; done
	$(MAKE) --no-print-directory BUILD=$(BUILD) spare-repair ROUND=1
	$(MAKE) --no-print-directory BUILD=$(BUILD) spare-repair ROUND=2

.PHONY: spare-repair
spare-repair:
	signoff run $(SPARE_CONFIG) --only parasitics --out $(SPARE_BUILD)/signoff -j $(PNR_CORES) \
	  > $(SPARE_BUILD)/extract_$(ROUND).log 2>&1 || { tail -n 20 $(SPARE_BUILD)/extract_$(ROUND).log; exit 1; }
	rm -rf $(SPARE_REPAIR)
	mkdir -p $(SPARE_REPAIR)
	$(SPARE_FLOW) FLOW_VARIANT=spare_repair$(ROUND) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=repair \
	  ECO_ODB=$(abspath $(SPARE_LAYOUT))/final.odb ECO_PARASITICS=$(abspath $(SPARE_BUILD))/signoff/parasitics \
	  ECO_OUTPUT=$(SPARE_REPAIR)/repair ECO_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) ECO_ROUTE_HELD=1
	if [ -f $(SPARE_REPAIR)/repair.unrouted.def ]; then \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) spare-repair-route ROUND=$(ROUND); \
	fi

.PHONY: spare-repair-route
spare-repair-route:
	$(call held_route,spare_repair$(ROUND),$(SPARE_REPAIR)/repair.unrouted.def,$(SPARE_REPAIR)/repair.nets,$(SPARE_REPAIR)/held)
	$(call final_views,spare_repair$(ROUND),$(SPARE_LAYOUT)/final)

# -----------------------------------------------------------------------------
# Sign-off of release 1.3
# -----------------------------------------------------------------------------

# The layout is the stage's own, so the scripts must never remake it by the
# flow's rules: its final files are taken as they are (make -o)
KEEP_FINAL = $(foreach suffix,odb def gds v,-o $(1)/final.$(suffix))

SPARE_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(GRADE_RTL)" \
               $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) FLOW_CONFIG=$(GRADE_FLOW) \
               SYNTH_DIR=$(GRADE_BUILD)/synth $(call KEEP_FINAL,$(SPARE_LAYOUT))

.PHONY: signoff-spare
signoff-spare:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) spare-layout
	status=0; \
	signoff run $(SPARE_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) spare-scripts || status=1; \
	exit $$status

# The project's scripts on the layout with spares, each reading the files of
# release 1.3 by name. The function is release 1.2's, so its bench, reset and
# equivalence runs are not repeated here. The tree and its hold buffers are
# release 1.2's too, so the hold ends under 2 ps before and after the change
# (runs/hold_ends_1.3.rst) stand for the hold-buffer table.
.PHONY: spare-scripts
spare-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "scan-shift SCAN_NETLIST=$(SPARE_LAYOUT)/final.v SCAN_SPARES=$(abspath $(SPARE_CELLS))" \
	            "clock-report CLOCK_REFERENCE=$(GRADE_REFERENCE)" \
	            "stage-table REPORT_SIGNOFF=$(SPARE_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_1.3.rst"; do \
	  echo "== $$step"; \
	  $(SPARE_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	for step in spare-floorplan spare-check hold-ends; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory BUILD=$(BUILD) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(SPARE_LAYOUT)/final.def || status=1; \
	exit $$status

# Floorplan and scan check of the final layout, unused spares passed by name
.PHONY: spare-floorplan
spare-floorplan:
	$(SPARE_MAKE) check-floorplan-def CHECK_DEF=$(abspath $(SPARE_LAYOUT))/final.def \
	  CHECK_SPARES=$(abspath $(SPARE_CELLS))

# Spare groups on the final layout: ties, open outputs, kinds and reach
.PHONY: spare-check
spare-check:
	python3 scripts/check_spares.py $(SPARE_LAYOUT)/final.def --table $(SPARE_CELLS) --lef $(SPARE_LEFS)

# The spare check must fail on a copy of the layout with one group removed
.PHONY: spare-check-selftest
spare-check-selftest:
	mkdir -p $(SPARE_BUILD)/selftest
	python3 scripts/check_spares.py $(SPARE_LAYOUT)/final.def --table $(SPARE_CELLS) --lef $(SPARE_LEFS) \
	  --remove-group g20 $(SPARE_BUILD)/selftest/group_removed.def > /dev/null
	if python3 scripts/check_spares.py $(SPARE_BUILD)/selftest/group_removed.def --table $(SPARE_CELLS) \
	  --lef $(SPARE_LEFS) > $(SPARE_BUILD)/selftest/group_removed.log 2>&1; then \
	  echo "spare-check passed a layout with group g20 removed"; exit 1; fi
	grep -m 5 "FAIL" $(SPARE_BUILD)/selftest/group_removed.log
	@echo "spare-check failed on the layout with group g20 removed, as it must"

# The spare check on a small generated case, which continuous integration can
# run without a layout: it must pass on the case and fail once a group is gone
SPARE_CASE = $(BUILD)/spare_case

.PHONY: spare-check-case
spare-check-case:
	mkdir -p $(SPARE_CASE)
	python3 tests/cases/spare_case.py $(SPARE_CASE)
	python3 scripts/check_spares.py $(SPARE_CASE)/case.def --table $(SPARE_CASE)/case_spares.csv
	python3 scripts/check_spares.py $(SPARE_CASE)/case.def --table $(SPARE_CASE)/case_spares.csv \
	  --remove-group g01 $(SPARE_CASE)/removed.def > /dev/null
	if python3 scripts/check_spares.py $(SPARE_CASE)/removed.def --table $(SPARE_CASE)/case_spares.csv \
	  > $(SPARE_CASE)/removed.log 2>&1; then \
	  echo "spare-check passed the case with group g01 removed"; exit 1; fi
	grep -m 3 "FAIL" $(SPARE_CASE)/removed.log
	@echo "spare-check failed on the case with group g01 removed, as it must"

# Hold ends under +2 ps at SS and FF on release 1.2 and on release 1.3, from
# the sign-off runs of both. The script must fail where the ends of release
# 1.2 stand on both sides.
.PHONY: hold-ends hold-ends-selftest
HOLD_BEFORE  ?= $(GRADE_SIGNOFF)
HOLD_AFTER   ?= $(SPARE_SIGNOFF)
HOLD_RELEASE ?= 1.3
HOLD_START   ?= 1.2

hold-ends:
	python3 scripts/hold_ends.py --before $(HOLD_BEFORE) --after $(HOLD_AFTER) \
	  --title "Hold Ends of Release $(HOLD_RELEASE)" \
	  --note "Release $(HOLD_START) (before) against release $(HOLD_RELEASE) (after), $(RECORD_NOTE)." \
	  --rst runs/hold_ends_$(HOLD_RELEASE).rst

hold-ends-selftest:
	mkdir -p $(SPARE_BUILD)/selftest
	if python3 scripts/hold_ends.py --before $(GRADE_SIGNOFF) --after $(GRADE_SIGNOFF) \
	  --rst $(SPARE_BUILD)/selftest/hold_ends.rst > $(SPARE_BUILD)/selftest/hold_ends.log 2>&1; then \
	  echo "hold_ends passed release 1.2, whose ends stand under 2 ps"; exit 1; fi
	grep "FAIL" $(SPARE_BUILD)/selftest/hold_ends.log
	@echo "hold_ends failed on release 1.2 against itself, as it must"

# The floorplan check and the scan count pass unused spare flops only by name:
# with group g20 left out of the table, its two flops must fail both
.PHONY: spare-names-selftest
spare-names-selftest:
	mkdir -p $(SPARE_BUILD)/selftest
	grep -v '^spare_g20_' $(SPARE_CELLS) > $(SPARE_BUILD)/selftest/table_without_g20.csv
	if $(SPARE_MAKE) check-floorplan-def CHECK_DEF=$(abspath $(SPARE_LAYOUT))/final.def \
	  CHECK_SPARES=$(abspath $(SPARE_BUILD))/selftest/table_without_g20.csv \
	  > $(SPARE_BUILD)/selftest/floorplan_without_g20.log 2>&1; then \
	  echo "check-floorplan passed the flops of group g20 unnamed"; exit 1; fi
	grep "FAIL" $(SPARE_BUILD)/selftest/floorplan_without_g20.log
	if python3 tests/scan/scan_chains.py count $(SPARE_LAYOUT)/final.v \
	  --spares $(SPARE_BUILD)/selftest/table_without_g20.csv > /dev/null 2> $(SPARE_BUILD)/selftest/scan_without_g20.log; then \
	  echo "scan_chains.py counted the flops of group g20 unnamed"; exit 1; fi
	grep "spare_g20" $(SPARE_BUILD)/selftest/scan_without_g20.log
	@echo "both checks failed on the flops of group g20 left out of the table, as they must"
