# ==============================================================================
# spare_cells.tcl    spare-cell clusters placed into release 1.1
# ==============================================================================

read_db $::env(RESULTS_DIR)/spare_start.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster make-up
# ------------------------------------------------------------------------------

# One make-up for every cluster, in RVT, the Vt of most logic cells. Inputs
# of the NAND2, AOI21 and AO22 cells take the tie-high net and all others the
# tie-low net, so both constants are at hand in every cluster.
set vt R
set makeup {
  sdfh  SDFHx1   2 {D SE SI CLK}   low
  nand2 NAND2x1  2 {A B}           high
  nor2  NOR2x1   2 {A B}           low
  inv   INVx2    2 {A}             low
  aoi21 AOI21x1  1 {A1 A2 B}       high
  oai21 OAI21x1  1 {A1 A2 B}       low
  xor2  XOR2x1   1 {A B}           low
  ao22  AO22x1   1 {A1 A2 B1 B2}   high
  buf   BUFx12f  1 {A}             low
}
set cluster_count   40
set north_max_reach 30.0

set spare_cells_per_cluster 2
foreach {kind cell count inputs tie} $makeup {
  incr spare_cells_per_cluster $count
}

set fill_cells $::env(FILL_CELLS)
proc is_physical {master} {
  regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]
}

# ------------------------------------------------------------------------------
# Regions of the floorplan
# ------------------------------------------------------------------------------

# The accumulator macros stand in facing pairs along the south edge. A gap of
# more than 5 um between neighbours is a channel, and the north band starts
# above their top edge.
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
  utl::error FLW 1130 "expected eight accumulator macros and one state macro"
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

