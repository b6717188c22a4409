# ==============================================================================
# eco.tcl    the grade's timing repair on the routed database
# ==============================================================================
#
# The grade runs release 1.0's stage, flow/eco.tcl, unchanged but for one
# argument: its hold repair keeps ECO_HOLD_SETUP_MARGIN ps of setup slack on
# every path that it buffers, where the released stage keeps none.
#
# repair_timing checks setup before it places a hold buffer, but it reads the
# buffer's new nets from the placement estimate. In the grade's release run at
# commit b6a8cb3, the stage read the worst setup at SS at +16.0 ps before the
# repair, and the final report at -6.6 ps after it: the path from
# u_rmw.u_acc[0].row_stage[1].row[69] to u_rmw.u_acc[0].row_stage[0].row[65]
# runs through a hold buffer (HB4xp67, 114.3 ps at SS) that the repair put on
# the register's QN net, which feeds both a short path and the carry chain of
# the add cycle. The margin is about twice that miss.

if {![info exists ::env(ECO_HOLD_SETUP_MARGIN)] || ![string is double -strict $::env(ECO_HOLD_SETUP_MARGIN)]} {
  puts "eco: FAIL: ECO_HOLD_SETUP_MARGIN is not set to a number"
  exit 1
}

rename repair_timing released_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -hold] >= 0 && [lsearch -exact $args -setup_margin] < 0} {
    lappend args -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
    puts "eco: hold repair keeps $::env(ECO_HOLD_SETUP_MARGIN) ps of setup slack"
  }
  uplevel 1 [list released_repair_timing {*}$args]
}

source [file join [file dirname [file dirname [file normalize [info script]]]] eco.tcl]
