# =============================================================================
# synth.mk : synthesis and equivalence rules
# =============================================================================

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC     ?= constraints/flow.sdc

SYNTH_DIR      = $(BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/avesta_edr.v

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, LVT first because the first file sets the units, and the SRAM
# macros last
SYNTH_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT_LIBS   = $(foreach vt,LVT SLVT RVT, \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_SRAM_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x64.lib \
                  $(SYNTH_LIB_DIR)/fakeram_256x128.lib
SYNTH_LIBS      = $(strip $(SYNTH_VT_LIBS) $(SYNTH_SRAM_LIBS))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.rpt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# NETLIST names another netlist of the design, such as the placed one. The
# job runs in a real folder, not through a link, with its inputs one level
# below, and only exit 0 passes.
NETLIST       ?= $(SYNTH_NETLIST)
EQ_DIR         = $(BUILD)/equivalence
EQ_WALL       ?= 3600

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top avesta_edr $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQ_DIR)/reference.log 2>&1 || { tail -n 30 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/make_job.py --netlist $(NETLIST) --stages $(SYNTH_DIR)/stages \
	  --folder $(EQ_DIR) --wall $(EQ_WALL) $(SYNTH_LIBS)
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; } ; \
	  tail -n 1 eqcheck.log; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# -----------------------------------------------------------------------------
# Gates of the limited-range change
# -----------------------------------------------------------------------------

# The logic that the layout change of release 1.1 splices in, mapped alone to
# the cells of the main synthesis
LIMITED_LOGIC = $(BUILD)/eco/gates/limited_logic.v

$(LIMITED_LOGIC): tools/limited_synth.tcl flow/limited_logic.sv constraints/limited_logic.sdc
	mkdir -p $(@D)
	SYNTH_LIBS="$(SYNTH_VT_LIBS)" gatesyn tools/limited_synth.tcl $(@D) constraints/limited_logic.sdc \
	  flow/limited_logic.sv > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/synth.log

.PHONY: eco-gates
eco-gates: $(LIMITED_LOGIC)

# -----------------------------------------------------------------------------
# Gates of the metal-only change
# -----------------------------------------------------------------------------

# The CTRL bit 3 cone of release 1.4, mapped alone to the logic kinds of the
# spare groups
CLAMPING_LOGIC = $(BUILD)/metal/gates/clamping_logic.v

$(CLAMPING_LOGIC): tools/clamping_synth.tcl flow/clamping_logic.sv constraints/clamping_logic.sdc
	mkdir -p $(@D)
	SYNTH_LIBS="$(SYNTH_VT_LIBS)" gatesyn tools/clamping_synth.tcl $(@D) constraints/clamping_logic.sdc \
	  flow/clamping_logic.sv > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

.PHONY: metal-gates
metal-gates: $(CLAMPING_LOGIC)
