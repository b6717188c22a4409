# ==============================================================================
# spare_cells.tcl    spare-cell clusters placed before the tree
# ==============================================================================

# The hook is sourced inside a procedure of the flow, so every procedure
# below takes what it needs as arguments instead of globals.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster make-up
# ------------------------------------------------------------------------------

# The make-up and the tie of each input are those of release 1.2. The spare
# flops are LVT like the design's registers, because the RVT spare flop
# proved slow in a metal fix. The logic and tie cells stay RVT, the Vt of
# most logic cells: the logic paths of the 1.3 fix kept over 150 ps of setup
# slack on RVT delays, more than the 73 ps that the shorter period takes, and
# RVT keeps the idle spares' leakage low.
set makeup {
  sdfh  SDFHx1_ASAP7_75t_L    2 {D SE SI CLK}   low
  nand2 NAND2x1_ASAP7_75t_R   2 {A B}           high
  nor2  NOR2x1_ASAP7_75t_R    2 {A B}           low
  inv   INVx2_ASAP7_75t_R     2 {A}             low
  aoi21 AOI21x1_ASAP7_75t_R   1 {A1 A2 B}       high
  oai21 OAI21x1_ASAP7_75t_R   1 {A1 A2 B}       low
  xor2  XOR2x1_ASAP7_75t_R    1 {A B}           low
  ao22  AO22x1_ASAP7_75t_R    1 {A1 A2 B1 B2}   high
  buf   BUFx12f_ASAP7_75t_R   1 {A}             low
}
set tie_cells {
  high  TIEHIx1_ASAP7_75t_R   H
  low   TIELOx1_ASAP7_75t_R   L
}
set cluster_count   40
set north_max_reach 30.0

set order {}
foreach {kind cell count inputs tie} $makeup {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1301 "no master $cell in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend order [list $kind $index $master $inputs $tie]
  }
}
foreach {tie cell pin} $tie_cells {
  lappend order [list tie $tie [$db findMaster $cell] {} {}]
}
set spare_cells_per_cluster [llength $order]
set cluster_width 0
foreach item $order {
  incr cluster_width [[lindex $item 2] getWidth]
}

# Tie cells first, at the middle of the cluster, then the rest widest first
set order [lsort -command {apply {{a b} {
  set tie_a [expr {[lindex $a 0] eq "tie"}]
  set tie_b [expr {[lindex $b 0] eq "tie"}]
  if {$tie_a != $tie_b} { return [expr {$tie_b - $tie_a}] }
  expr {[[lindex $b 2] getWidth] - [[lindex $a 2] getWidth]}}}} $order]

# ------------------------------------------------------------------------------
# Regions of the floorplan
# ------------------------------------------------------------------------------

# The accumulator macros stand in facing pairs along the south edge. A gap of
# more than 5 um between neighbours is a channel, and the north band starts
# above their top edge. Cells within 10 um of the state macro are beside it.
set accumulators {}
set state_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "fakeram_256x128"} {
    lappend accumulators [$inst getBBox]
  } else {
    set state_macro [$inst getBBox]
  }
}
if {[llength $accumulators] != 8 || $state_macro eq ""} {
  utl::error FLW 1302 "expected eight accumulator macros and one state macro"
}
set accumulators [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $accumulators]
set band_floor 0
foreach box $accumulators {
  set band_floor [expr {max($band_floor, [$box yMax])}]
}
set channels {}
for {set index 1} {$index < [llength $accumulators]} {incr index} {
  set left  [[lindex $accumulators [expr {$index - 1}]] xMax]
  set right [[lindex $accumulators $index] xMin]
  if {$right - $left > 5 * $dbu} {
    lappend channels [list $left $right]
  }
}
set beside_margin [expr {10 * $dbu}]
set floorplan [dict create channels $channels band_floor $band_floor margin $beside_margin \
  state [list [$state_macro xMin] [$state_macro yMin] [$state_macro xMax]]]

proc spare_region {floorplan x y} {
  dict with floorplan {}
  if {$y < $band_floor} {
    set index 0
    foreach channel $channels {
      if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
        return "channel$index"
      }
      incr index
    }
    return "south"
  }
  lassign $state state_left state_bottom state_right
  if {$x >= $state_left - $margin && $x <= $state_right + $margin && $y >= $state_bottom - $margin} {
    return "bitmap"
  }
  return "north"
}

