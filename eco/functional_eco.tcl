# ==============================================================================
# functional_eco.tcl    logic change on release 1.0's routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow stage_timing.tcl]
source [file join [file dirname [info script]] netlist_patch.tcl]
load_design eco_start.odb eco_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Every start cell, its master and place, and every net's pins and wire
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# The start's chains, traced by the stitch script, which also gives the walks
# used below
set ::scan_check_only 1
set lengths_before [source $::env(SCAN_STITCH_TCL)]
unset ::scan_check_only

# Fill and decap cells are taken out while new cells are placed. Those that no
# new cell covers come back afterwards with their names and places.
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 1101 "[llength $fills] fill and decap cells taken out"

global_route -start_incremental

# ------------------------------------------------------------------------------
# New synthesis
# ------------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
set synth [[$synth_db getChip] getBlock]

set libraries [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]]
patch::read_functions $libraries

# Same random values on every run
expr {srand(1101)}
patch::index_start $block

# ------------------------------------------------------------------------------
# New registers
# ------------------------------------------------------------------------------

# Registers that only the new synthesis has are built as scan flops, as the
# floorplan stage's swap does
set new_flops {}
foreach inst [$synth getInsts] {
  if {![patch::is_sequential $inst] || [$block findInst [$inst getName]] ne "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    utl::error FLW 1102 "new register [$inst getName] is a $master, which has no scan twin here"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$inst getName]]
  set output [[$inst findITerm QN] getNet]
  [$flop findITerm QN] connect [patch::new_net $block "eco_net_[string trim [$output getName] _]"]
  lappend new_flops [list $flop $inst]
}

# ------------------------------------------------------------------------------
# Changed inputs
# ------------------------------------------------------------------------------

# Each input of a register, clock gate or macro, and each output port, is
# compared by its signature. Clock pins are compared by their source.
set changed {}
set new_names [lmap pair $new_flops {[lindex $pair 0] getName}]
foreach inst [$synth getInsts] {
  if {![patch::is_sequential $inst]} continue
  set start [$block findInst [$inst getName]]
  set is_new [expr {[$inst getName] in $new_names}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set start_iterm [$start findITerm $pin]
    if {$start_iterm eq "NULL"} {
      utl::error FLW 1103 "[$inst getName] has no pin $pin in the start"
    }
    if {[patch::is_clock_pin $iterm]} {
      if {!$is_new && [patch::clock_source [$iterm getNet]] ne [patch::clock_source [$start_iterm getNet]]} {
        utl::error FLW 1104 "the clock of [$inst getName] changed, which this ECO does not handle"
      }
      continue
    }
    set start_net [$start_iterm getNet]
    if {$is_new || $start_net eq "NULL" ||
        [patch::signature [$iterm getNet]] != [patch::signature $start_net]} {
      lappend changed $start_iterm $iterm
    }
  }
}
# The scan outputs are tied low in synthesis and driven by the chains in the
# start, so they are left out
foreach bterm [$synth getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set start [$block findBTerm [$bterm getName]]
  if {[patch::signature [$bterm getNet]] != [patch::signature [$start getNet]]} {
    utl::error FLW 1105 "output [$bterm getName] changed, which this ECO does not handle"
  }
}
utl::info FLW 1106 "[llength $new_flops] new registers, [expr {[llength $changed] / 2}] changed inputs"
foreach {start_iterm iterm} $changed {
  puts "eco: changed input [[$start_iterm getInst] getName]/[[$start_iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Logic
# ------------------------------------------------------------------------------

set loosened {}
foreach {start_iterm iterm} $changed {
  set source [patch::realize $block [$iterm getNet]]
  set old [$start_iterm getNet]
  if {$old eq $source} continue
  if {$old ne "NULL"} {
    $start_iterm disconnect
    lappend loosened $old
  }
  $start_iterm connect $source
}
patch::sweep $block $loosened

# A start net that feeds several new gates does so through a buffer of its
# own. Loaded directly, the register of access_address[0] drove 47 pins with
# a slew of 385 ps and the job table writes missed setup by 128 ps (run
# eco11_2).
set buffer_master [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
lassign [lrange $::env(MIN_BUF_CELL_AND_PORTS) 1 2] buffer_input buffer_output
set new_net_names [dict create]
foreach net $patch::new_nets {
  dict set new_net_names [$net getName] 1
}
set taps [dict create]
foreach gate $patch::added {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $new_net_names [$net getName]]} {
      dict lappend taps [$net getName] $iterm
    }
  }
}
set tap_buffers {}
dict for {name iterms} $taps {
  if {[llength $iterms] < 2} continue
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $buffer_master "eco_tap_$index"]
  set tap_net [patch::new_net $block "eco_tap_net_$index"]
  [$buffer findITerm $buffer_input] connect [$block findNet $name]
  [$buffer findITerm $buffer_output] connect $tap_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend tap_buffers $buffer
}
utl::info FLW 1118 "[llength $tap_buffers] start nets feed new gates through a buffer of their own"

