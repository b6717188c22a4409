# ==============================================================================
# macro_place.tcl    accumulator pairs along the south edge, state macro
# ==============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# Accumulator macros by index
set acc_macros [dict create]
set state_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq "fakeram_256x128"} {
    if {![regexp {u_acc\\?\[([0-9]+)\\?\]} $name -> index]} {
      utl::error FLW 911 "accumulator macro $name has no index in its path"
    }
    dict set acc_macros $index $inst
  } elseif {$master_name eq "fakeram7_256x34"} {
    lappend state_macros $inst
  }
}
if {[lsort -integer [dict keys $acc_macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "expected accumulator macros 0 to 7, found [lsort [dict keys $acc_macros]]"
}
if {[llength $state_macros] != 1} {
  utl::error FLW 913 "expected one fakeram7_256x34, found [llength $state_macros]"
}

# Pairs west to east. Macro j is mirrored so that its pins face east into the
# channel, macro j+4 keeps its pins on the west side.
set acc_width [[[dict get $acc_macros 0] getMaster] getWidth]
set channel [expr {(($core_right - $core_left) - 8 * $acc_width) / 4}]
set pair_width [expr {2 * $acc_width + $channel}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west [dict get $acc_macros $pair]
  set east [dict get $acc_macros [expr {$pair + 4}]]
  set west_x [expr {$core_left + $pair * $pair_width}]
  set east_x [expr {$west_x + $acc_width + $channel}]
  if {$pair == 3} {
    set east_x [expr {$core_right - $acc_width}]
  }
  $west setOrient MY
  $west setLocation $west_x $core_bottom
  $west setPlacementStatus FIRM
  $east setOrient R0
  $east setLocation $east_x $core_bottom
  $east setPlacementStatus FIRM
  utl::info FLW 914 [format "pair %d: %s at %.3f (MY), %s at %.3f (R0), channel %.3f um" $pair \
    [$west getName] [expr {double($west_x) / $dbu}] [$east getName] \
    [expr {double($east_x) / $dbu}] [expr {double($east_x - $west_x - $acc_width) / $dbu}]]
}

# Slot state macro in the north-west, pins east towards the logic. The inset
# leaves rows for the ingress registers between it and the west edge.
set state [lindex $state_macros 0]
set state_height [[$state getMaster] getHeight]
set state_x [expr {$core_left + round($::env(STATE_MACRO_INSET) * $dbu)}]
set state_y [expr {$core_top - $state_height}]
$state setOrient MY
$state setLocation $state_x $state_y

# The router reaches a macro pin only from a track of the pin's layer. With
# its top on the core's edge the state macro's M4 pins fall between tracks,
# so it is moved down onto the track grid.
set pin_layer [$tech findLayer M4]
set pitch [$pin_layer getPitch]
set track_y [lindex [[$block findTrackGrid $pin_layer] getGridY] 0]
foreach iterm [$state getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    set pin_box [$iterm getBBox]
    break
  }
}
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set state_y [expr {$state_y - ($pin_y - $track_y) % $pitch}]
$state setLocation $state_x $state_y
$state setPlacementStatus FIRM
utl::info FLW 915 [format "%s at %.3f %.3f (MY)" [$state getName] \
  [expr {double($state_x) / $dbu}] [expr {double($state_y) / $dbu}]]