# Logic cells and registers of each region, by centre
set cells     [dict create]
set registers [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr start_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [spare_region $floorplan $x $y]
  dict lappend cells $region [list $x $y]
  if {[$master isSequential]} {
    dict lappend registers $region [list $x $y [$inst getName]]
  }
}

# ------------------------------------------------------------------------------
# Clusters for each region
# ------------------------------------------------------------------------------

# Largest remainder on the share of logic cells, with at least one cluster in
# every region that holds registers
set regions [lsort [dict keys $registers]]
set shares [dict create]
set given 0
foreach region $regions {
  set share [expr {double($cluster_count) * [llength [dict get $cells $region]] / $start_cells}]
  set count [expr {max(1, int($share))}]
  dict set shares $region [list $count [expr {max(0.0, $share - $count)}]]
  incr given $count
}
set remainders [lmap region $regions {list $region [lindex [dict get $shares $region] 1]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $cluster_count} break
  set region [lindex $entry 0]
  dict set shares $region [list [expr {[lindex [dict get $shares $region] 0] + 1}] 0]
  incr given
}
if {$given != $cluster_count} {
  utl::error FLW 1303 "$given clusters shared out, not $cluster_count"
}

proc spare_nearest {x y centres} {
  set best 0
  set best_distance ""
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc spare_weighted_median {pairs} {
  set total 0
  foreach pair $pairs {
    incr total [lindex $pair 1]
  }
  set sum 0
  foreach pair [lsort -integer -index 0 $pairs] {
    incr sum [lindex $pair 1]
    if {2 * $sum >= $total} {
      return [lindex $pair 0]
    }
  }
}

# k-medians on a 2 um grid of the region's cells, from centres spread along
# the cells in x
proc spare_k_medians {points count} {
  set grid 2000
  set bins [dict create]
  foreach point $points {
    dict incr bins [list [expr {[lindex $point 0] / $grid}] [expr {[lindex $point 1] / $grid}]]
  }
  set weighted {}
  dict for {key weight} $bins {
    lappend weighted [list [expr {[lindex $key 0] * $grid + $grid / 2}] \
      [expr {[lindex $key 1] * $grid + $grid / 2}] $weight]
  }
  set ordered [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $ordered [expr {(2 * $index + 1) * [llength $ordered] / (2 * $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [dict create]
    foreach bin $weighted {
      dict lappend members [lindex [spare_nearest {*}[lrange $bin 0 1] $centres] 0] $bin
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $members $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set group [dict get $members $index]
      lappend moved [list [spare_weighted_median [lmap bin $group {list [lindex $bin 0] [lindex $bin 2]}]] \
                          [spare_weighted_median [lmap bin $group {list [lindex $bin 1] [lindex $bin 2]}]]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# Channel centres sit on the channel's middle line, spread evenly over the
# height that its registers take
set targets [dict create]
foreach region $regions {
  set count [lindex [dict get $shares $region] 0]
  if {[string match channel* $region]} {
    set channel [lindex $channels [string range $region 7 end]]
    set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set heights [lsort -integer [lmap register [dict get $registers $region] {lindex $register 1}]]
    set low  [lindex $heights 0]
    set high [lindex $heights end]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [list $x [expr {$low + (2 * $index + 1) * ($high - $low) / (2 * $count)}]]
    }
  } else {
    set centres [spare_k_medians [dict get $cells $region] $count]
  }
  dict set targets $region $centres
}

# A north register farther than the reach from every centre moves the centre
# of its group to the point that minimises the group's farthest distance.
# The k-medians follow the density and can leave a sparse corner out.
set north_centres [dict get $targets north]
set reach [expr {$north_max_reach * $dbu}]
for {set round 0} {$round < 30} {incr round} {
  set all_centres [concat {*}[dict values $targets]]
  set worst ""
  foreach register [dict get $registers north] {
    lassign [spare_nearest {*}[lrange $register 0 1] $all_centres] index distance
    if {$worst eq "" || $distance > [lindex $worst 1]} {
      set worst [list $register $distance]
    }
  }
  if {[lindex $worst 1] <= $reach} break
  lassign [spare_nearest {*}[lrange [lindex $worst 0] 0 1] $north_centres] group
  set sums {}
  set differences {}
  foreach register [dict get $registers north] {
    lassign $register x y
    if {[lindex [spare_nearest $x $y $north_centres] 0] != $group} continue
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  lset north_centres $group [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
  dict set targets north $north_centres
  utl::info FLW 1304 [format "north centre %d moved for a register %.1f um away" $group \
    [expr {double([lindex $worst 1]) / $dbu}]]
}

foreach region $regions {
  utl::info FLW 1305 "[llength [dict get $targets $region]] clusters in $region,\
    [llength [dict get $cells $region]] cells, [llength [dict get $registers $region]] registers"
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Free spans of every row, in dbu and on the row's site grid, between the
# placed cells, taps and macros
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
set grid [dict create first_row $first_row row_height $row_height site_width $site_width]

set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set y [expr {$first_row + (([$box yMin] - $first_row) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

set free [dict create]
dict for {y segments} $rows {
  set spans {}
  set row_cells [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach segment $segments {
    lassign $segment left right orient
    set x $left
    foreach cell $row_cells {
      lassign $cell cell_left cell_right
      if {$cell_right <= $x || $cell_left >= $right} continue
      set end [expr {$left + (($cell_left - $left) / $site_width) * $site_width}]
      if {$end > $x} {
        lappend spans [list $x $end $orient]
      }
      set x [expr {max($x, $left + (($cell_right - $left + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right $orient]
    }
  }
  dict set free $y $spans
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The free place nearest to a point, within window rows, taken out of the
# free spans
proc spare_place_near {free_name grid cx cy width window} {
  upvar 1 $free_name free
  dict with grid {}
  set base [expr {$first_row + (($cy - $row_height / 2 - $first_row) / $row_height) * $row_height}]
  set best ""
  for {set step -$window} {$step <= $window} {incr step} {
    set y [expr {$base + $step * $row_height}]
    if {![dict exists $free $y]} continue
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set index 0
    foreach span [dict get $free $y] {
      lassign $span left right orient
      if {$right - $left >= $width} {
        set x [expr {max($left, min($right - $width, $cx - $width / 2))}]
        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost y index x orient
  set spans [dict get $free $y]
  lassign [lindex $spans $index] left right
  set pieces {}
  if {$x > $left} { lappend pieces [list $left $x $orient] }
  if {$x + $width < $right} { lappend pieces [list [expr {$x + $width}] $right $orient] }
  dict set free $y [lreplace $spans $index $index {*}$pieces]
  return [list $x $y $orient]
}

# The cluster goes to the nearest box of four rows by 5 um, within 8 um of
# its target, whose free spans of six sites or more add up to 1.6 times the
# cluster's width. Such a box keeps the cluster compact and its tie nets
# short. Failing one, the richest box is taken.
proc spare_anchor {free grid cx cy needed} {
  dict with grid {}
  set box_rows  4
  set box_width 5000
  set shortest  [expr {6 * $site_width}]
  set base [expr {$first_row + (($cy - $row_height / 2 - $first_row) / $row_height) * $row_height}]
  set near [dict create]
  for {set step -30} {$step < 30 + $box_rows} {incr step} {
    set y [expr {$base + $step * $row_height}]
    set spans {}
    if {[dict exists $free $y]} {
      foreach span [dict get $free $y] {
        lassign $span left right
        if {$right - $left >= $shortest && $right > $cx - 11000 && $left < $cx + 11000} {
          lappend spans [list $left $right]
        }
      }
    }
    dict set near $step $spans
  }
  set best ""
  set richest ""
  for {set step -30} {$step <= 30} {incr step} {
    for {set dx -8000} {$dx <= 8000} {incr dx 500} {
      set x0 [expr {$cx + $dx - $box_width / 2}]
      set x1 [expr {$x0 + $box_width}]
      set length 0
      for {set row 0} {$row < $box_rows} {incr row} {
        foreach span [dict get $near [expr {$step + $row}]] {
          set overlap [expr {min($x1, [lindex $span 1]) - max($x0, [lindex $span 0])}]
          if {$overlap > 0} {
            incr length $overlap
          }
        }
      }
      set centre [list [expr {$x0 + $box_width / 2}] [expr {$base + $step * $row_height + $box_rows * $row_height / 2}]]
      set cost [expr {abs($dx) + abs($step * $row_height)}]
      if {$length >= $needed && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $centre]
      }
      if {$richest eq "" || $length > [lindex $richest 0]} {
        set richest [list $length $centre]
      }
    }
  }
  return [lindex [expr {$best ne "" ? $best : $richest}] 1]
}

# Design cells before the spares, to measure what legalization moves
set design_places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set design_places [$inst getName] [$inst getLocation]
  }
}

# Each cell takes the free place nearest to its cluster's anchor, within
# three rows, or else within 10 um of rows
set clusters {}
set cluster 0
foreach region $regions {
  foreach target [dict get $targets $region] {
    lassign $target cx cy
    lassign [spare_anchor $free $grid $cx $cy [expr {$cluster_width * 16 / 10}]] ax ay
    set name [format "spare_%02d" $cluster]
    set members {}
    foreach item $order {
      lassign $item kind index master inputs tie
      set width [$master getWidth]
      set place [spare_place_near free $grid $ax $ay $width 3]
      if {$place eq ""} {
        set place [spare_place_near free $grid $ax $ay $width [expr {10000 / $row_height + 1}]]
      }
      if {$place eq ""} {
        utl::error FLW 1306 "no free place for ${name} $kind within 10 um of its target"
      }
      lassign $place x y orient
      set inst_name [expr {$kind eq "tie" ? "${name}_tie_$index" : "${name}_${kind}_$index"}]
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members [list $inst $inputs $tie]
    }
    lappend clusters [list $name $region $cx $cy $members]
    incr cluster
  }
}

# ------------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------------

set tie_nets 0
foreach cluster_record $clusters {
  lassign $cluster_record name region cx cy members
  foreach {tie cell pin} $tie_cells {
    set net [odb::dbNet_create $block ${name}_$tie]
    [[$block findInst ${name}_tie_$tie] findITerm $pin] connect $net
    dict set tie_net $tie $net
    incr tie_nets
  }
  foreach member $members {
    lassign $member inst inputs tie
    foreach pin $inputs {
      [$inst findITerm $pin] connect [dict get $tie_net $tie]
    }
  }
}
utl::info FLW 1307 "[llength $clusters] clusters of $spare_cells_per_cluster cells, $tie_nets tie nets"

global_connect
foreach cluster_record $clusters {
  foreach member [lindex $cluster_record 4] {
    set inst [lindex $member 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 1308 "[$inst getName] [[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose

set moved 0
set moved_most 0
dict for {name place} $design_places {
  lassign $place x0 y0
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  if {$distance > 0} {
    incr moved
    set moved_most [expr {max($moved_most, $distance)}]
  }
}
utl::info FLW 1309 [format "legalization moved %d of %d design cells, at most %.3f um" $moved \
  [dict size $design_places] [expr {double($moved_most) / $dbu}]]

# ------------------------------------------------------------------------------
# Protection
# ------------------------------------------------------------------------------

# Spares, tie cells and tie nets are kept from every later repair. The spare
# flops are left without dont_touch, because the tree builder stops on a
# dont_touch flop (ODB-0370). They have no clock, no timed path and no load,
# and they are FIRM, so neither the builder nor repair nor legalization has
# a reason to touch them.
set spare_flops 0
foreach cluster_record $clusters {
  set name [lindex $cluster_record 0]
  foreach member [lindex $cluster_record 4] {
    set inst [lindex $member 0]
    if {[[$inst getMaster] isSequential]} {
      incr spare_flops
      continue
    }
    $inst setDoNotTouch 1
  }
  foreach {tie cell pin} $tie_cells {
    [$block findNet ${name}_$tie] setDoNotTouch 1
  }
}
utl::info FLW 1310 "$spare_flops spare flops left without dont_touch"

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

set channel [open $::env(REPORTS_DIR)/spare_map.rpt w]
puts $channel "# spare cells of the 870 ps grade, written by flow/fast/spare_cells.tcl"
puts $channel [format "# %-22s %-8s %-9s %-22s %9s %9s %-6s %s" cell cluster region master x_um y_um orient inputs_tied_to]
foreach cluster_record $clusters {
  lassign $cluster_record name region cx cy members
  foreach member $members {
    lassign $member inst inputs tie
    lassign [$inst getLocation] x y
    puts $channel [format "%-24s %-8s %-9s %-22s %9.3f %9.3f %-6s %s" [$inst getName] $name $region \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] \
      [expr {$tie eq "" ? "-" : "${name}_$tie"}]]
  }
}
close $channel
utl::info FLW 1311 "spare map written to $::env(REPORTS_DIR)/spare_map.rpt"
