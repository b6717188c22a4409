# ==============================================================================
# config.mk    OpenROAD flow settings of release 1.4
# ==============================================================================

# The settings of the 870 ps grade, with the changes below: the 1.06 GHz grade
# laid out again in the same die, with spares placed by the flow
include $(dir $(lastword $(MAKEFILE_LIST)))../fast/config.mk

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/build/r14/src/rtl/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 943

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The flow reads the released functional SDC, as in release 1.0
export TIMING_SDC_FILE  = $(PROJECT_DIR)/constraints/func.sdc
