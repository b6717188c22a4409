# ==============================================================================
# path_classes.tcl    setup slack by path class at one period
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_ODB)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted, unless CLASSES_SPEF names its extraction,
# and a placed one estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
    set spef $::env(CLASSES_SPEF)
  } else {
    set spef $::env(RESULTS_DIR)/classes_[file tail [file rootname $::env(CLASSES_ODB)]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

# Sign-off's reading: both test inputs held and, once the tree is built,
# clocks propagated and port budgets from its mean arrival
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
unset -nocomplain ::env(SCAN_INPUTS_FREE)
read_sdc $::env(CLASSES_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# The first pattern that matches "start -> end" names the class. Macro pins
# are named by instance and pin, registers by instance.
set classes {
  "ring crossing"             {^CROSS}
  "ingress port"              {^in_|-> in_ready$}
  "egress port"               {^out_credit|-> out_}
  "ring port"                 {^ring_|-> ring_out}
  "scan port"                 {^scan_|-> scan_out}
  "macro address, write data" {-> .*u_(ram|state_ram)[^ ]*/[A-Za-z_]+(\[[0-9]+\])?$}
  "macro read"                {^.*u_(ram|state_ram)[^ ]*/clk }
  "add cycle"                 {-> .*u_rmw\.u_acc\[[0-9]+\]\.(row_stage\[0\]|saturated)}
  "bypass select"             {-> .*(u_slot_state|u_rmw\.u_acc\[[0-9]+\](\.u_lane\[[0-9]+\])?)\.(select_|accumulate)}
  "bitmap cycle"              {-> .*u_slot_state\.(state_stage\[0\]|decided_|[a-z_]*match_q|[a-z_]*present_q)}
  "credit and framing"        {-> .*u_ingress\.(credit_count|in_ready|second_pending|discarding|malformed|packet_valid|release_hold)}
  "other"                     {.}
}

proc pin_label {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  set inst [get_property $pin full_name]
  regsub {/[^/]+$} $inst {} inst
  set master [get_property [get_cells $inst] ref_name]
  if {[string match fakeram* $master]} {
    return $name
  }
  return $inst
}

set period_ps [expr {[get_property [get_clocks clk] period] }]
puts "\npath_classes: $::env(CLASSES_ODB), clk period $period_ps ps, parasitics $source,\
 clock [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

set summary [dict create]
foreach {class pattern} $classes {
  dict set summary $class [list 1e9 0 ""]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 100 -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne ""} {
    set start_clock [get_property $start_clock full_name]
  }
  if {$end_clock ne ""} {
    set end_clock [get_property $end_clock full_name]
  }
  set label "[pin_label $start] -> [pin_label $end]"
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    set label "CROSS $label"
  }
  set slack [expr {[get_property $path slack]}]
  foreach {class pattern} $classes {
    if {[regexp -- $pattern $label]} {
      lassign [dict get $summary $class] worst count example
      if {$slack < 0} {
        incr count
      }
      if {$slack < $worst} {
        set worst $slack
        set example $label
      }
      dict set summary $class [list $worst $count $example]
      break
    }
  }
}

puts [format "%-27s %10s %10s  %s" class "worst ps" "failing" "worst path"]
foreach {class pattern} $classes {
  lassign [dict get $summary $class] worst count example
  if {$worst >= 1e9} {
    puts [format "%-27s %10s %10d  %s" $class "-" 0 "no path within 100 ps of failing"]
  } else {
    puts [format "%-27s %10.1f %10d  %s" $class $worst $count $example]
  }
}
puts "path_classes: [llength $paths] endpoints within 100 ps of failing"