set new_insts [concat [lmap pair $new_flops {lindex $pair 0}] $patch::added $tap_buffers]
utl::info FLW 1107 [format "%d cells added (%d registers, %d gates, %d tap buffers), %d cells removed" \
  [llength $new_insts] [llength $new_flops] [llength $patch::added] [llength $tap_buffers] \
  [llength $patch::removed]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, new
# cells by their own start, then is legalized with every start cell held
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set places [dict create]
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } elseif {$neighbour ni $new_insts && [$neighbour isPlaced]} {
          lassign [cell_center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places $inst]} {
    utl::error FLW 1108 "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $places $inst]
  $inst setPlacementStatus PLACED
}

proc hold_start_cells {block new_insts} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

set held [hold_start_cells $block $new_insts]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock and scan enable
# ------------------------------------------------------------------------------

# A new register takes the clock leaf of the nearest start register with the
# same clock source, and the scan enable of the nearest start scan flop. No
# leaf takes more than four new sinks.
set sinks_per_net 4
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_insts} {
    lappend start_flops $inst
  }
}

proc nearest_net {flop candidates pin taken limit} {
  lassign [cell_center $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set net [[$candidate findITerm $pin] getNet]
    if {$net eq "NULL" || ([dict exists $taken $net] && [dict get $taken $net] >= $limit)} continue
    lassign [cell_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set clock_sources [dict create]
foreach flop $start_flops {
  dict lappend clock_sources [patch::clock_source [[$flop findITerm CLK] getNet]] $flop
}
set taken_clock  [dict create]
set taken_enable [dict create]
foreach pair $new_flops {
  lassign $pair flop inst
  set source [patch::clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_sources $source]} {
    utl::error FLW 1109 "no start register shares the clock source of [$flop getName]"
  }
  set leaf [nearest_net $flop [dict get $clock_sources $source] CLK $taken_clock $sinks_per_net]
  set enable [nearest_net $flop $start_flops SE $taken_enable $sinks_per_net]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  dict incr taken_clock $leaf
  dict incr taken_enable $enable
  puts "eco: [$flop getName] clocked by [$leaf getName], scan enable [$enable getName]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The new flops are stitched in one run after the nearest start flop, between
# it and its successor
set first_stages {}
foreach pair [scan_synchronizer_pairs $block] {
  lappend first_stages [lindex $pair 0]
}

set order {}
if {[llength $new_flops]} {
  set remaining [lmap pair $new_flops {lindex $pair 0}]
  lassign [cell_center [lindex $remaining 0]] x y
  set anchor ""
  set anchor_distance 0
  foreach flop $start_flops {
    if {$flop in $first_stages} continue
    set successor ""
    foreach load [scan_loads [scan_pin $flop QN]] {
      if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        set successor $load
      }
    }
    if {$successor eq ""} continue
    lassign [cell_center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$anchor eq "" || $distance < $anchor_distance} {
      set anchor $flop
      set anchor_successor $successor
      set anchor_distance $distance
    }
  }

  # Nearest neighbour order from the anchor
  set current $anchor
  while {[llength $remaining]} {
    lassign [cell_center $current] x y
    set best ""
    foreach flop $remaining {
      lassign [cell_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend order $best
    set remaining [lsearch -all -inline -exact -not $remaining $best]
    set current $best
  }

  set link [$anchor_successor getNet]
  $anchor_successor disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [scan_pin $flop QN]
  }
  $anchor_successor connect $link
  utl::info FLW 1110 "[llength $order] new flops stitched after [$anchor getName], before [[$anchor_successor getInst] getName]"
}
set ::scan_check_only 1
set lengths [source $::env(SCAN_STITCH_TCL)]
unset ::scan_check_only
utl::info FLW 1111 "scan chains of $lengths flops, before $lengths_before"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc touched_nets {block pins_before cells_before} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] ||
        [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $cells_before [$inst getName]] ?
        [lrange [dict get $cells_before [$inst getName]] 0 2] : ""}]
      if {$before ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# Every start net keeps its extracted parasitics from the start's SPEF, where
# the reader passes over pins that the patch removed. Pins added to a start net
# have no wire there, so their load is a little low. New nets are estimated
# from placement.
estimate_parasitics -placement
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_start.spef
}
set_propagated_clock [all_clocks]

