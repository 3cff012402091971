# =============================================================================
# config.mk : flow settings of the compact derivative, release 2.0
# =============================================================================

FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
SHARED_DIR  := $(abspath $(FLOW_DIR)..)/
REPO_DIR    := $(abspath $(FLOW_DIR)../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME  = avesta_edr
export PLATFORM     = asap7
export SDC_FILE     = $(REPO_DIR)/constraints/flow.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT comes first: it gives the flops, taps, ties and hold buffers
export ASAP7_USE_VT = LVT SLVT RVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Setup is judged at SS (WC) and hold at FF (BC)
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The die is the largest at 1.4:1 under the ceiling of 80 % of the release 1.4
# die, so the starting utilization follows from the netlist: 67 % of the
# cells' LEF area and the macros. CORE_UTILIZATION is that derivation's
# figure, which the floorplan check holds the layout to within one point.
export CORE_UTILIZATION  = 67
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN       = 2.16
export DIE_AREA_LIMIT    = 20172.8

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL   = $(SHARED_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)pins.tcl

# Rows keep this far from every macro edge
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# -----------------------------------------------------------------------------
# Power grid and spares
# -----------------------------------------------------------------------------

export PDN_TCL = $(FLOW_DIR)pdn.tcl

# The spare groups stand as fixed cells, tied, before global placement
export POST_PDN_TCL = $(FLOW_DIR)spares.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.70

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_chains.tcl
export SCAN_STITCH_TCL       = $(SHARED_DIR)scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL        = $(FLOW_DIR)cts_pre.tcl
export SHARED_CTS_PRE_TCL = $(SHARED_DIR)cts_pre.tcl
export CLOCK_GATE_CELL    = ICGx2_ASAP7_75t_L
export POST_CTS_TCL        = $(FLOW_DIR)cts_post.tcl
export SHARED_CTS_POST_TCL = $(SHARED_DIR)cts_post.tcl
export CLOCK_ROOT_DELAY    =

export TREE_SDC_FILE = $(REPO_DIR)/constraints/flow.sdc

export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L \
                  -sink_clustering_enable \
                  -repair_clock_nets \
                  $(CTS_EXTRA_ARGS)

export SKIP_CTS_REPAIR_TIMING = 1

export HOLD_SLACK_MARGIN       = 5
export SETUP_SLACK_MARGIN      = 0
export SKIP_INCREMENTAL_REPAIR = 1

export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(SHARED_DIR)final_pre.tcl

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The derivative must keep 2 ps of hold at SS and FF for a later metal
# change, so the ECO repairs every end under 3 ps
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 3
