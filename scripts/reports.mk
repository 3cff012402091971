# =============================================================================
# reports.mk : per-stage delay table and clone record
# =============================================================================

# The stage table reads a layout of BUILD at REPORT_STAGE (placed, cts, routed
# or final), or the output folder of a sign-off run where REPORT_SIGNOFF names
# one (build/signoff/avesta_edr), with its netlist, slow-corner parasitics and
# its own copies of the libraries, or a synthesized netlist without wires where
# REPORT_NETLIST names one. Placed layouts are timed with ideal clocks
# on estimated wires, later ones with propagated clocks, and routed ones on
# extracted wires. The clone record always reads sign-off runs.
REPORT_SIGNOFF  ?=
REPORT_NETLIST  ?=
REPORT_STAGE    ?= $(if $(REPORT_SIGNOFF),final,placed)
REPORT_SDC       = $(abspath constraints/func.sdc)
REPORT_CLOCKS    = $(if $(filter placed,$(REPORT_STAGE)),ideal,propagated)
REPORT_WIRES     = $(if $(filter placed cts,$(REPORT_STAGE)),placement,extract)
REPORT_SELFTEST  = $(abspath $(LAYOUT))/selftest

ifneq ($(REPORT_NETLIST),)
REPORT_LAYOUT    =
REPORT_INPUTS    = NETLIST=$(abspath $(REPORT_NETLIST)) CLOCKS=ideal PARASITICS=none
else ifneq ($(REPORT_SIGNOFF),)
REPORT_LAYOUT    =
REPORT_INPUTS    = NETLIST=$(abspath $(REPORT_SIGNOFF))/layout/final.v \
                   SPEF=$(abspath $(REPORT_SIGNOFF))/parasitics/SS.spef \
                   LIBERTY_DIR=$(abspath $(REPORT_SIGNOFF))/liberty
else
REPORT_LAYOUT    = $(LAYOUT)/$(REPORT_STAGE).odb
REPORT_INPUTS    = DEF=$(abspath $(LAYOUT))/$(REPORT_STAGE).def \
                   PARASITICS=$(REPORT_WIRES) CLOCKS=$(REPORT_CLOCKS)
endif

# The table of the current release; release 1.0's layout writes its own
STAGE_TABLE_RST ?= runs/stage_table.rst

# Run and commit named in the first line of both records
RECORD_RUN    ?=
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)

# -----------------------------------------------------------------------------
# Stage table
# -----------------------------------------------------------------------------

STAGE_TABLE = $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/stage_table.tcl) \
                STAGE_SDC=$(REPORT_SDC) $(addprefix STAGE_,$(REPORT_INPUTS)) \
                STAGE_RUN=$(RECORD_RUN) STAGE_COMMIT=$(RECORD_COMMIT)

.PHONY: stage-table
stage-table: $(REPORT_LAYOUT)
	mkdir -p $(LAYOUT)
	$(STAGE_TABLE) RUN_LOG_NAME_STEM=stage_table STAGE_OUTPUT=$(abspath $(STAGE_TABLE_RST)) \
	  > $(abspath $(LAYOUT))/stage_table.log 2>&1 || { tail -n 40 $(LAYOUT)/stage_table.log; exit 1; }
	sed -n '/^2 Stages/,$$p' $(STAGE_TABLE_RST)
	grep "^Stage table" $(LAYOUT)/stage_table.log

# The table must fail on a map whose output stage matches no register, and on
# one whose output stage holds only out_valid, which leaves the blender stages
# far more than 300 ps apart
.PHONY: stage-table-selftest
stage-table-selftest: $(REPORT_LAYOUT)
	mkdir -p $(REPORT_SELFTEST)
	sed 's/u_blend\.out_\*/u_blend.no_such_register/' scripts/stage_map.tcl \
	  > $(REPORT_SELFTEST)/unmatched_map.tcl
	sed 's/u_blend\.out_\*/u_blend.out_valid/' scripts/stage_map.tcl \
	  > $(REPORT_SELFTEST)/spread_map.tcl
	for case in unmatched spread; do \
	  if $(STAGE_TABLE) RUN_LOG_NAME_STEM=stage_table_$$case \
	    STAGE_MAP=$(REPORT_SELFTEST)/$${case}_map.tcl STAGE_OUTPUT=$(REPORT_SELFTEST)/$$case.rst \
	    > $(REPORT_SELFTEST)/stage_table_$$case.log 2>&1; then \
	    echo "stage-table passed the $$case map"; exit 1; fi; \
	done
	grep "^FAIL" $(REPORT_SELFTEST)/stage_table_unmatched.log
	grep "^FAIL" $(REPORT_SELFTEST)/stage_table_spread.log
	@echo "stage-table failed on both bad maps, as it must"

# -----------------------------------------------------------------------------
# Clone record
# -----------------------------------------------------------------------------

