# ==============================================================================
# post_cts.tcl    spare flops set aside around the released hook
# ==============================================================================

set fast_flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare flops out
# ------------------------------------------------------------------------------

# The released hook restitches the scan chains and then requires every SDFH
# flop to sit in a chain with its SE on scan_en, which a tied spare flop never
# does. The spare flops are therefore taken out for the hook and put back on
# the same sites after it. A placement blockage holds each site meanwhile, so
# that no buffer of the timing repair lands there.
set held_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_sdfh_[0-9]+$} [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
    $net setDoNotTouch 0
  }
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend held_flops [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] $pins $blockage]
  odb::dbInst_destroy $inst
}
utl::info FLW 1321 "[llength $held_flops] spare flops set aside for the post-tree hook"

source [file join [file dirname $fast_flow_dir] post_cts.tcl]

# ------------------------------------------------------------------------------
# Gate clock wires
# ------------------------------------------------------------------------------

# The released gate balance picks a late gate's tap by arrival alone. In run
# fast_2 it fed the two ingress gates and a payload gate at the west edge from
# a gate-tree buffer 115 um away, so their 400 registers stayed 35 ps behind
# the mean at FF and the insertion reached 353.9 ps at SS. A gate whose clock
# driver is over 60 um away takes the nearest buffer of the same tree level,
# and timing is repaired again.
set dbu [$block getDbUnitsPerMicron]
set gate_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_([0-9]+)_.*clk_gates} [$inst getName]]} {
    lappend gate_buffers $inst
  }
}

set retapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^clkbuf_([0-9]+)_} [[$driver getInst] getName] -> level]} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance <= 60 * $dbu} continue

  set nearest ""
  set nearest_distance $distance
  foreach buffer $gate_buffers {
    if {![string match clkbuf_${level}_* [$buffer getName]]} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set candidate [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$candidate < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $candidate
    }
  }
  if {$nearest eq "" || $nearest_distance > $distance - 30 * $dbu} continue
  $clock_pin disconnect
  $clock_pin connect [[$nearest findITerm Y] getNet]
  incr retapped
  utl::info FLW 1323 [format "%s: clock from %s, %.1f um, in place of %s, %.1f um" [$inst getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}] [[$driver getInst] getName] \
    [expr {double($distance) / $dbu}]]
}
utl::info FLW 1324 "$retapped gates given a nearer clock driver"

if {$retapped} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_stage_timing cts
}

# ------------------------------------------------------------------------------
# Spare flops back
# ------------------------------------------------------------------------------

# With the tree built, the flops take dont_touch like every other spare
foreach held $held_flops {
  lassign $held name master location orient pins blockage
  odb::dbBlockage_destroy $blockage
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
}
global_connect
foreach held $held_flops {
  lassign $held name master location orient pins
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach {pin net_name} $pins {
    [$block findNet $net_name] setDoNotTouch 1
  }
}
check_placement -verbose
utl::info FLW 1322 "[llength $held_flops] spare flops back on their sites"
