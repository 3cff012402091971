# =============================================================================
# drop.mk : releases 1.5 and 2.1, errors acted on from the next edge
# =============================================================================

# Releases 1.5 and 2.1 are releases 1.4 and 2.0 with the stream and fill
# errors passed between the stripe sequencer and the fill controllers in the
# clock of the error, and the fill windows judged at their closing read
# (eco/drop_timing.patch). Both are new layouts of the patched sources at
# 909 ps: release 1.5 by the flow of release 1.2 in the die of release 1.4,
# with spare groups placed after routing as in release 1.3, and release 2.1
# by the flow of release 2.0. The metal-only change that was tried first
# (flow/drop_timing_eco.tcl) missed setup by 87.7 ps and is not built here.
DROP_BUILD   = $(BUILD)/drop
DROP_SOURCE  = $(DROP_BUILD)/src
DROP_RTL     = $(addprefix $(DROP_SOURCE)/,$(RTL_FILES))
DROP_NETLIST = $(DROP_BUILD)/synth/avesta_edr.v
DROP_LAYOUT  = $(DROP_BUILD)/layout
DROP_CONFIG  = signoff/avesta_edr_drop.toml
DROP_SIGNOFF = $(BUILD)/signoff/avesta_edr_drop
DROP_PATCH   = eco/drop_timing.patch
DROP_DESIGN  = eco/design_drop.json
DROP_SPARES  = flow/drop_spare_cells.csv

DROP_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(DROP_RTL)" \
              $(MAKE) --no-print-directory BUILD=$(DROP_BUILD) FLOW_CONFIG=$(GRADE_FLOW)

# -----------------------------------------------------------------------------
# Sources and synthesis
# -----------------------------------------------------------------------------