# Cells within 10 um of the state macro are beside it
set beside_margin [expr {10 * $dbu}]
proc region_of {x y} {
  global channels band_floor state_macro beside_margin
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
  if {$x >= [$state_macro xMin] - $beside_margin && $x <= [$state_macro xMax] + $beside_margin
      && $y >= [$state_macro yMin] - $beside_margin} {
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
  if {[$master isBlock] || [is_physical $master]} continue
  incr start_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [region_of $x $y]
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
  utl::error FLW 1131 "$given clusters shared out, not $cluster_count"
}

proc weighted_median {pairs} {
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
proc k_medians {points count} {
  set grid 2000
  set bins [dict create]
  foreach point $points {
    set key [list [expr {[lindex $point 0] / $grid}] [expr {[lindex $point 1] / $grid}]]
    dict incr bins $key
  }
  set weighted {}
  dict for {key weight} $bins {
    lappend weighted [list [expr {[lindex $key 0] * $grid + $grid / 2}] [expr {[lindex $key 1] * $grid + $grid / 2}] $weight]
  }
  set ordered [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $ordered [expr {(2 * $index + 1) * [llength $ordered] / (2 * $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [dict create]
    foreach bin $weighted {
      lassign $bin x y weight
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
      dict lappend members $best $bin
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {![dict exists $members $index]} {
        lappend moved [lindex $centres $index]
        continue
      }
      set group [dict get $members $index]
      lappend moved [list [weighted_median [lmap bin $group {list [lindex $bin 0] [lindex $bin 2]}]] \
                          [weighted_median [lmap bin $group {list [lindex $bin 1] [lindex $bin 2]}]]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

proc nearest {x y centres} {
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

set targets [dict create]
foreach region $regions {
  set count [lindex [dict get $shares $region] 0]
  set region_registers [dict get $registers $region]
  if {[string match channel* $region]} {
    # Centres on the channel's middle line, spread evenly over the height
    # that its registers take
    set channel [lindex $channels [string range $region 7 end]]
    set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
    set heights [lsort -integer [lmap register $region_registers {lindex $register 1}]]
    set low  [lindex $heights 0]
    set high [lindex $heights end]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [list $x [expr {$low + (2 * $index + 1) * ($high - $low) / (2 * $count)}]]
    }
  } else {
    set centres [k_medians [dict get $cells $region] $count]
  }
  dict set targets $region $centres
}

# A register of the north band farther than the reach from every centre
# moves the centre of its group to the point that minimises the group's
# farthest distance. The k-medians follow the density, so a sparse corner
# such as the ring node can otherwise be left out.
set north_centres [dict get $targets north]
set reach [expr {$north_max_reach * $dbu}]
for {set round 0} {$round < 30} {incr round} {
  set all_centres [concat {*}[dict values $targets]]
  set worst ""
  foreach register [dict get $registers north] {
    lassign [nearest {*}[lrange $register 0 1] $all_centres] index distance
    if {$worst eq "" || $distance > [lindex $worst 1]} {
      set worst [list $register $distance]
    }
  }
  if {[lindex $worst 1] <= $reach} break
  lassign [nearest {*}[lrange [lindex $worst 0] 0 1] $north_centres] group
  set sum_low "" ; set sum_high "" ; set difference_low "" ; set difference_high ""
  foreach register [dict get $registers north] {
    lassign $register x y
    if {[lindex [nearest $x $y $north_centres] 0] != $group} continue
    set sum [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {$sum_low eq "" || $sum < $sum_low} { set sum_low $sum }
    if {$sum_high eq "" || $sum > $sum_high} { set sum_high $sum }
    if {$difference_low eq "" || $difference < $difference_low} { set difference_low $difference }
    if {$difference_high eq "" || $difference > $difference_high} { set difference_high $difference }
  }
  set sum [expr {($sum_low + $sum_high) / 2}]
  set difference [expr {($difference_low + $difference_high) / 2}]
  lset north_centres $group [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
  dict set targets north $north_centres
  utl::info FLW 1132 [format "north centre %d moved for a register %.1f um away" $group \
    [expr {double([lindex $worst 1]) / $dbu}]]
}

foreach region $regions {
  utl::info FLW 1133 "[llength [dict get $targets $region]] clusters in $region, [llength [dict get $cells $region]] cells,\
    [llength [dict get $registers $region]] registers"
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Sites under fill and decap cells are free. Spans are kept per row in sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set fill [expr {[[$inst getMaster] getName] in $fill_cells}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} continue
    if {$fill} {
      dict lappend fills $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set free [dict create]
dict for {y segments} $rows {
  set spans {}
  set cells_in_row [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach segment $segments {
    lassign $segment left right orient
    set x $left
    foreach cell $cells_in_row {
      lassign $cell cell_left cell_right
      if {$cell_right <= $x || $cell_left >= $right} continue
      if {$cell_left > $x} {
        lappend spans [list $x $cell_left $orient]
      }
      set x [expr {max($x, $cell_right)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right $orient]
    }
  }
  dict set free $y $spans
}

# A spare takes a place only where at least four of its row's six M2
# tracks carry no start wire, with 0.1 um to spare at each end, so that the
# tie nets reach its pins without moving a start net (run spare12_1).
set m2 [[$db getTech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set track_margin 100
set free_tracks_needed 4
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
set m2_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2} continue
      } elseif {[$shape getTechLayer] ne $m2} {
        continue
      }
      set first [expr {([$shape yMin] / $row_height) * $row_height}]
      for {set y $first} {$y < [$shape yMax]} {incr y $row_height} {
        dict lappend m2_shapes $y [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if {[llength $merged] && [lindex $interval 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

# Blocked stretches of each M2 track in every row, merged, as a list of
# track and intervals
set m2_blocked [dict create]
dict for {y spans} $free {
  set tracks [lmap track $m2_tracks {expr {$track > $y && $track < $y + $row_height ? $track : [continue]}}]
  set row_tracks {}
  foreach track $tracks {
    set blocked {}
    if {[dict exists $m2_shapes $y]} {
      foreach shape [dict get $m2_shapes $y] {
        lassign $shape x1 y1 x2 y2
        if {$y1 <= $track && $y2 >= $track} {
          lappend blocked [list [expr {$x1 - $track_margin}] [expr {$x2 + $track_margin}]]
        }
      }
    }
    lappend row_tracks $track [merge_intervals $blocked]
  }
  dict set m2_blocked $y $row_tracks
}

proc intersect_intervals {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low  [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return [lsort -integer -index 0 $result]
}

# Start positions where at most max_blocked of the items meet a start wire.
# An item is a track and an x span relative to the cell's origin.
proc track_rule_starts {y items max_blocked} {
  global m2_blocked
  set blocked [dict get $m2_blocked $y]
  set events {}
  foreach item $items {
    lassign $item track left right
    set bad {}
    foreach interval [dict get $blocked $track] {
      lassign $interval x1 x2
      lappend bad [list [expr {$x1 - $right}] [expr {$x2 - $left}]]
    }
    foreach interval [merge_intervals $bad] {
      lappend events [list [lindex $interval 0] 1] [list [lindex $interval 1] -1]
    }
  }
  set good {}
  set count 0
  set start [expr {-(1 << 40)}]
  foreach event [lsort -integer -index 0 $events] {
    lassign $event x change
    set before $count
    incr count $change
    if {$before <= $max_blocked && $count > $max_blocked} {
      lappend good [list $start $x]
    } elseif {$before > $max_blocked && $count <= $max_blocked} {
      set start $x
    }
  }
  if {$count <= $max_blocked} {
    lappend good [list $start [expr {1 << 40}]]
  }
  return $good
}

# M2 shapes of a master, and the M1 extent of each pin that a tie net
# reaches, for a row orientation, relative to the cell's origin
proc master_shapes {master orient} {
  global master_cache
  if {[info exists master_cache([$master getName],$orient)]} {
    return $master_cache([$master getName],$orient)
  }
  set height [$master getHeight]
  set flip [expr {$orient eq "MX"}]
  set m2_boxes {}
  set pins {}
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set access [expr {[$mterm getIoType] eq "INPUT" || [string match TIE* [$master getName]]}]
    set m1 {}
    set on_m2 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set y1 [expr {$flip ? $height - [$box yMax] : [$box yMin]}]
        set y2 [expr {$flip ? $height - [$box yMin] : [$box yMax]}]
        if {$layer eq "M2"} {
          lappend m2_boxes [list [$box xMin] $y1 [$box xMax] $y2]
          set on_m2 1
        } elseif {$layer eq "M1"} {
          lappend m1 [list [$box xMin] $y1 [$box xMax] $y2]
        }
      }
    }
    if {$access && !$on_m2 && [llength $m1]} {
      lappend pins $m1
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M2"} continue
    set y1 [expr {$flip ? $height - [$box yMax] : [$box yMin]}]
    set y2 [expr {$flip ? $height - [$box yMin] : [$box yMax]}]
    lappend m2_boxes [list [$box xMin] $y1 [$box xMax] $y2]
  }
  set master_cache([$master getName],$orient) [list $m2_boxes $pins]
  return [list $m2_boxes $pins]
}

# Start positions in a row where a spare of this master leaves its M2
# shapes clear of start wires, keeps at least four of the six tracks clear
# over its width, and has two clear tracks over each pin that a tie net
# reaches (one where the pin covers only one). Run spare12_4 failed on an SE
# pin shape of a spare flop under a start wire.
set good_starts [dict create]
proc good_starts {y master} {
  global good_starts rows m2_blocked free_tracks_needed
  set key $y,[$master getName]
  if {[dict exists $good_starts $key]} {
    return [dict get $good_starts $key]
  }
  set orient [lindex [dict get $rows $y] 0 2]
  lassign [master_shapes $master $orient] m2_boxes pins
  set tracks [dict keys [dict get $m2_blocked $y]]
  set width [$master getWidth]

  set items [lmap track $tracks {list $track 0 $width}]
  set good [track_rule_starts $y $items [expr {[llength $tracks] - $free_tracks_needed}]]

  # A tie cell is the hub of its net, so every track over it stays clear
  # to 0.3 um beyond its sides (run spare12_5 left one short at a tie-low)
  if {[string match TIE* [$master getName]]} {
    set items [lmap track $tracks {list $track -300 [expr {$width + 300}]}]
    set good [intersect_intervals $good [track_rule_starts $y $items 0]]
  }

  set items {}
  foreach box $m2_boxes {
    lassign $box x1 y1 x2 y2
    foreach track $tracks {
      set offset [expr {$track - $y}]
      if {$offset + 27 > $y1 && $offset - 27 < $y2} {
        lappend items [list $track $x1 $x2]
      }
    }
  }
  if {[llength $items]} {
    set good [intersect_intervals $good [track_rule_starts $y $items 0]]
  }

  foreach pin $pins {
    set left ""
    set right ""
    set items {}
    foreach box $pin {
      lassign $box x1 y1 x2 y2
      set left  [expr {$left eq "" ? $x1 : min($left, $x1)}]
      set right [expr {$right eq "" ? $x2 : max($right, $x2)}]
    }
    foreach track $tracks {
      set offset [expr {$track - $y}]
      foreach box $pin {
        if {$offset >= [lindex $box 1] && $offset <= [lindex $box 3]} {
          lappend items [list $track $left $right]
          break
        }
      }
    }
    if {[llength $items] == 0} continue
    set needed [expr {min(2, [llength $items])}]
    set good [intersect_intervals $good [track_rule_starts $y $items [expr {[llength $items] - $needed}]]]
  }
  dict set good_starts $key $good
  return $good
}

# Start positions where a 6-site cell keeps four tracks clear over its width
proc plain_starts {y width} {
  global good_starts m2_blocked free_tracks_needed
  set key $y,$width
  if {[dict exists $good_starts $key]} {
    return [dict get $good_starts $key]
  }
  set tracks [dict keys [dict get $m2_blocked $y]]
  set good [track_rule_starts $y [lmap track $tracks {list $track 0 $width}] \
    [expr {[llength $tracks] - $free_tracks_needed}]]
  dict set good_starts $key $good
  return $good
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each cell, widest first, takes the free place nearest to its cluster's
# target, within 10 um of rows
proc place_near {cx cy master window} {
  global free row_height site_width
  set width [$master getWidth]
  set best ""
  set base [expr {(($cy - $row_height / 2) / $row_height) * $row_height}]
  for {set step -$window} {$step <= $window} {incr step} {
    set y [expr {$base + $step * $row_height}]
    if {![dict exists $free $y]} continue
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set index 0
    set starts [good_starts $y $master]
    set firsts [lmap interval $starts {lindex $interval 0}]
    foreach span [dict get $free $y] {
      lassign $span left right orient
      set reach [expr {$best eq "" ? 20000 : [lindex $best 0] - $dy}]
      if {$right < $cx - $reach || $left > $cx + $reach} {
        incr index
        continue
      }
      set first [expr {max(0, [lsearch -integer -sorted -bisect $firsts $left])}]
      foreach interval [lrange $starts $first end] {
        if {[lindex $interval 0] > $right} break
        set low  [expr {max($left, ([lindex $interval 0] + $site_width - 1) / $site_width * $site_width)}]
        set high [expr {min($right - $width, [lindex $interval 1] / $site_width * $site_width)}]
        if {$high < $low} continue
        set x [expr {max($low, min($high, $cx - $width / 2))}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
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
  dict unset ::usable_cache $y
  return [list $x $y $orient]
}

# Free stretches of a row where a 6-site cell has its M2 tracks clear
set usable_cache [dict create]
proc usable_spans {y} {
  global free site_width usable_cache
  if {[dict exists $usable_cache $y]} {
    return [dict get $usable_cache $y]
  }
  set width [expr {6 * $site_width}]
  set starts [plain_starts $y $width]
  set usable {}
  foreach span [dict get $free $y] {
    lassign $span left right
    foreach interval $starts {
      set from [expr {max($left, [lindex $interval 0])}]
      set to   [expr {min($right - $width, [lindex $interval 1])}]
      if {$to >= $from} {
        lappend usable [list $from [expr {$to + $width}]]
      }
    }
  }
  dict set usable_cache $y $usable
  return $usable
}

# The cluster goes to the nearest box of four rows by 5 um, within 8 um of
# its target, whose usable free sites are at least 1.6 times the cluster's
# width. Such boxes keep a cluster compact and its tie nets short.
proc cluster_anchor {cx cy needed} {
  global free row_height
  set box_rows  4
  set box_width 5000
  set base [expr {(($cy - $row_height / 2) / $row_height) * $row_height}]
  set best ""
  set richest ""
  for {set step -30} {$step <= 30} {incr step} {
    set y0 [expr {$base + $step * $row_height}]
    for {set dx -8000} {$dx <= 8000} {incr dx 500} {
      set x0 [expr {$cx + $dx - $box_width / 2}]
      set x1 [expr {$x0 + $box_width}]
      set length 0
      for {set row 0} {$row < $box_rows} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        if {![dict exists $free $y]} continue
        foreach span [usable_spans $y] {
          set overlap [expr {min($x1, [lindex $span 1]) - max($x0, [lindex $span 0])}]
          if {$overlap > 0} {
            incr length $overlap
          }
        }
      }
      set centre [list [expr {$x0 + $box_width / 2}] [expr {$y0 + $box_rows * $row_height / 2}]]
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

set order {}
foreach {kind cell count inputs tie} $makeup {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  for {set index 0} {$index < $count} {incr index} {
    lappend order [list $kind $index $master $inputs $tie]
  }
}
foreach {tie cell} {high TIEHIx1 low TIELOx1} {
  lappend order [list tie $tie [$db findMaster ${cell}_ASAP7_75t_$vt] {} {}]
}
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

set clusters {}
set cluster 0
foreach region $regions {
  foreach target [dict get $targets $region] {
    lassign $target cx cy
    lassign [cluster_anchor $cx $cy [expr {$cluster_width * 16 / 10}]] ax ay
    set name [format "spare_%02d" $cluster]
    set members {}
    foreach item $order {
      lassign $item kind index master inputs tie
      set place [place_near $ax $ay $master 3]
      if {$place eq ""} {
        set place [place_near $ax $ay $master [expr {10000 / $row_height + 1}]]
      }
      if {$place eq ""} {
        utl::error FLW 1134 "no free place for ${name} $kind within 10 um of its target"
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
  foreach tie {high low} {
    set net [odb::dbNet_create $block ${name}_$tie]
    [[$block findInst ${name}_tie_$tie] findITerm [expr {$tie eq "high" ? "H" : "L"}]] connect $net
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
utl::info FLW 1135 "[llength $clusters] clusters of $spare_cells_per_cluster cells, $tie_nets tie nets"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Only fill under a spare is taken out. What the spares leave of it is filled
# again, widest cell first.
set spare_spans [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set opened [dict create]
set removed_fill 0
dict for {y spans} $spare_spans {
  if {![dict exists $fills $y]} continue
  foreach fill [dict get $fills $y] {
    lassign $fill left right inst
    foreach span $spans {
      if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
        dict lappend opened $y [list $left $right [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr removed_fill
        break
      }
    }
  }
}

set fill_masters {}
foreach name $fill_cells {
  set master [$db findMaster $name]
  if {$master ne "NULL" && [string match *_$vt $name]} {
    lappend fill_masters $master
  }
}
set fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $fill_masters]
set added_fill 0
dict for {y spans} $opened {
  set placed [dict get $spare_spans $y]
  foreach span $spans {
    lassign $span left right orient
    set x $left
    while {$x < $right} {
      set blocked ""
      foreach cell $placed {
        if {$x >= [lindex $cell 0] && $x < [lindex $cell 1]} { set blocked [lindex $cell 1] }
      }
      if {$blocked ne ""} {
        set x $blocked
        continue
      }
      set limit $right
      foreach cell $placed {
        if {[lindex $cell 0] > $x && [lindex $cell 0] < $limit} { set limit [lindex $cell 0] }
      }
      set done 0
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= $limit} {
          set inst [odb::dbInst_create $block $master "spare_fill_$added_fill"]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          incr added_fill
          set x [expr {$x + [$master getWidth]}]
          set done 1
          break
        }
      }
      if {!$done} {
        utl::error FLW 1136 "a gap of [expr {$limit - $x}] dbu at $x $y takes no fill cell"
      }
    }
  }
}
utl::info FLW 1137 "$removed_fill fill and decap cells taken out under the spares, $added_fill put back around them"

# Every row that the spares opened is closed again from end to end, since an
# open site breaks the n-well between taps
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $opened $y]} {
      dict lappend covered $y [list [$box xMin] [$box xMax]]
    }
  }
}
set open_sites 0
dict for {y spans} $opened {
  foreach segment [dict get $rows $y] {
    lassign $segment left right
    set x $left
    foreach span [lsort -integer -index 0 [dict get $covered $y]] {
      lassign $span span_left span_right
      if {$span_right <= $left || $span_left >= $right} continue
      if {$span_left > $x} {
        utl::warn FLW 1138 "row at y $y is open from $x to $span_left dbu"
        incr open_sites
      }
      set x [expr {max($x, $span_right)}]
    }
    if {$x < $right} {
      utl::warn FLW 1138 "row at y $y is open from $x to $right dbu"
      incr open_sites
    }
  }
}
if {$open_sites > 0} {
  utl::error FLW 1139 "$open_sites gaps left in the rows that the spares opened"
}

global_connect
foreach cluster_record $clusters {
  foreach member [lindex $cluster_record 4] {
    set inst [lindex $member 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 1140 "[$inst getName] [[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
check_placement -verbose

# Spares and their ties are kept from every later repair
foreach cluster_record $clusters {
  set name [lindex $cluster_record 0]
  foreach member [lindex $cluster_record 4] {
    [lindex $member 0] setDoNotTouch 1
  }
  foreach tie {high low} {
    [$block findNet ${name}_$tie] setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

set channel [open $::env(REPORTS_DIR)/spare_map.rpt w]
puts $channel "# spare cells of release 1.2, written by eco/spare_cells.tcl"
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

write_db  $::env(RESULTS_DIR)/6_0_spare_placed.odb
write_def $::env(RESULTS_DIR)/6_0_spare_placed.def
puts "spare_cells: written $::env(RESULTS_DIR)/6_0_spare_placed.odb, [llength $clusters] clusters"
