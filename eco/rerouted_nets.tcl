# ==============================================================================
# rerouted_nets.tcl    nets whose wires the ECO changed, by DEF
# ==============================================================================

# Run as: tclsh eco/rerouted_nets.tcl START.def ECO.def PATCHED_NETS OUT

lassign $argv start_def eco_def patched_file out_file

# Each net's statement in the NETS section, pins and wiring, by name
proc read_nets {file} {
  set nets [dict create]
  set channel [open $file r]
  set inside 0
  set name ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS [0-9]+ ;} $line]} { set inside 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set text $line
    } else {
      append text "\n" $line
    }
    if {[regexp {;\s*$} $line]} {
      dict set nets $name $text
    }
  }
  close $channel
  if {!$inside} {
    error "rerouted_nets: no NETS section in $file"
  }
  return $nets
}

set start [read_nets $start_def]
set eco   [read_nets $eco_def]

set patched [dict create]
set channel [open $patched_file r]
foreach line [split [read $channel] \n] {
  if {$line ne ""} { dict set patched $line 1 }
}
close $channel

set counts [dict create new 0 removed 0 patched 0 neighbour 0]
set lines {}
dict for {name text} $eco {
  if {![dict exists $start $name]} {
    lappend lines "new $name"
    dict incr counts new
  } elseif {[dict get $start $name] ne $text} {
    set kind [expr {[dict exists $patched $name] ? "patched" : "neighbour"}]
    lappend lines "$kind $name"
    dict incr counts $kind
  }
}
dict for {name text} $start {
  if {![dict exists $eco $name]} {
    lappend lines "removed $name"
    dict incr counts removed
  }
}

set channel [open $out_file w]
puts $channel "# kind  net"
puts $channel [join [lsort $lines] \n]
close $channel
puts [format "rerouted_nets: %d new, %d removed, %d rerouted by the patch, %d neighbours rerouted, of %d start nets" \
  [dict get $counts new] [dict get $counts removed] [dict get $counts patched] [dict get $counts neighbour] [dict size $start]]
