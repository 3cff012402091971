# =============================================================================
# pnr.mk : place-and-route tool for the layout flow
# =============================================================================

# The flow runs on laypnr, which takes OpenROAD's commands. Its databases are
# not readable by OpenROAD, so layouts leave the flow as DEF.
PNR_EXE   ?= /usr/local/bin/laypnr
PNR_CORES ?= 8

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# laypnr spends skew on data paths unless -max_skew bounds it. The bound (ps)
# covers the tree and a reserve for routing.
CTS_EXTRA_ARGS = -max_skew 40

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# laypnr's hold repair pads every end it finds near the margin, for the
# wires to come, unless told to repair only the ends that miss the margin. The
# tree stage and the ECO pass this to repair_timing.
HOLD_REPAIR_ARGS = -hold_missed_only

PNR_VARIABLES = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
                'CTS_EXTRA_ARGS=$(CTS_EXTRA_ARGS)' 'HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)'
