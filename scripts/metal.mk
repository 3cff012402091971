# =============================================================================
# metal.mk : release 1.4, CTRL bit 3 as a metal-only change of release 1.3
# =============================================================================

# Release 1.4 maps the CTRL bit 3 read cone onto spare cells of release 1.3
# and routes only the changed nets, so its base layers are those of release
# 1.3. Its sources, netlist, layout and sign-off live under METAL_BUILD.
METAL_BUILD   = $(BUILD)/metal
METAL_SOURCE  = $(METAL_BUILD)/src
METAL_RTL     = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_NETLIST = $(METAL_BUILD)/synth/avesta_edr.v
METAL_LAYOUT  = $(METAL_BUILD)/layout
METAL_WORK    = $(abspath $(METAL_LAYOUT))/flow
METAL_CONFIG  = signoff/avesta_edr_metal.toml
METAL_SIGNOFF = $(BUILD)/signoff/avesta_edr_metal
METAL_PATCHES = eco/bench_timing.patch eco/clamping.patch

METAL_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(METAL_RTL)" \
               $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) FLOW_CONFIG=$(GRADE_FLOW)

# -----------------------------------------------------------------------------
# Sources and synthesis
# -----------------------------------------------------------------------------

# The released sources with the patch of release 1.1, then the bench's timing
# correction and the CTRL bit 3 change
$(METAL_SOURCE)/patched: eco/limited_range.patch $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	for patch in eco/limited_range.patch $(METAL_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# The patched RTL's own synthesis, which equivalence compares the layout with
$(METAL_NETLIST): $(METAL_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(METAL_MAKE) synth

.PHONY: metal-source metal-synth
metal-source: $(METAL_SOURCE)/patched
metal-synth: $(METAL_NETLIST)

# The bench of release 1.4, every run at 909 ps, with the internal checks
# bound into the patched RTL
.PHONY: metal-internal-checks
metal-internal-checks: $(METAL_SOURCE)/patched
	$(METAL_MAKE) internal-checks BENCH_DESIGN=eco/design_metal.json

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# The change starts from release 1.3's final DEF only when the rebuilt file
# has the checksum recorded at its release (RELEASE_1_3_DEF, Makefile)

.PHONY: metal-start
metal-start:
	@built=$$(sha256sum $(SPARE_LAYOUT)/final.def 2>/dev/null | cut -c1-64); \
	if [ -n "$(RELEASE_1_3_DEF)" ] && [ "$$built" = "$(RELEASE_1_3_DEF)" ]; then \
	  echo "release 1.3: $(SPARE_LAYOUT)/final.def sha256 $$(echo $$built | cut -c1-16), as released"; \
	else \
	  echo "FAIL  release 1.3: $(SPARE_LAYOUT)/final.def sha256 $${built:-missing}, released $(RELEASE_1_3_DEF)"; \
	  exit 1; \
	fi

METAL_INPUTS = $(SPARE_LAYOUT)/final.def $(CLAMPING_LOGIC) $(SPARE_CELLS) flow/clamping_eco.tcl \
               flow/route_held.tcl flow/splice_nets.py flow/def_to_db.tcl flow/config.mk tools/pnr.mk

$(METAL_LAYOUT)/change.key: $(METAL_INPUTS) FORCE
	@mkdir -p $(METAL_LAYOUT)
	$(call write_key,$(METAL_INPUTS))

$(METAL_LAYOUT)/final.odb: HELD_WORK = $(METAL_WORK)
$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/change.key
	$(MAKE) --no-print-directory BUILD=$(BUILD) metal-start
	rm -rf $(METAL_WORK)
	mkdir -p $(METAL_WORK)/results/asap7/avesta_edr/metal
	$(SPARE_FLOW) FLOW_VARIANT=metal run RUN_SCRIPT=$(abspath flow/clamping_eco.tcl) RUN_LOG_NAME_STEM=metal \
	  METAL_START=$(abspath $(SPARE_LAYOUT))/final.odb METAL_GATES=$(abspath $(CLAMPING_LOGIC)) \
	  SPARE_CELLS=$(abspath $(SPARE_CELLS)) METAL_USED_BEFORE=none \
	  METAL_OUTPUT=$(abspath $(METAL_LAYOUT))/changed
	$(call held_route,metal,$(METAL_LAYOUT)/changed.def,$(METAL_LAYOUT)/changed.nets,$(METAL_LAYOUT)/routed)
	$(call final_views,metal,$(METAL_LAYOUT)/final)
	cp $(METAL_LAYOUT)/changed.used $(METAL_LAYOUT)/spares_used.txt

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.odb ;

.PHONY: metal-layout
metal-layout: $(METAL_LAYOUT)/final.odb

# -----------------------------------------------------------------------------
# Sign-off of release 1.4
# -----------------------------------------------------------------------------

METAL_SCRIPT_MAKE = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) RTL_FILES="$(METAL_RTL)" \
                      $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) FLOW_CONFIG=$(GRADE_FLOW) \
                      $(call KEEP_FINAL,$(METAL_LAYOUT))

