# ==============================================================================
# config.mk    OpenROAD flow settings of the 870 ps grade
# ==============================================================================

# The settings of the 1.06 GHz grade, with the changes below
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl_fast/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/fast/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 870

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The die of the 1.06 GHz grade to the nanometre, 4,134 sites of core and two
# margins, so that the abstract drops into the same chip floorplan with the
# same pins. The channels take what the macro row leaves of the core width.
export CORE_UTILIZATION    =
export FAST_DIE_WIDTH      = 227.556
export FAST_DIE_HEIGHT     = 163.89
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/fast/floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Leaf clusters at most 60 um across, against 80 in the 1.06 GHz grade: a
# 72 um leaf wire of run fast_1 gave its far pin 61.1 ps of clock slew at FF
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Spare clusters are placed ahead of the released pre-tree hook, and the
# spare flops are set aside around the released post-tree hook
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/fast/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/fast/post_cts.tcl

# The flow's own reading adds one exception to the derived SDC
export TIMING_SDC_FILE        = $(PROJECT_DIR)/flow/fast/timing.sdc

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The stage reads port budgets from the reference register of the routing
# stage's SDC, and sign-off from the register nearest the mean on the final
# layout. In run fast_3 the two differed by up to 11 ps on the ingress port
# registers, which the stage read at +6.5 ps and sign-off at -4.3 ps, so hold
# is repaired to 15 ps here.
export ECO_HOLD_MARGIN        = 15

# Hold repair keeps 15 ps of setup slack on the paths that it buffers
# (flow/fast/eco.tcl): without it, the release run at commit b6a8cb3 read
# +16.0 ps of setup at SS before the repair and -6.6 ps in the final report,
# behind a 114 ps hold buffer that the repair's estimate had allowed.
export ECO_HOLD_SETUP_MARGIN  = 15
