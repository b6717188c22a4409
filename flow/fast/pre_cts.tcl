# ==============================================================================
# pre_cts.tcl    spare cells, then the released clock-tree hook
# ==============================================================================

set fast_flow_dir [file dirname [file normalize [info script]]]

source [file join $fast_flow_dir spare_cells.tcl]

# The released hook finds its scan-enable script beside itself
source [file join [file dirname $fast_flow_dir] pre_cts.tcl]
