# ==============================================================================
# check_floorplan.tcl    placed design against floorplan and scan targets
# ==============================================================================
#
#   CHECK_SYNTH_ODB=1_synth.odb CHECK_PLACED_ODB=3_place.odb \
#   MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
#     openroad -no_splash -exit scripts/check_floorplan.tcl

# Targets of the specification and the plan
set start_utilization 46.0
set utilization_band  1.0
set aspect_low        1.3
set aspect_high       1.5
set keep_out          2.0
set channel_low       20.0
set state_drop        0.1
set top_layer         M7
set chain_count       8
set chain_balance     0.10

set failures 0
proc verdict {name ok detail} {
  global failures
  set word [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "check_floorplan: %-12s %s  %s" $name $word $detail]
  if {!$ok} {
    incr failures
  }
}

proc figure {name value} {
  puts [format "check_floorplan: figure %-24s %s" $name $value]
}

foreach name {CHECK_SYNTH_ODB CHECK_PLACED_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL: $name is not set"
    exit 1
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "check_floorplan: FAIL: $path not found"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

set synthesized [open_block $::env(CHECK_SYNTH_ODB)]
set block [open_block $::env(CHECK_PLACED_ODB)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# Synthesized cells and macros over the core, as the outline was sized
set area 0.0
foreach inst [$synthesized getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {abs($utilization - $start_utilization) <= $utilization_band}] \
  [format "%.1f%% of the core from the synthesized netlist, target %.0f%%" \
    $utilization $start_utilization]

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "core %.2f x %.2f um, %.2f:1, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] \
    $aspect [um [$die dx]] [um [$die dy]]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set acc [dict create]
set state {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match BLOCK* [$master getType]]} {
    continue
  }
  lappend macros $inst
  if {[$master getName] eq "fakeram_256x128"
      && [regexp {u_acc\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set acc $index $inst
  } elseif {[$master getName] eq "fakeram7_256x34"} {
    lappend state $inst
  }
}

set problems {}
if {[lsort -integer [dict keys $acc]] ne {0 1 2 3 4 5 6 7} || [llength $state] != 1
    || [llength $macros] != 9} {
  lappend problems "expected u_acc\[0..7\] and one state macro, found [llength $macros] macros"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $problems] == 0} {
  set channels {}
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [dict get $acc $pair]
    set east [dict get $acc [expr {$pair + 4}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "pair $pair is [$west getOrient] and [$east getOrient], expected MY and R0"
    }
    foreach inst [list $west $east] {
      if {[[$inst getBBox] yMin] != [$core yMin]} {
        lappend problems "[$inst getName] is not on the south edge of the core"
      }
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.2f $channel]
    if {$channel < $channel_low} {
      lappend problems "pair $pair has a channel of [format %.2f $channel] um"
    }
    if {$pair > 0 && [[$west getBBox] xMin] < [[[dict get $acc [expr {$pair + 3}]] getBBox] xMax]} {
      lappend problems "pair $pair is not east of pair [expr {$pair - 1}]"
    }
  }
  set state_box [[lindex $state 0] getBBox]
  if {[$state_box yMax] < [$core yMax] - round($state_drop * $dbu)
      || [$state_box xMax] > [$core xMin] + [$core dx] / 4
      || [[lindex $state 0] getOrient] ne "MY"} {
    lappend problems "state macro is not in the north-west with its pins east"
  }
}
verdict macros [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "four facing pairs, channels [join $channels {, }] um"}]

# Every macro signal pin centred on a track of its layer
set problems {}
set pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    }
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set origin [lindex [$grid getGridY] 0]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set origin [lindex [$grid getGridX] 0]
    }
    incr pins
    if {($centre - $origin) % [$layer getPitch] != 0} {
      lappend problems "[$iterm getName] off the [$layer getName] tracks"
    }
  }
}
verdict macro-pins [expr {$pins > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] pins off their tracks, first: [lindex $problems 0]" \
    : "$pins macro pins on their layers' tracks"}]

# Rows and cells keep clear of every macro face
set problems {}
set reach [expr {round($keep_out * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $reach}]
  set y1 [expr {[$box yMin] - $reach}]
  set x2 [expr {[$box xMax] + $reach}]
  set y2 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      lappend problems "row [$row getName] within $keep_out um of [$inst getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $reach && [$cell_box xMax] > [$box xMin] - $reach
        && [$cell_box yMin] < [$box yMax] + $reach && [$cell_box yMax] > [$box yMin] - $reach} {
      lappend problems "[$inst getName] within $keep_out um of [$macro getName]"
    }
  }
}
verdict keep-out [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] violations, first: [lindex $problems 0]" \
    : "no row or cell within $keep_out um of a macro"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc expected_side {name} {
  switch -regexp -- $name {
    {^in_}                          { return west }
    {^out_}                         { return east }
    {^(ring_|scan_)|^clk$|^rst_n$}  { return north }
  }
  return ""
}

