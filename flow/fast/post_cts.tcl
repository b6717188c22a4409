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