set test_inputs [get_ports {scan_mode scan_en}]
set_case_analysis 0 $test_inputs
report_stage_timing eco_patch_func
unset_case_analysis $test_inputs
report_stage_timing eco_patch

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Only new nets and cells may change while slew, load, setup and hold are
# repaired. Start cells on a new net are left free too, since the resizer
# cannot buffer a net in front of a held pin, but only drivers are resized.
set new_net_names [dict create]
foreach net $patch::new_nets {
  dict set new_net_names [$net getName] 1
}
set new_inst_names [dict create]
foreach inst $new_insts {
  dict set new_inst_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new_inst_names [$inst getName]]} continue
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_net_names [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 $test_inputs
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_case_analysis $test_inputs
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells added by the repair are legalized like the patch's own
set eco_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] ||
      [lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    lappend eco_insts $inst
  }
}
set held [hold_start_cells $block $eco_insts]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set_case_analysis 0 $test_inputs
report_stage_timing eco_repair_func
unset_case_analysis $test_inputs
report_stage_timing eco_repair

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set touched [touched_nets $block $pins_before $cells_before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1112 "[llength $touched] nets routed again"
global_route -end_incremental

# The start's wires were split where its first routing pass had its worker
# edges, and a new session puts them in the same places, where a pin can lose
# every access point (DRT-1231, run eco_1). The routing grid is moved by half a
# cell for this routing.
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
$grid resetGrid
$grid addGridPatternX [expr {[lindex $grid_x 0] + $step_x / 2}] [llength $grid_x] $step_x
$grid addGridPatternY [expr {[lindex $grid_y 0] + $step_y / 2}] [llength $grid_y] $step_y

# Clock nets read back with a non-default rule are judged at its spacing next
# to their pins too, which the router cannot clear while the rule holds. The
# rule is lifted from nets that keep their wires, and set again afterwards.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $net ni $touched} {
    lappend kept_rules $net $rule
    $net setNonDefaultRule NULL
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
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

utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
if {$failed} {
  utl::error FLW 1113 "detailed routing of the ECO stopped: $message"
}
set markers [regexp -all -inline {Number of violations = ([0-9]+)} $output]
if {[llength $markers] == 0} {
  utl::error FLW 1114 "no violation count in the router's output"
}
if {[lindex $markers end] != 0} {
  utl::error FLW 1115 "[lindex $markers end] routing violations left after the ECO"
}

$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] $step_x
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] $step_y
foreach {net rule} $kept_rules {
  $net setNonDefaultRule $rule
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Start fill comes back where no new cell stands. The gaps that the new cells
# leave in the freed sites, and the sites of removed gates, are filled here,
# widest cell first, because the placer's own fill does not see fill cells
# that are already placed. A row left open breaks its n-well (run
# release_1_1).
set rows [dict create]
foreach inst $eco_insts {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set freed [dict create]
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    dict set fill_masters $name [$master getWidth]
  }
}
set restored 0
foreach fill $fills {
  lassign $fill name master x y orient status
  set width [[$db findMaster $master] getWidth]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    dict lappend freed $y [list $x [expr {$x + $width}] $orient]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}

foreach cell $patch::removed {
  lassign $cell name master x y orient
  dict lappend freed $y [list $x [expr {$x + [[$db findMaster $master] getWidth]}] $orient]
}

set widest_first [lsort -integer -decreasing -stride 2 -index 1 [dict get $fill_masters]]
set added_fill 0
dict for {y spans} $freed {
  set taken [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right orient
    set x $left
    while {$x < $right} {
      set blocked ""
      foreach cell $taken {
        if {$x >= [lindex $cell 0] && $x < [lindex $cell 1]} {
          set blocked [lindex $cell 1]
        }
      }
      if {$blocked ne ""} {
        set x $blocked
        continue
      }
      set limit $right
      foreach cell $taken {
        if {[lindex $cell 0] > $x && [lindex $cell 0] < $limit} {
          set limit [lindex $cell 0]
        }
      }
      set placed 0
      foreach {master width} $widest_first {
        if {$x + $width <= $limit} {
          set inst [odb::dbInst_create $block [$db findMaster $master] "eco_fill_$added_fill"]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr added_fill
          set x [expr {$x + $width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        utl::error FLW 1119 "a gap of [expr {$limit - $x}] dbu at $x $y takes no fill cell"
      }
    }
  }
}
utl::info FLW 1116 "$restored of [llength $fills] fill and decap cells back in place, $added_fill new ones"

# Every row that the ECO opened must be closed again from end to end
set row_spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach y [dict keys $freed] {
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend row_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}
set open_sites 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {![dict exists $freed $y]} continue
  set box [$row getBBox]
  set x [$box xMin]
  foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
    lassign $span left right
    if {$right <= [$box xMin] || $left >= [$box xMax]} continue
    if {$left > $x} {
      utl::warn FLW 1121 "row at y $y is open from $x to $left dbu"
      incr open_sites
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    utl::warn FLW 1121 "row at y $y is open from $x to [$box xMax] dbu"
    incr open_sites
  }
}
if {$open_sites > 0} {
  utl::error FLW 1120 "$open_sites gaps left in the rows that the ECO opened"
}
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 1117 "nets left unrouted after the ECO"
}

# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------

set channel [open $::env(REPORTS_DIR)/eco_cells.rpt w]
puts $channel "# change  cell  master  x_um  y_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} continue
  lassign [$inst getLocation] x y
  set place [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {![dict exists $cells_before $name]} {
    puts $channel "added $name $master $place"
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    puts $channel "resized $name [lindex [dict get $cells_before $name] 0] $master $place"
  }
}
foreach cell $patch::removed {
  lassign $cell name master x y
  puts $channel [format "removed %s %s %.3f %.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

set channel [open $::env(REPORTS_DIR)/eco_nets.rpt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  puts $channel [$net getName]
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