set problems {}
set buses [dict create]
set top_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer
            || ([$box yMin] != [$die yMin] && [$box yMax] != [$die yMax])} {
          lappend problems "supply pin of $name off the $top_layer strap ends"
        }
        incr top_pins
      }
    }
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side ""
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {$side ne [expected_side $name]} {
    lappend problems "$name on the [expr {$side eq {} ? {inside} : $side}] edge, expected [expected_side $name]"
  }
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $along]
  }
}

# Bits follow each other along the edge; ingress data rises and egress data
# falls going north, with the bits of pair j in the pair order
dict for {bus bits} $buses {
  set positions {}
  foreach entry [lsort -integer -index 0 $bits] {
    lappend positions [lindex $entry 1]
  }
  set rising [expr {[lsort -integer $positions] eq $positions}]
  set falling [expr {[lsort -integer -decreasing $positions] eq $positions}]
  if {!$rising && !$falling} {
    lappend problems "$bus is not in bit order"
  }
  if {($bus eq "in_data" && !$rising) || ($bus eq "out_data" && !$falling)} {
    lappend problems "$bus runs against the pair order"
  }
}
if {$top_pins == 0} {
  lappend problems "no supply pins"
}
verdict pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] \
    : "[dict size $buses] buses in bit order, sides as planned, $top_pins supply pins on $top_layer ends"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set problems {}
set tech [[$block getDb] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend problems "technology has [$layer getName]"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  lappend problems "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a shape above $top_layer"
      }
    }
  }
}
verdict layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] \
    : "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), no layer above $top_layer"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Scan inputs and scan output ports reached from a net through buffers and
# inverters
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set problems {}
set lengths {}
set scanned 0
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr flops
    if {[$inst findITerm SI] ne "NULL"} {
      incr scanned
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing"
    continue
  }
  set sinks [scan_sinks [$port getNet]]
  set length 0
  set visited [dict create]
  while {1} {
    if {[llength $sinks] != 1} {
      lappend problems "chain $chain forks or stops after $length flops ([llength $sinks] successors)"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $item"
      }
      break
    }
    if {[dict exists $visited $item]} {
      lappend problems "chain $chain loops"
      break
    }
    dict set visited $item 1
    incr length
    set output [$item findITerm QN]
    if {$output eq "NULL"} {
      set output [$item findITerm Q]
    }
    set sinks [scan_sinks [$output getNet]]
  }
  lappend lengths $length
}
if {[llength $lengths] == $chain_count && [lindex [lsort -integer $lengths] 0] > 0} {
  set longest [lindex [lsort -integer $lengths] end]
  set shortest [lindex [lsort -integer $lengths] 0]
  if {double($longest - $shortest) / $longest > $chain_balance} {
    lappend problems "chains of $shortest to $longest flops differ by more than [expr {100 * $chain_balance}]%"
  }
}
verdict scan [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] \
    : "$chain_count chains of [join $lengths {, }] flops, $scanned of $flops flops scanned"}]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Cell density in each pair's channel, over its rows
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]] || [$master getType] ne "CORE"} {
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
figure placed_cells "$placed (cell area [format %.0f $cell_area] um2)"

# Cells, taps and macros over the core, after placement
set occupied 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [um [$master getWidth]] * [um [$master getHeight]]}]
}
figure utilization_placed [format "%.1f%%" [expr {100.0 * $occupied / ([um [$core dx]] * [um [$core dy]])}]]

if {[dict size $acc] == 8} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x1 [[[dict get $acc $pair] getBBox] xMax]
    set x2 [[[dict get $acc [expr {$pair + 4}]] getBBox] xMin]
    set y1 [[[dict get $acc $pair] getBBox] yMin]
    set y2 [[[dict get $acc $pair] getBBox] yMax]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set low [expr {max([$box xMin], $x1)}]
      set high [expr {min([$box xMax], $x2)}]
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && $high > $low} {
        set row_area [expr {$row_area + [um [expr {$high - $low}]] * [um [$box dy]]}]
      }
    }
    set used 0.0
    set count 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$centre_x > $x1 && $centre_x < $x2 && $centre_y > $y1 && $centre_y < $y2} {
        set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
        incr count
      }
    }
    figure "channel_density_pair$pair" [format "%.1f%% (%d cells, %.0f of %.0f um2)" \
      [expr {$row_area > 0 ? 100.0 * $used / $row_area : 0}] $count $used $row_area]
  }
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
