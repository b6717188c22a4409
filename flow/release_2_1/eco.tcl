# ==============================================================================
# eco.tcl    repair on the routed database of release 2.1
# ==============================================================================

# The released stage's slew repair reads one scene and passes two kinds of
# miss that sign-off counts: the loads of a long wire behind a wire buffer at
# SS, and the far loads of a 124-load net behind a BUFx24 at FF. After it, each
# net with a load pin within ECO_SPLIT_MARGIN of its slew limit at any scene
# gets a buffer of its own for those loads, near them.

if {![info exists ::env(ECO_SPLIT_MARGIN)] || ![string is double -strict $::env(ECO_SPLIT_MARGIN)]} {
  puts "eco: FAIL: ECO_SPLIT_MARGIN is not set to a number"
  exit 1
}

# Load pins near their slew limit, by net
proc slew_near_limit {fraction} {
  set nets [dict create]
  foreach scene [sta::scenes] {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 2000 -scene $scene
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit slew]} {
        continue
      }
      if {$slew < $fraction * $limit} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net] || [lsearch -exact [dict get $nets $net] $name] < 0} {
        dict lappend nets $net $name
      }
    }
  }
  return $nets
}

proc split_slow_loads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fraction [expr {1.0 - $::env(ECO_SPLIT_MARGIN) / 100.0}]
  set count 0
  dict for {net_name pins} [slew_near_limit $fraction] {
    set load_pins [get_pins $pins]
    set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      utl::warn FLW 993 "net $net_name is driven by a port or by no single cell, left as it is"
      continue
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if {[$driver isDoNotTouch]} {
      utl::warn FLW 994 "net $net_name is driven by a dont_touch cell, left as it is"
      continue
    }

    # Buffer near the loads, a fifth of the way back to the driver
    set x 0.0
    set y 0.0
    foreach pin $load_pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    lassign [$driver getLocation] driver_x driver_y
    set x [expr {(0.8 * $x / [llength $load_pins] + 0.2 * $driver_x) / $dbu}]
    set y [expr {(0.8 * $y / [llength $load_pins] + 0.2 * $driver_y) / $dbu}]

    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split
    puts [format "eco: %d loads of %s moved to a buffer at (%.1f, %.1f)" [llength $load_pins] $net_name $x $y]
    incr count
  }
  puts "eco: $count nets split for slew"
}

rename repair_design released_repair_design
proc repair_design {args} {
  uplevel 1 [list released_repair_design {*}$args]
  split_slow_loads
}

source [file join [file dirname [file dirname [file normalize [info script]]]] fast/eco.tcl]
