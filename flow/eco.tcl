# ==============================================================================
# eco.tcl    timing repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_timing.tcl]
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Size and pin shapes of a master. Masters that differ only in threshold
# voltage have the same footprint, so a cell swapped between them keeps its
# place.
set ::footprints [dict create]
proc footprint {master} {
  global footprints
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set footprints $name $shapes
  }
  return [dict get $footprints $name]
}

# Worst slack of every scene on either side, in ps
proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set slacks $scene $side [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    }
  }
  return $slacks
}

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

# The routed database was extracted in a session of its own, because
# extraction drops the router's patches from a database that is written later
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_route.spef
}
# The stage's SDC already counts port budgets from the built tree. Reading the
# SDC again would replace input delays that have a reference pin, which
# OpenSTA does not survive.
set_propagated_clock [all_clocks]

# Setup is judged as in the functional mode, with both test inputs held low.
# The stage's SDC leaves them free for hold repair, which times the scan
# enable pins at the core period. Hold is judged with them free, so that the
# shift paths count too.
set test_inputs [get_ports {scan_mode scan_en}]
set_case_analysis 0 $test_inputs
report_stage_timing route_func
set func_slacks [worst_slacks]
unset_case_analysis $test_inputs
report_stage_timing route
set free_slacks [worst_slacks]

# Slew and load limits, read from the extracted wires
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
utl::info FLW 985 "$slew_misses slew and $load_misses load violations on the routed database"
set repair_electrical [expr {$slew_misses + $load_misses > 0}]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set repair_setup 0
set repair_hold  0
dict for {scene sides} $func_slacks {
  if {[dict get $sides max] < $setup_margin} {
    set repair_setup 1
  }
}
dict for {scene sides} $free_slacks {
  if {[dict get $sides min] < 0} {
    set repair_hold 1
  }
}

if {!$repair_electrical && !$repair_setup && !$repair_hold} {
  puts "eco: no slew, load, setup or hold violation, the routed database is kept"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file mtime $::env(RESULTS_DIR)/6_1_fill.odb [clock seconds]
} elseif {!$::env(ECO_REPAIR)} {
  utl::warn FLW 991 [format "repair is off: slew %d, load %d, setup %s, hold %s left on the routed database" \
    $slew_misses $load_misses [expr {$repair_setup ? "missed" : "met"}] [expr {$repair_hold ? "missed" : "met"}]]
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file mtime $::env(RESULTS_DIR)/6_1_fill.odb [clock seconds]
} else {
  # ----------------------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------------------

  # Cells and connections before the repair
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  set wired_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] \
        [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
      if {[$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
      }
    }
  }

  remove_fillers
  global_route -start_incremental

  # The margins cover the difference between this extraction and sign-off's
  if {$repair_electrical} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
  if {$repair_setup} {
    set_case_analysis 0 $test_inputs
    repair_timing -setup -setup_margin $setup_margin -verbose
    unset_case_analysis $test_inputs
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # Only new and resized cells are legalized; every other cell stays put so
  # that its wires hold
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or that reach a cell that was added, moved or
  # given another footprint, lose their wires and are routed again. A master
  # swap removes the wires of the cell's nets even within one footprint, so
  # those are routed again too.
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins
                       || ([$net getWire] eq "NULL" && [dict exists $wired_before $name])}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst [$iterm getInst]
      set before [expr {[dict exists $cells_before [$inst getName]] ?
        [dict get $cells_before [$inst getName]] : ""}]
      if {$before ne [list [footprint [$inst getMaster]] {*}[$inst getLocation]]} {
        set changed 1
      }
    }
    if {$changed} {
      lappend touched $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 981 "[llength $touched] nets routed again after the repair"
  global_route -end_incremental

  # The router can stop on a pin next to a changed cell that has no access
  # point left between the wires kept around it (DRT-1231), even on a net that
  # was not touched. The wires of every net on that cell and its neighbours
  # within 1.5 um are then removed and the routing is started again. Removing
  # every wire instead left 515 markers that the router did not clear.
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1]
  set reach [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  set routed [expr {[llength $touched] == 0}]
  for {set attempt 1} {!$routed && $attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set markers [regexp -all -inline {Number of violations = ([0-9]+)} $output]
      if {[llength $markers] == 0} {
        utl::error FLW 986 "no violation count in the router's output"
      }
      if {[lindex $markers end] != 0} {
        utl::error FLW 987 "[lindex $markers end] routing violations left after the repair"
      }
      set routed 1
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0} {
      utl::error FLW 988 "detailed routing after the repair stopped: $message"
    }
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 989 "no cell for pin $pin"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
            [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
    }
    utl::warn FLW 984 "attempt $attempt: [expr {[llength $pins] / 2}] pins without access, wires of $cleared nets around them removed"
  }
  if {!$routed} {
    utl::error FLW 990 "detailed routing after the repair did not finish in four attempts"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    utl::error FLW 982 "nets left unrouted after the repair"
  }

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
