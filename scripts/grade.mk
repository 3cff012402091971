# =============================================================================
# grade.mk : release 1.2, the 1.1 GHz speed grade
# =============================================================================

# Release 1.2 is a new layout of the release 1.1 function with the core clock
# at 909 ps. Its sources, netlist, layout and sign-off live under GRADE_BUILD,
# and every rule of releases 1.0 and 1.1 is reused there with the period set.
GRADE_PERIOD_PS = 909
GRADE_BUILD     = $(BUILD)/grade
GRADE_SOURCE    = $(GRADE_BUILD)/src
GRADE_RTL       = $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))
GRADE_NETLIST   = $(GRADE_BUILD)/synth/avesta_edr.v
GRADE_LAYOUT    = $(GRADE_BUILD)/layout
GRADE_CONFIG    = signoff/avesta_edr_1g1.toml
GRADE_SIGNOFF   = $(BUILD)/signoff/avesta_edr_1g1
GRADE_FLOW      = flow/config.mk
GRADE_PATCH     = $(wildcard eco/speed_grade.patch)

GRADE_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(GRADE_RTL)" \
               $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_CONFIG=$(GRADE_FLOW)

# -----------------------------------------------------------------------------
# Sources and synthesis
# -----------------------------------------------------------------------------

# The sources of release 1.1 with the grade's own change applied after it
$(GRADE_SOURCE)/patched: $(ECO_SOURCE)/patched $(GRADE_PATCH)
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(GRADE_SOURCE)/
	$(if $(GRADE_PATCH),patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(GRADE_PATCH))
	touch $@

$(GRADE_NETLIST): $(GRADE_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(GRADE_MAKE) synth

.PHONY: grade-source grade-synth
grade-source: $(GRADE_SOURCE)/patched
grade-synth: $(GRADE_NETLIST)

# The grade's bench runs with the gather's and stripe control's internal
# checks bound into its RTL
.PHONY: grade-internal-checks
grade-internal-checks: $(GRADE_SOURCE)/patched
	$(GRADE_MAKE) internal-checks BENCH_DESIGN=eco/design_1g1.json

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Placement alone, for continuous integration and for judging a change
.PHONY: grade-place grade-layout
grade-place: $(GRADE_NETLIST)
	$(GRADE_MAKE) place

# The whole layout, then the ECO stage on sign-off's parasitics of it
grade-layout: $(GRADE_NETLIST)
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run grade-layout with BUILD=build"; exit 1; fi
	$(GRADE_MAKE) final
	signoff run $(GRADE_CONFIG) --only parasitics --out $(GRADE_BUILD)/signoff/eco -j $(PNR_CORES) \
	  > $(GRADE_BUILD)/extract.log 2>&1 || { tail -n 20 $(GRADE_BUILD)/extract.log; exit 1; }
	$(GRADE_MAKE) eco

# -----------------------------------------------------------------------------
# Sign-off of release 1.2
# -----------------------------------------------------------------------------

# The grade's own sign-off and the project's scripts on its layout, each
# reading the files of release 1.2 by name. Its clock arrivals are compared
# with release 1.1's report at the same corner, which is made first where
# release 1.1's scripts have not made it.
GRADE_REFERENCE = $(LAYOUT)/reports/clock_limited

.PHONY: signoff-grade
signoff-grade:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) grade-layout
	status=0; \
	signoff run $(GRADE_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) grade-scripts || status=1; \
	exit $$status

$(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt: $(ECO_LAYOUT)/final.def
	$(ECO_MAKE) clock-report CLOCK_STAGE=limited CLOCK_DEF=$(ECO_LAYOUT)/final.def

.PHONY: grade-scripts
grade-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "internal-checks BENCH_DESIGN=eco/design_1g1.json" \
	            "scan-shift SCAN_NETLIST=$(GRADE_LAYOUT)/routed.v" reset-x \
	            "clock-report CLOCK_REFERENCE=$(GRADE_REFERENCE)" check-floorplan \
	            "stage-table REPORT_SIGNOFF=$(GRADE_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_1.2.rst" \
	            "clone-record REPORT_SIGNOFF=$(GRADE_SIGNOFF) CLONE_OUTPUT=$(abspath runs/clone_record_1.2.rst)" \
	            "hold-table HOLD_PARASITICS=$(GRADE_SIGNOFF)/parasitics HOLD_RST=runs/hold_buffers_1.2.rst"; do \
	  echo "== $$step"; \
	  $(GRADE_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(GRADE_LAYOUT)/final.def || status=1; \
	exit $$status

# The comparison of mean arrivals must fail against a reference whose means
# lie 11 ps away from the layout's own
GRADE_SELFTEST = $(GRADE_LAYOUT)/selftest

.PHONY: grade-clock-selftest
grade-clock-selftest: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	mkdir -p $(GRADE_SELFTEST)
	for corner in SS FF; do \
	  awk '/^  mean of (registers|[0-9]+ port registers) / { n = $$(NF-1); sub(n " ps", sprintf("%.1f ps", n + 11.0)) } { print }' \
	    $(GRADE_REFERENCE)_$$corner.rpt > $(GRADE_SELFTEST)/shifted_$$corner.rpt; \
	done
	if $(GRADE_MAKE) clock-report CLOCK_REFERENCE=$(abspath $(GRADE_SELFTEST))/shifted \
	  > $(GRADE_SELFTEST)/shifted.log 2>&1; then \
	  echo "clock-report passed a reference shifted by 11 ps"; exit 1; fi
	grep "shift of .*FAIL" $(GRADE_SELFTEST)/shifted.log
	@echo "clock-report failed against the shifted reference, as it must"

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The layout of release 1.2, drawn from its GDS as release 1.1's is. Every
# cell is new in a new layout, so none is marked: the DEF is its own start.
.PHONY: grade-picture
grade-picture: $(GRADE_LAYOUT)/layout.png

$(GRADE_LAYOUT)/layout.png: $(GRADE_LAYOUT)/final.gds $(GRADE_LAYOUT)/final.def flow/change_picture.py
	klayout -zz -r flow/change_picture.py -rd gds_in=$(GRADE_LAYOUT)/final.gds \
	  -rd def_start=$(GRADE_LAYOUT)/final.def -rd def_final=$(GRADE_LAYOUT)/final.def \
	  -rd marked=$(GRADE_BUILD)/unmarked.gds -rd png_out=$@
