# =============================================================================
# pnr.mk : place-and-route tool for the layout flow
# =============================================================================

# The flow runs on laypnr, which takes OpenROAD's commands. Its databases are
# not readable by OpenROAD, so layouts leave the flow as DEF.
PNR_EXE   ?= /usr/local/bin/laypnr
PNR_CORES ?= 8

PNR_VARIABLES = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES)
