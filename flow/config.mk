# ==============================================================================
# config.mk    OpenROAD flow settings of agg_slice
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export DESIGN_NAME      = agg_slice
export DESIGN_NICKNAME  = agg_slice
export PLATFORM         = asap7
export PLATFORM_DIR     = $(PROJECT_DIR)/build/platform/asap7_m7

export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        ?= $(PROJECT_DIR)/constraints/func.sdc

# The functional SDC leaves scan_mode and scan_en free for the flow, so that
# shift paths are repaired too
export SCAN_INPUTS_FREE = 1

# Fixed so that runs repeat exactly
export NUM_CORES        = 8

export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

MACRO_NAMES             = fakeram_256x128 fakeram7_256x34
MACRO_LIBS              = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)

# The macros have a typical view only, derated in the SDC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is computed in the floorplan hook from this utilization
export CORE_UTILIZATION    = 46
export CORE_ASPECT_RATIO   = 0.714
export CORE_MARGIN         = 2.16

export ACC_CHANNEL_WIDTH   = 22.0
export STATE_MACRO_INSET   = 20.0
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/post_pdn.tcl
export SCAN_SWAP_TCL       = $(PROJECT_DIR)/flow/scan_swap.tcl

# Grid straps, sized by the static drop from the M7 pins at the north and
# south edges. M6 takes 11% and M7 22% of their tracks.
export PDN_M5_PITCH        = 2.7
export PDN_M6_WIDTH        = 0.288
export PDN_M6_PITCH        = 8.1
export PDN_M7_WIDTH        = 0.544
export PDN_M7_PITCH        = 6.48

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60

# Slew and load repair keeps a margin for the difference between the flow's
# wire estimate and sign-off's extraction: the scan enable pins of full_1 were
# 11% over the limit after extraction and clean in the flow
export SLEW_MARGIN                   = 20
export CAP_MARGIN                    = 20
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/post_global_place.tcl
export SCAN_STITCH_TCL               = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_DIR)/flow/post_detail_place.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Built without insertion delays: the gates with the ring clock mux, and the
# macros, are branches tapped off the tree afterwards. Leaf clusters of 40
# sinks within 80 um keep a gate's subtree at three levels.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -sink_clustering_size 40 -sink_clustering_max_diameter 80 \
                                -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl

# Timing is repaired in the post-tree hook, after the SDC is read again
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

# Lead of the macro clock pins over the registers at the fast corner
export MACRO_CLOCK_OFFSET     = 60
export CLOCK_TAP_BUFFER       = BUFx4_ASAP7_75t_L

export HOLD_SLACK_MARGIN      = 10

# Setup is repaired to a margin, here and at global route, so that the routed
# database meets SS without repair: full_1 lost 17 ps from the tree to
# detailed route and missed by 3.5 ps
export SETUP_SLACK_MARGIN     = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/post_global_route.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Repair on the routed database, with the margins below; only the nets that
# it changes are routed again (run eco_1)
export ECO_REPAIR             = 1
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 5
export ECO_SLEW_MARGIN        = 10

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/pre_final_report.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/post_final_report.tcl
