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
export PLACE_DENSITY          = 0.60

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chains are stitched by location once the cells have their global places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
