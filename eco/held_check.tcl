# ==============================================================================
# held_check.tcl    router's rule check around routed nets
# ==============================================================================

# Run as: HELD_CHECK_ODB=<database> HELD_CHECK_OUT=<markers> HELD_CHECK_BOXES=<{net x1 y1 x2 y2} ...>
#         openroad -exit -no_splash eco/held_check.tcl

read_db $::env(HELD_CHECK_ODB)
set out $::env(HELD_CHECK_OUT)
set margin 3000

set names {}
foreach box $::env(HELD_CHECK_BOXES) {
  lappend names [lindex $box 0]
}

# Markers that touch a routed net, each as layer, box in dbu, type and sources
set markers {}
set index 0
foreach box $::env(HELD_CHECK_BOXES) {
  lassign $box name x1 y1 x2 y2
  set report $out.[incr index]
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  if {![file exists $report]} {
    puts "held_check: FAIL, no report around $name"
    exit 1
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  file delete $report
  set found [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  if {[regexp -all {violation type:} $text] * 8 != [llength $found]} {
    puts "held_check: FAIL, unread lines in the report around $name"
    exit 1
  }
  foreach {all type sources bx1 by1 bx2 by2 layer} $found {
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> net] && [lsearch -exact $names $net] >= 0} {
        set ours 1
      }
    }
    if {!$ours} continue
    lappend markers [list $layer [expr {round($bx1 * 1000)}] [expr {round($by1 * 1000)}] \
      [expr {round($bx2 * 1000)}] [expr {round($by2 * 1000)}] $type $sources]
  }
}

set channel [open $out w]
foreach marker [lsort -unique $markers] {
  puts $channel $marker
}
close $channel
puts "held_check: [llength [lsort -unique $markers]] markers on [llength $names] routed nets"
