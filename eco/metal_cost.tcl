# ==============================================================================
# metal_cost.tcl    wires, vias and masks of the nets a metal fix changed
# ==============================================================================

# Run as: tclsh eco/metal_cost.tcl START.def FIX.def CHANGED_NETS

lassign $argv start_def fix_def changed_file

set channel [open $changed_file]
set changed [split [string trim [read $channel]] \n]
close $channel

# Wire length per layer in dbu, vias per via and length per net, of the
# named nets
proc routing {def names} {
  set lengths [dict create]
  set net_lengths [dict create]
  set vias [dict create]
  set channel [open $def]
  set inside 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {$net ni $names} continue
    if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (.*?)\s*;?\s*$} $line -> layer rest]} continue
    if {[string first RECT $rest] >= 0} continue
    set previous {}
    foreach token [regexp -all -inline {\([^)]*\)|\S+} $rest] {
      if {[string index $token 0] eq "("} {
        lassign [string trim $token "()"] x y
        if {$previous ne {}} {
          lassign $previous px py
          if {$x eq "*"} { set x $px }
          if {$y eq "*"} { set y $py }
          dict incr lengths $layer [expr {abs($x - $px) + abs($y - $py)}]
          dict incr net_lengths $net [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
      } elseif {$token ni {TAPER TAPERRULE MASK}} {
        dict incr vias $token
      }
    }
  }
  close $channel
  return [list $lengths $vias $net_lengths]
}

# Masks a via touches, from its name: VIAnm, or a generated via naming its
# bottom and top metals
proc via_layers {via} {
  if {[regexp {^VIA([1-7])([1-7])} $via -> bottom top]} {
    return [list M$bottom V$bottom M$top]
  }
  if {[regexp {^via([1-7])_([1-7])_} $via -> bottom top]} {
    return [list M$bottom V$bottom M$top]
  }
  return {}
}

lassign [routing $start_def $changed] old_lengths old_vias old_nets
lassign [routing $fix_def $changed] new_lengths new_vias new_nets

foreach net $changed {
  set old [expr {[dict exists $old_nets $net] ? [dict get $old_nets $net] : 0}]
  set new [expr {[dict exists $new_nets $net] ? [dict get $new_nets $net] : 0}]
  puts [format "metal_cost: net %-24s %10.3f %10.3f um" $net [expr {$old / 1000.0}] [expr {$new / 1000.0}]]
}

set masks [dict create]
puts [format "metal_cost: %-6s %12s %12s %12s" layer "before_um" "after_um" "added_um"]
set total_old 0
set total_new 0
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set old [expr {[dict exists $old_lengths $layer] ? [dict get $old_lengths $layer] : 0}]
  set new [expr {[dict exists $new_lengths $layer] ? [dict get $new_lengths $layer] : 0}]
  if {$old || $new} {
    dict set masks $layer wire
  }
  incr total_old $old
  incr total_new $new
  puts [format "metal_cost: %-6s %12.3f %12.3f %12.3f" $layer [expr {$old / 1000.0}] [expr {$new / 1000.0}] \
    [expr {($new - $old) / 1000.0}]]
}
puts [format "metal_cost: %-6s %12.3f %12.3f %12.3f" total [expr {$total_old / 1000.0}] [expr {$total_new / 1000.0}] \
  [expr {($total_new - $total_old) / 1000.0}]]

set all_vias [lsort -unique [concat [dict keys $old_vias] [dict keys $new_vias]]]
set count_old 0
set count_new 0
foreach via $all_vias {
  set old [expr {[dict exists $old_vias $via] ? [dict get $old_vias $via] : 0}]
  set new [expr {[dict exists $new_vias $via] ? [dict get $new_vias $via] : 0}]
  set layers [via_layers $via]
  if {$layers eq {}} {
    puts "metal_cost: FAIL, via $via not understood"
    exit 1
  }
  foreach layer $layers {
    if {![dict exists $masks $layer]} {
      dict set masks $layer via
    }
  }
  incr count_old $old
  incr count_new $new
  puts [format "metal_cost: via %-28s %6d %6d %+6d" $via $old $new [expr {$new - $old}]]
}
puts [format "metal_cost: vias %6d before, %6d after, %+d" $count_old $count_new [expr {$count_new - $count_old}]]

# A metal reached only by via enclosures may still be unchanged where the
# enclosure lies inside a pin; sign-off's frozen check judges that
set touched {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
  if {[dict exists $masks $layer]} {
    lappend touched "$layer ([dict get $masks $layer])"
  }
}
puts "metal_cost: [llength $changed] nets, masks with their shapes: [join $touched {, }]"
