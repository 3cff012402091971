# =============================================================================
# drop.mk : release 1.5, errors acted on from the next edge, metal only
# =============================================================================

# Release 1.5 is release 1.4 with the stream and fill errors passed between
# the stripe sequencer and the fill controllers in the clock of the error,
# and the fill windows judged at their closing read. The change is mapped
# onto spare cells of release 1.3 that release 1.4 left unused, and only the
# changed nets are routed, so its base layers are those of release 1.3. Its
# sources, netlist, layout and sign-off live under DROP_BUILD.
DROP_BUILD   = $(BUILD)/drop
DROP_SOURCE  = $(DROP_BUILD)/src
DROP_RTL     = $(addprefix $(DROP_SOURCE)/,$(RTL_FILES))
DROP_NETLIST = $(DROP_BUILD)/synth/avesta_edr.v
DROP_LAYOUT  = $(DROP_BUILD)/layout
DROP_WORK    = $(abspath $(DROP_LAYOUT))/flow
DROP_CONFIG  = signoff/avesta_edr_drop.toml
DROP_SIGNOFF = $(BUILD)/signoff/avesta_edr_drop
DROP_PATCH   = eco/drop_timing.patch
DROP_DESIGN  = eco/design_drop.json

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

# The patched RTL's own synthesis, which equivalence compares the layout with
$(DROP_NETLIST): $(DROP_SOURCE)/patched tools/synth.tcl $(SYNTH_SDC)
	$(DROP_MAKE) synth

.PHONY: drop-source drop-synth drop-internal-checks
drop-source: $(DROP_SOURCE)/patched
drop-synth: $(DROP_NETLIST)

# The bench of release 1.5 at 909 ps with the internal checks bound
drop-internal-checks: $(DROP_SOURCE)/patched
	$(DROP_MAKE) internal-checks BENCH_DESIGN=$(DROP_DESIGN)

# -----------------------------------------------------------------------------
# Layout change
# -----------------------------------------------------------------------------

# The change starts from the final layout of release 1.4 only when the
# rebuilt file has the checksum of run 018, with the spares that release 1.4
# took marked as used
RELEASE_1_4_DEF ?= dad1382b9d022bfcdeb5840a930cb37683257be874089d56d06705dd2df8808e

.PHONY: drop-start
drop-start:
	@built=$$(sha256sum $(METAL_LAYOUT)/final.def 2>/dev/null | cut -c1-64); \
	if [ "$$built" = "$(RELEASE_1_4_DEF)" ]; then \
	  echo "release 1.4: $(METAL_LAYOUT)/final.def sha256 $$(echo $$built | cut -c1-16), as released"; \
	else \
	  echo "FAIL  release 1.4: $(METAL_LAYOUT)/final.def sha256 $${built:-missing}, released $(RELEASE_1_4_DEF)"; \
	  exit 1; \
	fi

DROP_INPUTS = $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/spares_used.txt $(SPARE_CELLS) \
              flow/drop_timing_eco.tcl flow/route_held.tcl flow/splice_nets.py flow/def_to_db.tcl \
              flow/config.mk tools/pnr.mk

$(DROP_LAYOUT)/change.key: $(DROP_INPUTS) FORCE
	@mkdir -p $(DROP_LAYOUT)
	$(call write_key,$(DROP_INPUTS))

$(DROP_LAYOUT)/final.odb: HELD_WORK = $(DROP_WORK)
$(DROP_LAYOUT)/final.odb: $(DROP_LAYOUT)/change.key
	$(MAKE) --no-print-directory BUILD=$(BUILD) drop-start
	rm -rf $(DROP_WORK)
	mkdir -p $(DROP_WORK)/results/asap7/avesta_edr/drop
	$(SPARE_FLOW) FLOW_VARIANT=drop run RUN_SCRIPT=$(abspath flow/drop_timing_eco.tcl) RUN_LOG_NAME_STEM=drop \
	  DROP_START=$(abspath $(METAL_LAYOUT))/final.odb SPARE_CELLS=$(abspath $(SPARE_CELLS)) \
	  DROP_USED_BEFORE=$(abspath $(METAL_LAYOUT))/spares_used.txt \
	  DROP_OUTPUT=$(abspath $(DROP_LAYOUT))/changed
	$(call held_route,drop,$(DROP_LAYOUT)/changed.def,$(DROP_LAYOUT)/changed.nets,$(DROP_LAYOUT)/routed)
	$(call final_views,drop,$(DROP_LAYOUT)/final)
	cp $(DROP_LAYOUT)/changed.used $(DROP_LAYOUT)/spares_used.txt

$(DROP_LAYOUT)/final.def $(DROP_LAYOUT)/final.gds: $(DROP_LAYOUT)/final.odb ;

.PHONY: drop-layout
drop-layout: $(DROP_LAYOUT)/final.odb
