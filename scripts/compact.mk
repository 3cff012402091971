# =============================================================================
# compact.mk : release 2.0, the compact derivative of release 1.4
# =============================================================================

# Release 2.0 is a new layout of the release 1.4 function at 909 ps in a die
# of at most 80 % of the released one. It takes the sources of release 1.4
# (METAL_SOURCE) and has its own flow settings and first-stage hooks. Its
# netlist, layout and sign-off live under COMPACT_BUILD.
COMPACT_BUILD   = $(BUILD)/compact
COMPACT_NETLIST = $(COMPACT_BUILD)/synth/avesta_edr.v
COMPACT_LAYOUT  = $(COMPACT_BUILD)/layout
COMPACT_RESULTS = $(abspath $(COMPACT_LAYOUT))/flow/results/asap7/avesta_edr/base
COMPACT_CONFIG  = signoff/avesta_edr_compact.toml
COMPACT_SIGNOFF = $(BUILD)/signoff/avesta_edr_compact
COMPACT_FLOW    = flow/compact/config.mk
COMPACT_SPARES  = flow/compact/spare_cells.csv

COMPACT_HOOKS = FLOORPLAN_SCRIPTS="flow/compact/floorplan.tcl flow/scan_swap.tcl flow/compact/macros.tcl flow/compact/pins.tcl" \
                PDN_SCRIPTS="flow/compact/pdn.tcl flow/compact/spares.tcl" \
                GLOBAL_SCRIPTS="flow/write_views.tcl flow/compact/scan_chains.tcl flow/scan_stitch.tcl" \
                CHECK_FLOORPLAN_TCL=scripts/check_floorplan_compact.tcl

COMPACT_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(METAL_RTL)" \
                 $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_FLOW) $(COMPACT_HOOKS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The release 1.4 sources, synthesized at 909 ps
$(COMPACT_NETLIST): $(METAL_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(COMPACT_MAKE) synth

.PHONY: compact-synth
compact-synth: $(COMPACT_NETLIST)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

.PHONY: compact-floorplan compact-place
compact-floorplan: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) place

# Placed timing from estimated wires, and the placed picture
.PHONY: compact-timing-placed compact-picture
compact-timing-placed: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) timing-placed

compact-picture: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) picture

# The whole layout, then two rounds of the ECO stage, each on sign-off's
# parasitics of the final DEF before it. The first round's rerouted nets left
# one hold end at +0.87 ps at FF by sign-off (run 022), so a second round
# repairs what the first one's wires took back.
.PHONY: compact-final compact-layout compact-eco-round
compact-final: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) final

compact-layout: $(COMPACT_NETLIST)
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run compact-layout with BUILD=build"; exit 1; fi
	$(COMPACT_MAKE) final
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-eco-round ROUND=1
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-eco-round ROUND=2

compact-eco-round:
	signoff run $(COMPACT_CONFIG) --only parasitics --out $(COMPACT_BUILD)/signoff/eco -j $(PNR_CORES) \
	  > $(COMPACT_BUILD)/extract_$(ROUND).log 2>&1 || { tail -n 20 $(COMPACT_BUILD)/extract_$(ROUND).log; exit 1; }
	$(COMPACT_MAKE) eco

# Stage reports of the tree and the routed layout
.PHONY: compact-reports
compact-reports: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) cts route

# -----------------------------------------------------------------------------
# Floorplan, scan and spare table
# -----------------------------------------------------------------------------

# Floorplan and scan check of the placed layout against the derivative's own
# targets, with the fixed spares passed by name
.PHONY: compact-check-floorplan compact-check-floorplan-selftest compact-spare-table
compact-check-floorplan: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) place
	$(COMPACT_MAKE) check-floorplan-def CHECK_DEF=$(COMPACT_LAYOUT)/placed.def CHECK_SPARES=$(COMPACT_SPARES)

