# ==============================================================================
# spare_check.tcl    router's rule check around every spare cluster
# ==============================================================================

# Run as: SPARE_CHECK_ODB=<database> SPARE_CHECK_OUT=<markers> openroad -exit -no_splash eco/spare_check.tcl

read_db $::env(SPARE_CHECK_ODB)
set block [ord::get_db_block]
set out $::env(SPARE_CHECK_OUT)
set margin 3000

# One box around each cluster, 3 um beyond its cells
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {![dict exists $boxes $cluster]} {
    dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  lassign [dict get $boxes $cluster] x1 y1 x2 y2
  dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
if {[dict size $boxes] == 0} {
  puts "spare_check: FAIL, no spare cluster in $::env(SPARE_CHECK_ODB)"
  exit 1
}

# Markers that touch a tie net, each as layer, box in dbu, type and sources
set markers {}
dict for {cluster box} $boxes {
  lassign $box x1 y1 x2 y2
  set report $out.$cluster
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  if {![file exists $report]} {
    puts "spare_check: FAIL, no report for $cluster"
    exit 1
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  file delete $report
  foreach {all type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {net:spare_[0-9]+_(high|low)\M} $sources]} continue
    lappend markers [list $layer [expr {round($bx1 * 1000)}] [expr {round($by1 * 1000)}] \
      [expr {round($bx2 * 1000)}] [expr {round($by2 * 1000)}] $type $sources]
  }
  if {[regexp -all {violation type:} $text] != [llength [regexp -all -inline {bbox = } $text]]} {
    puts "spare_check: FAIL, unread lines in the report of $cluster"
    exit 1
  }
}

set channel [open $out w]
foreach marker [lsort -unique $markers] {
  puts $channel $marker
}
close $channel
puts "spare_check: [llength [lsort -unique $markers]] markers on tie nets around [dict size $boxes] clusters"