# The sources of release 1.4 with the change applied after them
$(DROP_SOURCE)/patched: $(METAL_SOURCE)/patched $(DROP_PATCH)
	rm -rf $(DROP_SOURCE)
	mkdir -p $(DROP_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(DROP_SOURCE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(DROP_SOURCE) < $(DROP_PATCH)
	touch $@

$(DROP_NETLIST): $(DROP_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(DROP_MAKE) synth

.PHONY: drop-source drop-synth drop-internal-checks
drop-source: $(DROP_SOURCE)/patched
drop-synth: $(DROP_NETLIST)

# The bench of releases 1.5 and 2.1 at 909 ps with the internal checks bound.
# The patch moves the first-read flags to the edge of the read, and the read
# flag check with them.
DROP_CHECKS = $(DROP_SOURCE)/tb/edr_internal_checks.sv

drop-internal-checks: $(DROP_SOURCE)/patched
	$(DROP_MAKE) internal-checks BENCH_DESIGN=$(DROP_DESIGN) CHECKS_FILE=$(DROP_CHECKS)

# -----------------------------------------------------------------------------
# Release 1.5 layout
# -----------------------------------------------------------------------------

# The flow of release 1.2 with its ECO stage on sign-off's parasitics. The
# sign-off configuration judges the layout with spares, so the stage variable
# points it at the layout before them. A second ECO round would reroute what
# the first left near the margin, so the stage runs once for each final
# layout: eco.done holds the checksum of the DEF that it wrote.
.PHONY: drop-base
drop-base: $(DROP_NETLIST)
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run drop-base with BUILD=build"; exit 1; fi
	$(DROP_MAKE) final
	@if [ "$$(sha256sum $(DROP_LAYOUT)/final.def | cut -c1-64)" = "$$(cat $(DROP_LAYOUT)/eco.done 2>/dev/null)" ]; then \
	  echo "ECO stage: $(DROP_LAYOUT)/final.def is the stage's own result"; exit 0; fi; \
	signoff run $(DROP_CONFIG) -D stage=layout --only parasitics --out $(DROP_BUILD)/signoff/eco \
	  -j $(PNR_CORES) > $(DROP_BUILD)/extract.log 2>&1 || { tail -n 20 $(DROP_BUILD)/extract.log; exit 1; }; \
	$(DROP_MAKE) eco ECO_PARASITICS=$(DROP_BUILD)/signoff/eco/parasitics && \
	sha256sum $(DROP_LAYOUT)/final.def | cut -c1-64 > $(DROP_LAYOUT)/eco.done

# Spare groups planned from the final DEF of the new layout, as for release
# 1.3. The plan must equal the committed tables, of which the spare stage
# reads the cells.
DROP_SPARE_OVERRIDES = GRADE_LAYOUT=$(DROP_LAYOUT) SPARE_BUILD=$(DROP_BUILD)/spare \
                       SPARE_CELLS=$(DROP_SPARES) SPARE_CONFIG=$(DROP_CONFIG)

.PHONY: drop-spare-plan drop-layout
drop-spare-plan:
	mkdir -p $(DROP_BUILD)/plan
	python3 flow/spare_plan.py $(DROP_LAYOUT)/final.def --lef $(SPARE_LEFS) --release 1.5 \
	  --cells $(DROP_BUILD)/plan/spare_cells.csv --table $(DROP_BUILD)/plan/spare_table.rst
	cmp $(DROP_BUILD)/plan/spare_cells.csv $(DROP_SPARES)
	cmp $(DROP_BUILD)/plan/spare_table.rst doc/spare_table_1_5.rst

# The spare stage on the layout that drop-base left
drop-layout:
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-spare-plan
	$(MAKE) --no-print-directory BUILD=$(BUILD) spare-layout $(DROP_SPARE_OVERRIDES)

# -----------------------------------------------------------------------------
# Release 2.1 layout
# -----------------------------------------------------------------------------

# The outline, hooks and settings of release 2.0 with the patched sources,
# then the two ECO rounds of release 2.0 on sign-off's parasitics, once for
# each final layout as for release 1.5
COMPACT_DROP_BUILD   = $(BUILD)/compact_drop
COMPACT_DROP_NETLIST = $(COMPACT_DROP_BUILD)/synth/avesta_edr.v
COMPACT_DROP_LAYOUT  = $(COMPACT_DROP_BUILD)/layout
COMPACT_DROP_RESULTS = $(abspath $(COMPACT_DROP_LAYOUT))/flow/results/asap7/avesta_edr/base
COMPACT_DROP_CONFIG  = signoff/avesta_edr_compact_drop.toml
COMPACT_DROP_SIGNOFF = $(BUILD)/signoff/avesta_edr_compact_drop

COMPACT_DROP_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(DROP_RTL)" \
                      $(MAKE) --no-print-directory BUILD=$(COMPACT_DROP_BUILD) FLOW_CONFIG=$(COMPACT_FLOW) \
                      $(COMPACT_HOOKS)

$(COMPACT_DROP_NETLIST): $(DROP_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(COMPACT_DROP_MAKE) synth

.PHONY: compact-drop-synth compact-drop-layout compact-drop-eco-round compact-drop-spare-table
compact-drop-synth: $(COMPACT_DROP_NETLIST)

compact-drop-layout: $(COMPACT_DROP_NETLIST)
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run compact-drop-layout with BUILD=build"; exit 1; fi
	$(COMPACT_DROP_MAKE) final
	@if [ "$$(sha256sum $(COMPACT_DROP_LAYOUT)/final.def | cut -c1-64)" = "$$(cat $(COMPACT_DROP_LAYOUT)/eco.done 2>/dev/null)" ]; then \
	  echo "ECO rounds: $(COMPACT_DROP_LAYOUT)/final.def is their own result"; exit 0; fi; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-drop-eco-round ROUND=1 && \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-drop-eco-round ROUND=2 && \
	sha256sum $(COMPACT_DROP_LAYOUT)/final.def | cut -c1-64 > $(COMPACT_DROP_LAYOUT)/eco.done

compact-drop-eco-round:
	signoff run $(COMPACT_DROP_CONFIG) --only parasitics --out $(COMPACT_DROP_BUILD)/signoff/eco -j $(PNR_CORES) \
	  > $(COMPACT_DROP_BUILD)/extract_$(ROUND).log 2>&1 || { tail -n 20 $(COMPACT_DROP_BUILD)/extract_$(ROUND).log; exit 1; }
	$(COMPACT_DROP_MAKE) eco

# The spare groups are placed on the floorplan before any logic cell, so they
# are those of release 2.0
compact-drop-spare-table: $(COMPACT_DROP_NETLIST)
	$(COMPACT_DROP_MAKE) floorplan
	cmp $(COMPACT_DROP_RESULTS)/spare_cells.csv $(COMPACT_SPARES)

# -----------------------------------------------------------------------------
# Sign-off of release 1.5
# -----------------------------------------------------------------------------

DROP_SPARE_LAYOUT = $(DROP_BUILD)/spare/layout
DROP_SPARE_MAKE   = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(DROP_RTL)" \
                      $(MAKE) --no-print-directory BUILD=$(DROP_BUILD)/spare FLOW_CONFIG=$(GRADE_FLOW) \
                      SYNTH_DIR=$(DROP_BUILD)/synth $(call KEEP_FINAL,$(DROP_SPARE_LAYOUT))

.PHONY: signoff-drop drop-scripts
signoff-drop:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-base
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-layout
	status=0; \
	signoff run $(DROP_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-scripts || status=1; \
	exit $$status

# The project's scripts on the layout with spares. Its clock arrivals are
# compared with release 1.1's report at the same corner. The clone record and
# the hold-buffer table need the stages of a flow layout, so they read the
# layout before the spares with sign-off's timing of it; the spare stage
# clones nothing, and its repair adds the hold buffers of its two rounds.
# That layout still misses hold by about 1 ps until the spare stage repairs
# it, so the timing run's verdict is shown and not judged; the clone record
# and the table check that it timed that very DEF.
drop-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "internal-checks BENCH_DESIGN=$(DROP_DESIGN) CHECKS_FILE=$(DROP_CHECKS)" \
	            "scan-shift SCAN_NETLIST=$(DROP_SPARE_LAYOUT)/final.v SCAN_SPARES=$(abspath $(DROP_SPARES))" \
	            reset-x \
	            "clock-report CLOCK_REFERENCE=$(abspath $(GRADE_REFERENCE))" \
	            "check-floorplan-def CHECK_DEF=$(abspath $(DROP_SPARE_LAYOUT))/final.def CHECK_SPARES=$(abspath $(DROP_SPARES))" \
	            "stage-table REPORT_SIGNOFF=$(DROP_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_1.5.rst STAGE_MAP=$(abspath scripts/stage_map_drop.tcl)" \
	            ; do \
	  echo "== $$step"; \
	  $(DROP_SPARE_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== sign-off timing of the layout before the spares"; \
	signoff run $(DROP_CONFIG) -D stage=layout --only parasitics,slack --out $(DROP_BUILD)/signoff/base \
	  -j $(PNR_CORES) > $(DROP_BUILD)/signoff_base.log 2>&1; \
	grep "^SIGNOFF" $(DROP_BUILD)/signoff_base.log || status=1; \
	for step in "clone-record REPORT_SIGNOFF=$(DROP_BUILD)/signoff/base CLONE_OUTPUT=$(abspath runs/clone_record_1.5.rst)" \
	            "hold-table HOLD_PARASITICS=$(DROP_BUILD)/signoff/base/parasitics HOLD_RST=runs/hold_buffers_1.5.rst"; do \
	  echo "== $$step"; \
	  $(DROP_MAKE) $(call KEEP_FINAL,$(DROP_LAYOUT)) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== equivalence of the final netlist"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-final-equivalence || status=1; \
	echo "== spare groups"; \
	python3 scripts/check_spares.py $(DROP_SPARE_LAYOUT)/final.def --table $(DROP_SPARES) --lef $(SPARE_LEFS) || status=1; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(DROP_SPARE_LAYOUT)/final.def || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off of release 2.1
# -----------------------------------------------------------------------------

COMPACT_DROP_SCRIPT_MAKE = $(COMPACT_DROP_MAKE) $(call KEEP_FINAL,$(COMPACT_DROP_LAYOUT))

.PHONY: signoff-compact-drop compact-drop-scripts
signoff-compact-drop:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-drop-layout
	status=0; \
	signoff run $(COMPACT_DROP_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-drop-scripts || status=1; \
	exit $$status

compact-drop-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "internal-checks BENCH_DESIGN=$(DROP_DESIGN) CHECKS_FILE=$(DROP_CHECKS)" \
	            "scan-shift SCAN_NETLIST=$(COMPACT_DROP_SIGNOFF)/layout/final.v SCAN_SPARES=$(abspath $(COMPACT_SPARES))" \
	            reset-x \
	            "clock-report CLOCK_REFERENCE=$(abspath $(GRADE_REFERENCE))" \
	            "check-floorplan-def CHECK_DEF=$(abspath $(COMPACT_DROP_LAYOUT))/final.def CHECK_SPARES=$(abspath $(COMPACT_SPARES))" \
	            "stage-table REPORT_SIGNOFF=$(COMPACT_DROP_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_2.1.rst STAGE_MAP=$(abspath scripts/stage_map_drop.tcl)" \
	            "clone-record REPORT_SIGNOFF=$(COMPACT_DROP_SIGNOFF) CLONE_OUTPUT=$(abspath runs/clone_record_2.1.rst)" \
	            "hold-table HOLD_PARASITICS=$(COMPACT_DROP_SIGNOFF)/parasitics HOLD_RST=runs/hold_buffers_2.1.rst"; do \
	  echo "== $$step"; \
	  $(COMPACT_DROP_SCRIPT_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== equivalence of the final netlist"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-drop-final-equivalence || status=1; \
	echo "== spare groups"; \
	python3 scripts/check_spares.py $(COMPACT_DROP_LAYOUT)/final.def --table $(COMPACT_SPARES) --lef $(SPARE_LEFS) || status=1; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(COMPACT_DROP_LAYOUT)/final.def || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Both layouts through global placement with the flow checks, and the
# equivalence of the placed netlists with the patched sources
.PHONY: drop-ci-flow drop-equivalence compact-drop-ci-flow compact-drop-equivalence
drop-ci-flow: $(DROP_NETLIST)
	$(DROP_MAKE) ci-flow

drop-equivalence: $(DROP_NETLIST)
	$(DROP_MAKE) equivalence NETLIST=$(DROP_LAYOUT)/global.v

compact-drop-ci-flow: $(COMPACT_DROP_NETLIST)
	$(COMPACT_DROP_MAKE) ci-flow

compact-drop-equivalence: $(COMPACT_DROP_NETLIST)
	$(COMPACT_DROP_MAKE) equivalence NETLIST=$(COMPACT_DROP_LAYOUT)/global.v

# The netlists that sign-off writes from both final layouts, spares included,
# against the patched sources. Sign-off's comparison of the layout with the
# RTL leaves some of the blender's product bits to random cycles, and this
# proof covers every point.
.PHONY: drop-final-equivalence compact-drop-final-equivalence
drop-final-equivalence: $(DROP_NETLIST)
	$(DROP_MAKE) equivalence NETLIST=$(abspath $(DROP_SIGNOFF))/layout/final.v

compact-drop-final-equivalence: $(COMPACT_DROP_NETLIST)
	$(COMPACT_DROP_MAKE) equivalence NETLIST=$(abspath $(COMPACT_DROP_SIGNOFF))/layout/final.v

# The proof must fail on a copy of release 1.5's netlist in which one
# inverter of the stripe sequencer has become a buffer
DROP_EQ_SELFTEST = $(DROP_BUILD)/selftest/final_buffer.v

.PHONY: drop-final-equivalence-selftest
drop-final-equivalence-selftest: $(DROP_NETLIST)
	mkdir -p $(DROP_BUILD)/selftest
	sed 's/^ INVx1_ASAP7_75t_L \\u_line_buffer.u_control._280_ / BUFx2_ASAP7_75t_L \\u_line_buffer.u_control._280_ /' \
	  $(DROP_SIGNOFF)/layout/final.v > $(DROP_EQ_SELFTEST)
	if cmp -s $(DROP_SIGNOFF)/layout/final.v $(DROP_EQ_SELFTEST); then \
	  echo "the netlist has no inverter u_line_buffer.u_control._280_ to alter"; exit 1; fi
	diff $(DROP_SIGNOFF)/layout/final.v $(DROP_EQ_SELFTEST) || true
	if $(DROP_MAKE) equivalence NETLIST=$(abspath $(DROP_EQ_SELFTEST)) > $(DROP_BUILD)/selftest/equivalence.log 2>&1; then \
	  echo "equivalence passed a netlist with an inverter made a buffer"; exit 1; fi
	tail -n 2 $(DROP_BUILD)/selftest/equivalence.log | cut -c1-300
	@echo "equivalence failed on the altered netlist, as it must"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views of releases 1.5 and 2.1 are built and checked by the targets of
# views 1.4.1, each on its layout and its sign-off run, with the release in
# the name of every file and Liberty library
DROP_VIEWS = BUILD=$(BUILD) HANDOFF=$(DROP_BUILD)/handoff HANDOFF_WORK=$(DROP_BUILD)/handoff_work \
             HANDOFF_DEF=$(DROP_SPARE_LAYOUT)/final.def HANDOFF_SIGNOFF=$(DROP_SIGNOFF) \
             HANDOFF_PERIOD_PS=$(GRADE_PERIOD_PS) HANDOFF_STEM=avesta_edr_1_5 \
             WORK=$(abspath $(DROP_BUILD))/handoff_work/flow

COMPACT_DROP_VIEWS = BUILD=$(BUILD) HANDOFF=$(COMPACT_DROP_BUILD)/handoff \
                     HANDOFF_WORK=$(COMPACT_DROP_BUILD)/handoff_work \
                     HANDOFF_DEF=$(COMPACT_DROP_LAYOUT)/final.def HANDOFF_SIGNOFF=$(COMPACT_DROP_SIGNOFF) \
                     HANDOFF_PERIOD_PS=$(GRADE_PERIOD_PS) HANDOFF_STEM=avesta_edr_2_1 \
                     WORK=$(abspath $(COMPACT_DROP_BUILD))/handoff_work/flow

.PHONY: drop-handoff drop-check-views compact-drop-handoff compact-drop-check-views
.PHONY: drop-check-views-selftest compact-drop-check-views-selftest
drop-handoff:
	$(MAKE) --no-print-directory $(DROP_VIEWS) handoff

drop-check-views:
	$(MAKE) --no-print-directory $(DROP_VIEWS) check-views

compact-drop-handoff:
	$(MAKE) --no-print-directory $(COMPACT_DROP_VIEWS) handoff

compact-drop-check-views:
	$(MAKE) --no-print-directory $(COMPACT_DROP_VIEWS) check-views

# The view check must fail on altered copies of each release's views, as it
# does for views 1.4.1
drop-check-views-selftest:
	$(MAKE) --no-print-directory $(DROP_VIEWS) check-views-selftest

compact-drop-check-views-selftest:
	$(MAKE) --no-print-directory $(COMPACT_DROP_VIEWS) check-views-selftest

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# Final DEF and GDS checksums of releases 1.5 and 2.1, recorded at their
# release. The GDS is compared with the stream writer's dates zeroed.
RELEASE_1_5_DEF ?= 9b5d504d964d07ad0b7f8e297ff1703c9f5fa9cd69921f89abd76b1b159aa60c
RELEASE_1_5_GDS ?= 7c87ae0429e21a3a80d0493f61d816b4b3433ac624c9484105f13fd39e6ee163
RELEASE_2_1_DEF ?= 13833f74c390a938c0f85cf6e385a62d5dcb3aafc5e396d5be5ce726a44a9c15
RELEASE_2_1_GDS ?= 572662cf791e30331b449c5bbf46b325aeef7017c4b11910dee584b99b8b1253

# RELEASE_1_5_FILE names another copy of release 1.5's DEF, for the self-test
RELEASE_1_5_FILE ?= $(DROP_SPARE_LAYOUT)/final.def

.PHONY: drop-release-layouts drop-release-layouts-selftest
drop-release-layouts:
	@status=0; \
	for entry in "1.5 $(RELEASE_1_5_FILE) $(RELEASE_1_5_DEF)" "1.5 $(DROP_SPARE_LAYOUT)/final.gds $(RELEASE_1_5_GDS)" \
	             "2.1 $(COMPACT_DROP_LAYOUT)/final.def $(RELEASE_2_1_DEF)" "2.1 $(COMPACT_DROP_LAYOUT)/final.gds $(RELEASE_2_1_GDS)"; do \
	  set -- $$entry; \
	  case $$2 in \
	    *.gds) built=$$(python3 scripts/gds_digest.py $$2 2>/dev/null);; \
	    *)     built=$$(sha256sum $$2 2>/dev/null | cut -c1-64);; \
	  esac; \
	  if [ "$$built" = "$$3" ]; then echo "release $$1: $$2 sha256 $$(echo $$3 | cut -c1-16), as released"; \
	  else echo "FAIL  release $$1: $$2 sha256 $${built:-missing}, released $$3"; status=1; fi; \
	done; exit $$status

# The comparison must fail on a copy of release 1.5's DEF in which one spare
# cell stands one site (54 nm) further east
drop-release-layouts-selftest:
	mkdir -p $(DROP_BUILD)/selftest
	awk '/^ *- spare_g20_inv / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(DROP_SPARE_LAYOUT)/final.def > $(DROP_BUILD)/selftest/spare_moved.def
	diff $(DROP_SPARE_LAYOUT)/final.def $(DROP_BUILD)/selftest/spare_moved.def || true
	if $(MAKE) --no-print-directory BUILD=$(BUILD) drop-release-layouts \
	  RELEASE_1_5_FILE=$(DROP_BUILD)/selftest/spare_moved.def > $(DROP_BUILD)/selftest/spare_moved.log 2>&1; then \
	  echo "drop-release-layouts passed a DEF with a spare moved by one site"; exit 1; fi
	grep "FAIL" $(DROP_BUILD)/selftest/spare_moved.log
	@echo "drop-release-layouts failed on the moved spare, as it must"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Both final layouts drawn from their DEFs as release 1.4's is, with their
# spare groups in blue, copied to doc/pictures
.PHONY: drop-pictures
drop-pictures:
	$(DROP_SPARE_MAKE) picture-final PICTURE_WIDTH=900
	klayout -zz -r flow/spare_picture.py -rd def_in=$(DROP_SPARE_LAYOUT)/final.def -rd cells=$(DROP_SPARES) \
	  -rd png_out=$(abspath $(DROP_SPARE_LAYOUT))/spares.png
	$(COMPACT_DROP_SCRIPT_MAKE) picture-final PICTURE_WIDTH=900
	klayout -zz -r flow/spare_picture.py -rd def_in=$(COMPACT_DROP_LAYOUT)/final.def -rd cells=$(COMPACT_SPARES) \
	  -rd png_out=$(abspath $(COMPACT_DROP_LAYOUT))/spares.png
	cp $(DROP_SPARE_LAYOUT)/final.png doc/pictures/release_1_5.png
	cp $(DROP_SPARE_LAYOUT)/spares.png doc/pictures/spares_1_5.png
	cp $(COMPACT_DROP_LAYOUT)/final.png doc/pictures/release_2_1.png
	cp $(COMPACT_DROP_LAYOUT)/spares.png doc/pictures/spares_2_1.png
