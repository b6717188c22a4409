# ==============================================================================
# config.mk    OpenROAD flow settings of release 2.1
# ==============================================================================

# The settings of the 870 ps grade, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))../fast/config.mk

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/build/r21/src/rtl/*.sv))

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# After the released stage's slew repair, loads within 5% of their slew limit
# at any scene get a buffer of their own (flow/release_2_1/eco.tcl)
export ECO_SPLIT_MARGIN       = 5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The flow's own reading adds one exception to the derived SDC
export TIMING_SDC_FILE  = $(PROJECT_DIR)/flow/release_2_1/timing.sdc
