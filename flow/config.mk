# =============================================================================
# config.mk : flow settings of avesta_edr through placement
# =============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)..)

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

# The outline hook sizes the core from these, with the synthesized cell and
# macro area, and hands the result on as DIE_AREA and CORE_AREA. The aspect
# ratio is height over width (1.4:1 wide).
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN       = 2.16

# Core frozen with the RTL (um): the outline of the first synthesis at 53%,
# die 186.786 x 135.000 um
export FROZEN_CORE_SIZE  = 182.466 130.680

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)pins.tcl

# Rows keep this far from every macro edge
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL = $(FLOW_DIR)pdn.tcl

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

# The placed cells take about 4,600 um2, a third of the 15,000 um2 of core
# that the macros leave. At 0.60 they covered half of it and left the east
# third empty, which the blender's last stage and the output ports crossed.
# At 0.45 they cover about two thirds, so the blender moves toward its
# output registers and a third stays for the tree, repair and routing.
export PLACE_DENSITY          = 0.45

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chains are stitched by location once the cells have their global places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl

# The flow drops SDC_FILE before the tree is built, so the tree hook reads the
# constraints again under this name
export TREE_SDC_FILE = $(REPO_DIR)/constraints/flow.sdc

# BUFx12-class tree cells with a heavier root. CTS_EXTRA_ARGS carries the
# options that only the layout tool knows (tools/pnr.mk).
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                  -root_buf BUFx24_ASAP7_75t_L \
                  -sink_clustering_enable \
                  -repair_clock_nets \
                  $(CTS_EXTRA_ARGS)

# Port budgets are taken again from the built tree before timing is repaired,
# so the stock repair after the tree is skipped and the hook does it
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired after the tree at both corners, with a margin (ps) for the
# placement estimate, and only at the ends that miss it. What routing takes
# back is repaired by the ECO on sign-off's own parasitics, so the repair
# after global routing is skipped: on its estimate it padded about 1,000 ends
# that met hold (run 006 record).
export HOLD_SLACK_MARGIN       = 5
export SETUP_SLACK_MARGIN      = 0
export SKIP_INCREMENTAL_REPAIR = 1

# Delay cells that hold repair may use after the tree and in the ECO
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                    HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# The metrics reports trace paths from scan_en, which gates the clock ahead of
# the reference pin of its own input delay, and do not finish
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_pre.tcl

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Margins (ps) of the ECO's repair, which times the layout on sign-off's own
# parasitics. On the same parasitics the layout tool read hold within 0.1 ps
# of sign-off and setup 0.8 ps lower (run 006 record), so 1 ps covers the
# timers' difference and only the ends under it are repaired.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 1
