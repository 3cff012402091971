# =============================================================================
# compact_views.mk : hand-off views of release 2.0
# =============================================================================

# The views of release 2.0 are built and checked by the targets of views
# 1.4.1, on the compact layout and its sign-off run, with the release in the
# name of every file and Liberty library.
COMPACT_STEM         = avesta_edr_2_0
COMPACT_HANDOFF      = $(COMPACT_BUILD)/handoff
COMPACT_HANDOFF_WORK = $(COMPACT_BUILD)/handoff_work

# The sessions log under the work folder, because the views of release 1.4
# keep theirs under the flow folder of the top layout
COMPACT_VIEWS = BUILD=$(BUILD) HANDOFF=$(COMPACT_HANDOFF) HANDOFF_WORK=$(COMPACT_HANDOFF_WORK) \
                HANDOFF_DEF=$(COMPACT_LAYOUT)/final.def HANDOFF_SIGNOFF=$(COMPACT_SIGNOFF) \
                HANDOFF_PERIOD_PS=$(GRADE_PERIOD_PS) HANDOFF_STEM=$(COMPACT_STEM) \
                WORK=$(abspath $(COMPACT_HANDOFF_WORK))/flow

.PHONY: compact-handoff compact-check-views compact-check-views-selftest
compact-handoff:
	$(MAKE) --no-print-directory $(COMPACT_VIEWS) handoff

compact-check-views:
	$(MAKE) --no-print-directory $(COMPACT_VIEWS) check-views

# The same alterations as check-views-selftest, on copies of the 2.0 views
compact-check-views-selftest:
	$(MAKE) --no-print-directory $(COMPACT_VIEWS) check-views-selftest
