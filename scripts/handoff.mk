# =============================================================================
# handoff.mk : views handed to chip integration
# =============================================================================

HANDOFF     = $(BUILD)/handoff
HANDOFF_DEF = $(LAYOUT)/final.def
VIEW_RUN    = $(OPENROAD) run RUN_SCRIPT=$(abspath flow/views.tcl) \
                VIEW_DIR=$(abspath $(HANDOFF)) VIEW_DEF=$(abspath $(HANDOFF_DEF))

# The timing views are written from the functional constraints without the
# port drivers, because the model would otherwise count the driver of the
# clock port into every arc.
$(HANDOFF)/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

.PHONY: handoff
handoff: $(HANDOFF_DEF) $(LAYOUT)/final.gds $(HANDOFF)/views.sdc
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_none VIEW_CORNER=none
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ss VIEW_CORNER=WC VIEW_CORNER_NAME=ss \
	  VIEW_SDC=$(abspath $(HANDOFF))/views.sdc
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_ff VIEW_CORNER=BC VIEW_CORNER_NAME=ff \
	  VIEW_SDC=$(abspath $(HANDOFF))/views.sdc
	cp $(LAYOUT)/final.gds $(HANDOFF)/avesta_edr.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
