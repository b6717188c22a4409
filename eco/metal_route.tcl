# ==============================================================================
# metal_route.tcl    changed nets of a metal ECO routed and spliced in
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] held_routing.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_metal_edit.def

set block [ord::get_db_block]

set channel [open $::env(REPORTS_DIR)/metal_nets.rpt]
set names [split [string trim [read $channel]] \n]
close $channel

set blockages [held_blockages $block $::env(REPORTS_DIR)/metal_blockages.rpt]
set routed [hold_other_nets $block $::env(RESULTS_DIR)/6_0_metal_edit.def $names]

# Only the masks that the plan opens may change, so the changed nets are
# routed between these layers alone, by both routers
set bottom $::env(METAL_BOTTOM_LAYER)
set top    $::env(METAL_TOP_LAYER)
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $bottom-$top
set_routing_layers -clock $bottom-$top
global_route -verbose

held_route $routed $::env(REPORTS_DIR)/6_0_metal_drc.rpt {}
write_def $::env(RESULTS_DIR)/6_0_metal_routed.def

# Splice into the edited database, then check there. Each marker on a routed
# net is blocked for the next round, which make runs in a new session.
set candidate $::env(RESULTS_DIR)/6_0_metal_candidate.odb
held_splice $routed [held_def_patches $::env(RESULTS_DIR)/6_0_metal_routed.def] \
  $::env(RESULTS_DIR)/6_0_metal_edit.odb $candidate
set markers [held_check $candidate $routed $::env(REPORTS_DIR)/metal_markers.rpt \
  $::env(REPORTS_DIR)/6_0_metal_check.log]
if {[llength $markers] > 0} {
  set channel [open $::env(REPORTS_DIR)/metal_blockages.rpt a]
  puts $channel [join $markers \n]
  close $channel
  puts "metal_route: [llength $markers] markers on the routed nets in the edited database, blocked for the next round"
  exit
}
file rename -force $candidate $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 1271 "changed nets clean in the edited database, with $blockages blockages"
puts "metal_route: written $::env(RESULTS_DIR)/6_1_fill.odb, [llength $routed] nets spliced"
