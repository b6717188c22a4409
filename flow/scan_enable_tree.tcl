# ==============================================================================
# scan_enable_tree.tcl    scan enable distribution by region
# ==============================================================================

# scan_en reaches every scan flop and clock gate. The placer's repair left it
# as a chain of large buffers with up to 74 loads spread over 100 um, whose
# far pins were 35 ps over the slew limit once extracted. The tree is built
# again from the placed sinks: leaf buffers for compact groups of pins, and
# upper levels that join the leaf buffers by region.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set leaf_size   24
set leaf_span   [expr {30 * $dbu}]
set upper_size  10
set upper_span  [expr {90 * $dbu}]
set leaf_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc enable_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Present tree
# ------------------------------------------------------------------------------

# The port buffer stays and drives the new tree; every buffer behind it goes
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $port_loads] == 1 && [enable_is_buffer [[lindex $port_loads 0] getInst]]} {
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

set sinks   {}
set old     {}
set nets    [list $root_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[enable_is_buffer $inst]} {
      lappend old $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] < 1000} {
  utl::error FLW 940 "scan_en reaches [llength $sinks] pins, fewer than the scan flops"
}

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

# Pins are split at the median of the longer side of their box until a group
# has at most size pins within span (half perimeter)
proc enable_groups {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [enable_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [enable_groups [lrange $sorted $half end] $size $span]]
}

proc tcl::mathfunc::mean {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

# A buffer at the centre of its group, kept inside the core; detailed
# placement legalizes it
proc enable_level {block master level points size span} {
  set core [$block getCoreArea]
  set drivers {}
  set count 0
  foreach group [enable_groups $points $size $span] {
    set x [expr {round([tcl::mathfunc::mean {*}[lmap point $group {lindex $point 0}]])}]
    set y [expr {round([tcl::mathfunc::mean {*}[lmap point $group {lindex $point 1}]])}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_en_tree_${level}_${count}_net]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr count
  }
  return $drivers
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

set points [lmap iterm $sinks {list {*}[[$iterm getInst] getLocation] $iterm}]
set level  0
set points [enable_level $block $leaf_master $level $points $leaf_size $leaf_span]
utl::info FLW 941 "scan_en: [llength $sinks] pins in [llength $points] leaf groups"
while {[llength $points] > 4} {
  incr level
  set points [enable_level $block $upper_master $level $points $upper_size $upper_span]
  utl::info FLW 942 "scan_en: level $level of [llength $points] buffers"
}
foreach point $points {
  [lindex $point 2] connect $root_net
}

detailed_placement
estimate_parasitics -placement

# Pre-existing slew and load violations are repaired with the same margin as
# the placement stage, which the tree's nets need against extraction
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
