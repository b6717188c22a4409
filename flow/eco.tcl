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
# extraction drops the router's patches from a database that is written later.
# The placement estimate is set first, so that the nets that the repair
# changes are estimated from their Steiner trees while every other net keeps
# its extracted wires. Without it the resizer falls back to wire-load models
# (EST-0027), that is to no wire at all, and its buffers failed slew and
# setup once routed and extracted.
estimate_parasitics -placement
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
# Hold is repaired up to its margin. The shift mode takes its port budgets
# from a reference register of its own, so a port path at +2.5 ps here was
# 0.1 ps short in shift at FF in sign-off (run full_3).
dict for {scene sides} $free_slacks {
  if {[dict get $sides min] < $hold_margin} {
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

  # The wires read back from the database were split where the full run's
  # first routing pass had its worker edges, every seven routing cells from
  # the grid origin, and a new session puts its first pass edges in the same
  # places. Where such a split end lies on a pin whose access points are all
  # across the edge, the near worker finds the pin without an access point
  # and stops (DRT-1231). The routing grid is therefore moved by half a cell
  # for this routing, and put back afterwards.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  $grid resetGrid
  $grid addGridPatternX [expr {[lindex $grid_x 0] + $step_x / 2}] [llength $grid_x] $step_x
  $grid addGridPatternY [expr {[lindex $grid_y 0] + $step_y / 2}] [llength $grid_y] $step_y

  # Read back from the database, the clock nets with a non-default rule are
  # judged at the rule's double spacing also next to their pins, where the
  # full run's router had narrowed them to the default rule. That gives
  # hundreds of markers against the rails which the router does not clear
  # while the rule holds. The rule is lifted from every such net that keeps
  # its wires, and set again after routing.
  set kept_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend kept_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }

  # Detailed route, with the arguments of the flow's route stage
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1

  # The router is called once. A call that follows a stopped one starts from
  # the markers of the stopped pass, so a retry does not converge.
  if {[llength $touched] > 0} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      utl::error FLW 988 "detailed routing after the repair stopped: $message"
    }
    set markers [regexp -all -inline {Number of violations = ([0-9]+)} $output]
    if {[llength $markers] == 0} {
      utl::error FLW 986 "no violation count in the router's output"
    }
    if {[lindex $markers end] != 0} {
      utl::error FLW 987 "[lindex $markers end] routing violations left after the repair"
    }
  }

  # Grid and rules back
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
  foreach {net rule} $kept_rules {
    $net setNonDefaultRule $rule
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