# The check must fail on a copy of the placed layout in which the lower pair
# of the next frame stands one row (0.27 um) higher, off the macro grid
compact-check-floorplan-selftest: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) place
	mkdir -p $(COMPACT_LAYOUT)/selftest
	awk '/^ *- u_gather.u_next.bank\\\[[23]\\\].u_sram.u_macro / { moved = 1 } \
	     moved && /FIRM|PLACED|FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) += 270; break }; moved = 0 } \
	     { print }' $(COMPACT_LAYOUT)/placed.def > $(COMPACT_LAYOUT)/selftest/bank_moved.def
	diff $(COMPACT_LAYOUT)/placed.def $(COMPACT_LAYOUT)/selftest/bank_moved.def | head -n 8 || true
	if $(COMPACT_MAKE) check-floorplan-def CHECK_DEF=$(abspath $(COMPACT_LAYOUT))/selftest/bank_moved.def \
	  CHECK_SPARES=$(COMPACT_SPARES) > $(COMPACT_LAYOUT)/selftest/bank_moved.log 2>&1; then \
	  echo "the floorplan check passed a bank moved off the macro grid"; exit 1; fi
	grep "FAIL" $(COMPACT_LAYOUT)/selftest/bank_moved.log
	@echo "the floorplan check failed on the moved bank, as it must"

# The spare table that the grid stage wrote must be the committed one
compact-spare-table: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) floorplan
	cmp $(COMPACT_RESULTS)/spare_cells.csv $(COMPACT_SPARES)

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Insertion, skew, port registers and the mean arrivals against release 1.1
# at SS and FF, on the DEF of COMPACT_CLOCK_STAGE
COMPACT_CLOCK_STAGE ?= final

.PHONY: compact-clock-report
compact-clock-report: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	$(COMPACT_MAKE) clock-report CLOCK_STAGE=$(COMPACT_CLOCK_STAGE) CLOCK_REFERENCE=$(abspath $(GRADE_REFERENCE))

# -----------------------------------------------------------------------------
# Sign-off of release 2.0
# -----------------------------------------------------------------------------

# The derivative's own sign-off and the project's scripts on its layout
.PHONY: signoff-compact
signoff-compact:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-layout
	status=0; \
	signoff run $(COMPACT_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-scripts || status=1; \
	exit $$status

# Each step reads the files of release 2.0 by name. Its clock arrivals are
# compared with release 1.1's report at the same corner.
.PHONY: compact-scripts
compact-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "internal-checks BENCH_DESIGN=eco/design_metal.json" \
	            "scan-shift SCAN_NETLIST=$(COMPACT_SIGNOFF)/layout/final.v SCAN_SPARES=$(abspath $(COMPACT_SPARES))" reset-x \
	            "clock-report CLOCK_REFERENCE=$(abspath $(GRADE_REFERENCE))" \
	            "check-floorplan-def CHECK_DEF=$(abspath $(COMPACT_LAYOUT))/final.def CHECK_SPARES=$(abspath $(COMPACT_SPARES))" \
	            "stage-table REPORT_SIGNOFF=$(COMPACT_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_2.0.rst" \
	            "clone-record REPORT_SIGNOFF=$(COMPACT_SIGNOFF) CLONE_OUTPUT=$(abspath runs/clone_record_2.0.rst)" \
	            "hold-table HOLD_PARASITICS=$(COMPACT_SIGNOFF)/parasitics HOLD_RST=runs/hold_buffers_2.0.rst"; do \
	  echo "== $$step"; \
	  $(COMPACT_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== spare groups"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) compact-spare-check || status=1; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(COMPACT_LAYOUT)/final.def || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Spares on the final layout
# -----------------------------------------------------------------------------

# Ties, open outputs, kinds and reach by region
.PHONY: compact-spare-check compact-spare-check-selftest
compact-spare-check:
	python3 scripts/check_spares.py $(COMPACT_LAYOUT)/final.def --table $(COMPACT_SPARES) --lef $(SPARE_LEFS)

# The check must fail on a copy of the final layout without group g20
compact-spare-check-selftest:
	mkdir -p $(COMPACT_LAYOUT)/selftest
	python3 scripts/check_spares.py $(COMPACT_LAYOUT)/final.def --table $(COMPACT_SPARES) --lef $(SPARE_LEFS) \
	  --remove-group g20 $(COMPACT_LAYOUT)/selftest/group_removed.def > /dev/null
	if python3 scripts/check_spares.py $(COMPACT_LAYOUT)/selftest/group_removed.def --table $(COMPACT_SPARES) \
	  --lef $(SPARE_LEFS) > $(COMPACT_LAYOUT)/selftest/group_removed.log 2>&1; then \
	  echo "the spare check passed the final layout without group g20"; exit 1; fi
	grep -m 5 "FAIL" $(COMPACT_LAYOUT)/selftest/group_removed.log
	@echo "the spare check failed on the layout without group g20, as it must"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Global placement with the flow checks, and the equivalence of its netlist
# with the release 1.4 sources
.PHONY: compact-ci-flow compact-equivalence
compact-ci-flow: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) ci-flow

compact-equivalence: $(COMPACT_NETLIST)
	$(COMPACT_MAKE) equivalence NETLIST=$(COMPACT_LAYOUT)/global.v

# -----------------------------------------------------------------------------
# Release
# -----------------------------------------------------------------------------

# Final DEF and GDS checksums of release 2.0, recorded at its release from
# the layout of run 022. The GDS is compared with the dates that the stream
# writer stamps into it zeroed.
RELEASE_2_0_DEF ?= 509e84a7a7e33f8e4ff62fd1d4ea2333c383dc4f758ebe21abd63cd9acaa55f7
RELEASE_2_0_GDS ?= 4371abd455cf72d30e3e339a1a94f5a744f731acbbd1f875c348499056141a7e

# RELEASE_2_0_FILE names another copy of the final DEF, for the self-test
RELEASE_2_0_FILE ?= $(COMPACT_LAYOUT)/final.def

.PHONY: compact-release-layout compact-release-layout-selftest
compact-release-layout:
	@status=0; \
	for entry in "$(RELEASE_2_0_FILE) $(RELEASE_2_0_DEF)" "$(COMPACT_LAYOUT)/final.gds $(RELEASE_2_0_GDS)"; do \
	  set -- $$entry; \
	  case $$1 in \
	    *.gds) built=$$(python3 scripts/gds_digest.py $$1 2>/dev/null);; \
	    *)     built=$$(sha256sum $$1 2>/dev/null | cut -c1-64);; \
	  esac; \
	  if [ -z "$$2" ]; then echo "FAIL  release 2.0: no checksum recorded for $$1 (built $${built:-missing})"; status=1; \
	  elif [ "$$built" = "$$2" ]; then echo "release 2.0: $$1 sha256 $$(echo $$2 | cut -c1-16), as released"; \
	  else echo "FAIL  release 2.0: $$1 sha256 $${built:-missing}, released $$2"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The final layout drawn from its DEF as release 1.4's is, and its spare