# The merged design is laid out to the final DEF in a build folder of its own,
# whose synthesized netlist is the merged one. -o keeps the synthesis rule from
# ever writing over that file.
CLONE_GROUPS  = $(abspath tests/clones/clone_groups.tcl)
CLONE_DIR     = $(abspath $(BUILD))/clones
CLONE_BUILD   = $(CLONE_DIR)/before
CLONE_NETLIST = $(CLONE_BUILD)/synth/avesta_edr.v

$(CLONE_NETLIST): $(SYNTH_NETLIST) tests/clones/merge_clones.tcl tests/clones/clone_groups.tcl
	mkdir -p $(dir $@)
	$(OPENROAD) run RUN_SCRIPT=$(abspath tests/clones/merge_clones.tcl) RUN_LOG_NAME_STEM=merge_clones \
	  MERGE_GROUPS=$(CLONE_GROUPS) MERGE_NETLIST=$(abspath $(SYNTH_NETLIST)) MERGE_OUTPUT=$@ \
	  > $(CLONE_DIR)/merge_clones.log 2>&1 || { tail -n 20 $(CLONE_DIR)/merge_clones.log; rm -f $@; exit 1; }
	grep "^Merged" $(CLONE_DIR)/merge_clones.log

.PHONY: clone-netlist clone-layout
clone-netlist: $(CLONE_NETLIST)

clone-layout: $(CLONE_NETLIST)
	$(MAKE) --no-print-directory BUILD=$(CLONE_BUILD) SYNTH_NETLIST=$(CLONE_NETLIST) \
	  -o $(CLONE_NETLIST) final

# Sign-off extracts the merged layout with its build variable pointed at the
# merged build. The run must have an output folder of its own, because every
# run empties its folder, and the default one holds the sign-off of the
# design as built.
CLONE_EXTRACT = $(CLONE_DIR)/signoff

$(CLONE_EXTRACT)/parasitics/SS.spef: $(CLONE_BUILD)/layout/final.def signoff/avesta_edr.toml
	mkdir -p $(CLONE_DIR)
	signoff run signoff/avesta_edr.toml -D build=$(CLONE_BUILD) --only parasitics \
	  -j $(PNR_CORES) --out $(CLONE_EXTRACT) \
	  > $(CLONE_DIR)/extract.log 2>&1 || { tail -n 20 $(CLONE_DIR)/extract.log; rm -f $@; exit 1; }
	grep -e "parasitics" -e "^SIGNOFF" $(CLONE_DIR)/extract.log

# The design as built is taken from its own sign-off run, which must be of
# the current final DEF
CLONE_AFTER  = $(abspath $(or $(REPORT_SIGNOFF),$(BUILD)/signoff/avesta_edr))
CLONE_ECO    = $(if $(shell test $(LAYOUT)/eco.odb -nt $(LAYOUT)/final.odb && echo yes),yes,no)
CLONE_OUTPUT = $(abspath runs/clone_record.rst)
CLONE_RECORD = $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/clone_record.tcl) \
                 CLONE_GROUPS=$(CLONE_GROUPS) CLONE_SDC=$(REPORT_SDC)