.PHONY: signoff-metal
signoff-metal:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) metal-synth metal-gates metal-layout
	status=0; \
	signoff run $(METAL_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) metal-scripts || status=1; \
	exit $$status

# The project's scripts on the changed layout: the bench of release 1.4 at
# 909 ps with the internal checks, scan shift through all nine chains, the
# four-state reset run, the clock report against release 1.1, the floorplan
# and spare checks with the used spares out of the table
.PHONY: metal-scripts
metal-scripts: $(GRADE_REFERENCE)_SS.rpt $(GRADE_REFERENCE)_FF.rpt
	status=0; \
	for step in "internal-checks BENCH_DESIGN=eco/design_metal.json" \
	            "scan-shift SCAN_NETLIST=$(METAL_LAYOUT)/final.v SCAN_SPARES=$(abspath $(SPARE_CELLS)) SCAN_SPARES_USED=$(abspath $(METAL_LAYOUT))/spares_used.txt" \
	            reset-x \
	            "clock-report CLOCK_REFERENCE=$(GRADE_REFERENCE)" \
	            "stage-table REPORT_SIGNOFF=$(METAL_SIGNOFF) STAGE_TABLE_RST=runs/stage_table_1.4.rst" \
	            "check-floorplan-def CHECK_DEF=$(METAL_LAYOUT)/final.def CHECK_SPARES=$(SPARE_CELLS) CHECK_SPARES_USED=$(METAL_LAYOUT)/spares_used.txt"; do \
	  echo "== $$step"; \
	  $(METAL_SCRIPT_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== hold-ends"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) hold-ends HOLD_BEFORE=$(SPARE_SIGNOFF) \
	  HOLD_AFTER=$(METAL_SIGNOFF) HOLD_RELEASE=1.4 HOLD_START=1.3 || status=1; \
	echo "== spare check"; \
	python3 scripts/check_spares.py $(METAL_LAYOUT)/final.def --table $(SPARE_CELLS) --lef $(SPARE_LEFS) \
	  --used $(METAL_LAYOUT)/spares_used.txt --reach-report || status=1; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(METAL_LAYOUT)/final.def || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The released layout drawn from its DEF as release 1.0's is, and the spares
# of release 1.3 and the change of release 1.4 in pictures of their own:
# unused spares blue, used spares and the changed nets red
.PHONY: metal-pictures
metal-pictures: $(METAL_LAYOUT)/final.def
	$(METAL_SCRIPT_MAKE) picture-final PICTURE_WIDTH=900
	klayout -zz -r flow/spare_picture.py -rd def_in=$(SPARE_LAYOUT)/final.def -rd cells=$(SPARE_CELLS) \
	  -rd png_out=$(abspath $(SPARE_LAYOUT))/spares.png
	klayout -zz -r flow/spare_picture.py -rd def_in=$(METAL_LAYOUT)/final.def -rd cells=$(SPARE_CELLS) \
	  -rd used=$(METAL_LAYOUT)/spares_used.txt -rd nets=$(METAL_LAYOUT)/changed.nets \
	  -rd png_out=$(abspath $(METAL_LAYOUT))/change.png
