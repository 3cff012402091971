# =============================================================================
# limited.mk : release 1.1, the limited-range output as a layout change
# =============================================================================

# Release 1.1 is release 1.0's routed layout with the change of
# eco/limited_range.patch made in place. Its sources, netlist, layout and
# sign-off live under ECO_BUILD, and nothing of release 1.0 is rebuilt for it.
ECO_BUILD    = $(BUILD)/eco
ECO_SOURCE   = $(ECO_BUILD)/src
ECO_RTL      = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_NETLIST  = $(ECO_BUILD)/synth/avesta_edr.v
ECO_LAYOUT   = $(ECO_BUILD)/layout
ECO_CONFIG   = signoff/avesta_edr_eco.toml
ECO_SIGNOFF  = $(BUILD)/signoff/avesta_edr_eco

# -----------------------------------------------------------------------------
# Patched sources and their synthesis
# -----------------------------------------------------------------------------

$(ECO_SOURCE)/patched: eco/limited_range.patch $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/limited_range.patch
	touch $@

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/patched

$(ECO_NETLIST): $(ECO_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" synth

eco-synth: $(ECO_NETLIST)

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# The change starts from the released database: the output of release 1.0's
# ECO stage where that stage wrote one, else its final database
LIMITED_START   = $(if $(shell test $(LAYOUT)/eco.odb -nt $(LAYOUT)/final.odb && echo newer), \
                    $(LAYOUT)/eco.odb,$(LAYOUT)/final.odb)
LIMITED_GATES   = $(ECO_BUILD)/gates/limited_logic.v
LIMITED_RESULTS = $(WORK)/results/asap7/avesta_edr/limited
LIMITED_LOGS    = $(WORK)/logs/asap7/avesta_edr/limited
LIMITED_INPUTS  = $(LAYOUT)/final.def $(LIMITED_GATES) flow/limited_eco.tcl flow/config.mk \
                  $(FLOW_SDC) tools/pnr.mk

$(ECO_LAYOUT)/change.key: $(LIMITED_INPUTS) FORCE
	@mkdir -p $(ECO_LAYOUT)
	$(call write_key,$(LIMITED_INPUTS))

$(ECO_LAYOUT)/change.odb: $(ECO_LAYOUT)/change.key
	rm -rf $(LIMITED_RESULTS)
	mkdir -p $(LIMITED_RESULTS)
	$(FLOW) FLOW_VARIANT=limited run RUN_SCRIPT=$(abspath flow/limited_eco.tcl) RUN_LOG_NAME_STEM=limited \
	  LIMITED_START=$(abspath $(strip $(LIMITED_START))) LIMITED_GATES=$(abspath $(LIMITED_GATES)) \
	  LIMITED_OUTPUT=$(LIMITED_RESULTS)/6_1_fill
	$(FLOW) FLOW_VARIANT=limited do-6_report do-gds
	klayout -zz -r flow/gds_pins.py -rd gds_in=$(LIMITED_RESULTS)/6_final.gds \
	  -rd gds_out=$(ECO_LAYOUT)/change.gds > $(LIMITED_LOGS)/6_pins.log 2>&1 || \
	  { cat $(LIMITED_LOGS)/6_pins.log; exit 1; }
	cp $(LIMITED_RESULTS)/6_final.def $(ECO_LAYOUT)/change.def
	cp $(LIMITED_RESULTS)/6_final.v $(ECO_LAYOUT)/change.v
	cp $(LIMITED_RESULTS)/6_final.odb $@

.PHONY: eco-change
eco-change: $(ECO_LAYOUT)/change.odb

# -----------------------------------------------------------------------------
# Repair on sign-off's parasitics
# -----------------------------------------------------------------------------

# The repair of release 1.0's ECO stage (flow/eco.tcl), on sign-off's
# extraction of the changed layout. The final files of release 1.1 are the
# repaired layout, or the changed one where nothing fails.
REPAIR_RESULTS    = $(WORK)/results/asap7/avesta_edr/limited_repair
REPAIR_LOGS       = $(WORK)/logs/asap7/avesta_edr/limited_repair
REPAIR_PARASITICS = $(ECO_BUILD)/signoff/parasitics

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/change.odb
	@if [ "$$(realpath $(BUILD))" != "$$(realpath build)" ]; then \
	  echo "sign-off reads build/, so run eco-layout with BUILD=build"; exit 1; fi
	cp $(ECO_LAYOUT)/change.def $(ECO_LAYOUT)/final.def
	cp $(ECO_LAYOUT)/change.gds $(ECO_LAYOUT)/final.gds
	cp $(ECO_LAYOUT)/change.v $(ECO_LAYOUT)/final.v
	cp $(ECO_LAYOUT)/change.odb $(ECO_LAYOUT)/final.odb
	signoff run $(ECO_CONFIG) --only parasitics --out $(REPAIR_PARASITICS)/.. -j $(PNR_CORES) \
	  > $(ECO_BUILD)/extract.log 2>&1 || { tail -n 20 $(ECO_BUILD)/extract.log; exit 1; }
	rm -rf $(REPAIR_RESULTS)
	mkdir -p $(REPAIR_RESULTS)
	$(FLOW) FLOW_VARIANT=limited_repair run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=repair \
	  ECO_ODB=$(abspath $(ECO_LAYOUT))/change.odb ECO_PARASITICS=$(abspath $(REPAIR_PARASITICS)) \
	  ECO_OUTPUT=$(REPAIR_RESULTS)/6_1_fill
	if [ -f $(REPAIR_RESULTS)/6_1_fill.odb ]; then \
	  $(FLOW) FLOW_VARIANT=limited_repair do-6_report do-gds && \
	  klayout -zz -r flow/gds_pins.py -rd gds_in=$(REPAIR_RESULTS)/6_final.gds \
	    -rd gds_out=$(ECO_LAYOUT)/final.gds > $(REPAIR_LOGS)/6_pins.log 2>&1 && \
	  cp $(REPAIR_RESULTS)/6_final.def $(ECO_LAYOUT)/final.def && \
	  cp $(REPAIR_RESULTS)/6_final.v $(ECO_LAYOUT)/final.v && \
	  cp $(REPAIR_RESULTS)/6_final.odb $(ECO_LAYOUT)/final.odb; \
	fi

# -----------------------------------------------------------------------------
# Sign-off of release 1.1
# -----------------------------------------------------------------------------

# The change's own sign-off and the project's scripts on its layout. Each
# script reads the files of release 1.1 by name, so that nothing of release
# 1.0 is rebuilt or written over.
.PHONY: signoff-eco
signoff-eco:
	@if [ -n "$$CI" ]; then echo "signoff is not run in continuous integration"; exit 1; fi
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-synth eco-gates
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-layout
	status=0; \
	signoff run $(ECO_CONFIG) $(if $(RECORD_RUN),--record) || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-scripts || status=1; \
	exit $$status

ECO_MAKE = RTL_FILES="$(ECO_RTL)" $(MAKE) --no-print-directory BUILD=$(BUILD) \
             SYNTH_DIR=$(ECO_BUILD)/synth SIM_DIR=$(ECO_BUILD)/sim

.PHONY: eco-scripts
eco-scripts:
	status=0; \
	for step in "scan-shift SCAN_NETLIST=$(ECO_LAYOUT)/final.v" reset-x \
	            "clock-report CLOCK_STAGE=limited CLOCK_DEF=$(ECO_LAYOUT)/final.def" \
	            "stage-table REPORT_SIGNOFF=$(ECO_SIGNOFF)"; do \
	  echo "== $$step"; \
	  $(ECO_MAKE) $$step || { echo "FAIL  $$step"; status=1; }; \
	done; \
	echo "== release 1.0 bench"; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) eco-release-bench || status=1; \
	echo "== threshold-voltage share"; \
	python3 scripts/vt_share.py $(ECO_LAYOUT)/final.def || status=1; \
	exit $$status

# The bench of release 1.0 on the patched RTL. Its registers run writes CTRL
# bit 2 and expects it to read 0, as an unused bit of release 1.0, and that
# difference alone is allowed.
.PHONY: eco-release-bench
eco-release-bench: $(ECO_SOURCE)/patched
	$(ECO_MAKE) bench-runs BENCH_DIFF=tests/release/ctrl_bit2_only.py

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The layout of release 1.1 with its added cells in red
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/change.png

$(ECO_LAYOUT)/change.png: $(ECO_LAYOUT)/final.gds $(LAYOUT)/final.def flow/change_picture.py
	klayout -zz -r flow/change_picture.py -rd gds_in=$(ECO_LAYOUT)/final.gds \
	  -rd def_start=$(LAYOUT)/final.def -rd def_final=$(ECO_LAYOUT)/final.def \
	  -rd marked=$(ECO_BUILD)/marked.gds -rd png_out=$@