# Both layouts must have been built from the same flow files, which their stage
# keys record beside the checksums of the build's own files
define same_flow_files
	for stage in $(patsubst $(LAYOUT)/keys/%.key,%,$(wildcard $(LAYOUT)/keys/*.key)); do \
	  key=$(CLONE_BUILD)/layout/keys/$$stage.key; \
	  if [ ! -f $$key ]; then echo "the merged layout has no $$stage stage"; exit 1; fi; \
	  if [ "$$(grep -v -e '  /' $$key)" != \
	       "$$(grep -v -e '  /' -e '  $(BUILD)/' $(LAYOUT)/keys/$$stage.key)" ]; then \
	    echo "the two layouts differ in the flow files of $$stage.key"; exit 1; fi; \
	done
endef

.PHONY: clone-record
clone-record: clone-layout
	@test -f $(LAYOUT)/keys/final.key || { echo "$(LAYOUT) has no final stage"; exit 1; }
	@$(same_flow_files)
	@grep -qs $$(sha256sum $(LAYOUT)/final.def | cut -c1-64) $(CLONE_AFTER)/report.json || \
	  { echo "$(CLONE_AFTER) is not the sign-off run of $(LAYOUT)/final.def"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(BUILD) $(CLONE_EXTRACT)/parasitics/SS.spef
	$(CLONE_RECORD) RUN_LOG_NAME_STEM=clone_before CLONE_SIGNOFF=$(CLONE_EXTRACT) \
	  CLONE_TSV=$(CLONE_DIR)/before.tsv \
	  > $(CLONE_DIR)/clone_before.log 2>&1 || { tail -n 20 $(CLONE_DIR)/clone_before.log; exit 1; }
	$(CLONE_RECORD) RUN_LOG_NAME_STEM=clone_after CLONE_SIGNOFF=$(CLONE_AFTER) \
	  CLONE_TSV=$(CLONE_DIR)/after.tsv CLONE_BEFORE=$(CLONE_DIR)/before.tsv CLONE_ECO=$(CLONE_ECO) \
	  CLONE_RUN=$(RECORD_RUN) CLONE_COMMIT=$(RECORD_COMMIT) CLONE_OUTPUT=$(CLONE_OUTPUT) \
	  > $(CLONE_DIR)/clone_after.log 2>&1 || { tail -n 20 $(CLONE_DIR)/clone_after.log; exit 1; }
	sed -n '/^2 Fanout/,$$p' $(CLONE_OUTPUT)

# The merge must refuse two registers with different inputs, and the record
# must refuse a merged design that still holds the clones, here the signed-off
# one
.PHONY: clone-record-selftest
clone-record-selftest: $(SYNTH_NETLIST)
	mkdir -p $(REPORT_SELFTEST)
	cp tests/clones/clone_groups.tcl $(REPORT_SELFTEST)/unequal_groups.tcl
	echo 'add_merge {u_edge_detect.orient_q[0]} {u_edge_detect.orient_minus2_q[0]}' \
	  >> $(REPORT_SELFTEST)/unequal_groups.tcl
	if $(OPENROAD) run RUN_SCRIPT=$(abspath tests/clones/merge_clones.tcl) RUN_LOG_NAME_STEM=merge_unequal \
	  MERGE_GROUPS=$(REPORT_SELFTEST)/unequal_groups.tcl MERGE_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	  MERGE_OUTPUT=$(REPORT_SELFTEST)/unequal.v > $(REPORT_SELFTEST)/merge_unequal.log 2>&1; then \
	  echo "the merge joined registers with different inputs"; exit 1; fi
	grep "^FAIL" $(REPORT_SELFTEST)/merge_unequal.log
	if $(CLONE_RECORD) RUN_LOG_NAME_STEM=clone_unmerged CLONE_SIGNOFF=$(CLONE_AFTER) \
	  CLONE_TSV=$(REPORT_SELFTEST)/unmerged.tsv > $(REPORT_SELFTEST)/clone_unmerged.log 2>&1; then \
	  echo "clone-record took the cloned layout for the merged one"; exit 1; fi
	grep -m 3 "^FAIL" $(REPORT_SELFTEST)/clone_unmerged.log
	@echo "the merge and the clone record failed on their bad inputs, as they must"

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

# Hold buffers of the final layout by class of end, stage and binding corner.
# Ends are timed one corner a session on sign-off's parasitics of the same
# final.def, or on extracted wires where HOLD_PARASITICS is empty.
HOLD_DIR        = $(LAYOUT)/hold
HOLD_RST        ?= runs/hold_buffers.rst
HOLD_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
HOLD_SLACK      = $(OPENROAD) run RUN_SCRIPT=$(abspath scripts/hold_slack.tcl) \
                    HOLD_DEF=$(abspath $(LAYOUT))/final.def HOLD_SDC=$(abspath $(FLOW_SDC)) \
                    HOLD_ENDS=$(abspath $(HOLD_DIR))/ends.txt

.PHONY: hold-table
hold-table: $(LAYOUT)/final.def
	mkdir -p $(HOLD_DIR)
	$(if $(HOLD_PARASITICS),@grep -qs $$(sha256sum $(LAYOUT)/final.def | cut -c1-64) $(HOLD_PARASITICS)/../report.json || \
	  { echo "$(HOLD_PARASITICS) was not extracted from $(LAYOUT)/final.def"; exit 1; })
	python3 scripts/hold_buffers.py ends --layout $(LAYOUT) --output $(HOLD_DIR)/ends.txt
	for corner in SS FF; do \
	  $(HOLD_SLACK) RUN_LOG_NAME_STEM=hold_$$corner HOLD_CORNER=$$corner \
	    HOLD_OUTPUT=$(abspath $(HOLD_DIR))/slack_$$corner.tsv \
	    $(if $(HOLD_PARASITICS),HOLD_SPEF=$(abspath $(HOLD_PARASITICS))/$$corner.spef) \
	    > $(HOLD_DIR)/slack_$$corner.log 2>&1 || { tail -n 20 $(HOLD_DIR)/slack_$$corner.log; exit 1; }; \
	done
	python3 scripts/hold_buffers.py table --layout $(LAYOUT) \
	  --slack SS=$(HOLD_DIR)/slack_SS.tsv --slack FF=$(HOLD_DIR)/slack_FF.tsv \
	  --run "$(RECORD_RUN)" --commit "$(RECORD_COMMIT)" \
	  --rst $(HOLD_RST) --text $(HOLD_DIR)/hold_buffers.txt
	cat $(HOLD_DIR)/hold_buffers.txt
