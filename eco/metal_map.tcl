# ==============================================================================
# metal_map.tcl    spare map after a metal fix, taken and free
# ==============================================================================

# Run as: tclsh eco/metal_map.tcl SPARE_MAP FINAL.def OUT

lassign $argv spare_map final_def out_file

# Pins of the spares in the final DEF, with their nets
set pin_net [dict create]
set channel [open $final_def]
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
  if {[regexp {^\s*\+ ROUTED|^\s*NEW } $line]} continue
  foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
    if {$inst ne "PIN" && [string match spare_* $inst]} {
      dict lappend pin_net $inst [list $pin $net]
    }
  }
}
close $channel

# A spare is taken when a pin of it is on a net other than its cluster's tie
# nets
set channel [open $spare_map]
set lines [split [string trim [read $channel]] \n]
close $channel
set out [open $out_file w]
puts $out "# spare cells of release 1.3, written by eco/metal_map.tcl"
puts $out [format "# %-22s %-8s %-9s %-24s %9s %9s %-6s %-5s %s" cell cluster region master x_um y_um orient state nets]
set taken [dict create]
set free [dict create]
foreach line $lines {
  if {[string index $line 0] eq "#"} continue
  lassign $line cell cluster region master x y orient tie
  set nets {}
  set state free
  set pins [expr {[dict exists $pin_net $cell] ? [dict get $pin_net $cell] : {}}]
  foreach pair $pins {
    lassign $pair pin net
    lappend nets "$pin=$net"
    if {![regexp "^${cluster}_(high|low)\$" $net]} {
      set state taken
    }
  }
  if {[string match *_tie_* $cell]} {
    set state tie
  }
  if {$state eq "taken"} {
    dict incr taken $region
  } elseif {$state eq "free"} {
    dict incr free $region
  }
  puts $out [format "%-24s %-8s %-9s %-24s %9s %9s %-6s %-5s %s" $cell $cluster $region $master $x $y $orient \
    $state [expr {$state eq "taken" ? [join [lsort $nets] " "] : "-"}]]
}
close $out

foreach region [lsort -unique [concat [dict keys $taken] [dict keys $free]]] {
  puts [format "metal_map: %-9s taken %3d free %3d" $region \
    [expr {[dict exists $taken $region] ? [dict get $taken $region] : 0}] \
    [expr {[dict exists $free $region] ? [dict get $free $region] : 0}]]
}
set total_taken 0
dict for {region count} $taken {
  incr total_taken $count
}
if {$total_taken == 0} {
  puts "metal_map: FAIL, no spare is taken"
  exit 1
}
puts "metal_map: $total_taken spares taken, map written to $out_file"