# groups in blue
.PHONY: compact-pictures
compact-pictures:
	$(COMPACT_MAKE) picture-final PICTURE_WIDTH=900
	klayout -zz -r flow/spare_picture.py -rd def_in=$(COMPACT_LAYOUT)/final.def -rd cells=$(COMPACT_SPARES) \
	  -rd png_out=$(abspath $(COMPACT_LAYOUT))/spares.png

# Releases 1.5 and 2.1 side by side at one scale, from their final DEFs, for
# the README
.PHONY: readme-picture
readme-picture:
	mkdir -p $(BUILD)/pictures
	klayout -zz -r flow/outline_picture.py -rd left=$(abspath $(DROP_SPARE_LAYOUT))/final.def -rd "left_name=Release 1.5" \
	  -rd right=$(abspath $(COMPACT_DROP_LAYOUT))/final.def -rd "right_name=Release 2.1" \
	  -rd png_out=$(abspath $(BUILD))/pictures/releases.png
	cp $(BUILD)/pictures/releases.png doc/pictures/releases.png

# The comparison must fail on a copy of the final DEF in which one spare cell
# stands one site (54 nm) further east
compact-release-layout-selftest:
	mkdir -p $(COMPACT_LAYOUT)/selftest
	awk '/^ *- spare_g20_inv / { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(COMPACT_LAYOUT)/final.def > $(COMPACT_LAYOUT)/selftest/spare_moved.def
	diff $(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/selftest/spare_moved.def || true
	if $(MAKE) --no-print-directory BUILD=$(BUILD) compact-release-layout \
	  RELEASE_2_0_FILE=$(COMPACT_LAYOUT)/selftest/spare_moved.def > $(COMPACT_LAYOUT)/selftest/spare_moved.log 2>&1; then \
	  echo "compact-release-layout passed a DEF with a spare moved by one site"; exit 1; fi
	grep "FAIL" $(COMPACT_LAYOUT)/selftest/spare_moved.log
	@echo "compact-release-layout failed on the moved spare, as it must"
