# ==============================================================================
# leakage.tcl    cell count, area and leakage of a database
# ==============================================================================

# Run as: LEAKAGE_ODB=<database> LEAKAGE_LIBS="<liberty files>" LEAKAGE_CORNER=<name>
#   [LEAKAGE_CELLS=<instance pattern>] openroad -exit -no_splash scripts/leakage.tcl

foreach path [concat $::env(LEAKAGE_ODB) $::env(LEAKAGE_LIBS)] {
  if {![file exists $path]} {
    puts "leakage: FAIL, $path not found"
    exit 1
  }
}
foreach library $::env(LEAKAGE_LIBS) {
  read_liberty $library
}
read_db $::env(LEAKAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern [expr {[info exists ::env(LEAKAGE_CELLS)] ? $::env(LEAKAGE_CELLS) : ""}]

# Logic cells, fill, decap and taps aside
set count 0
set area 0.0
set selected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$pattern ne "" && [string match $pattern [$inst getName]]} {
    lappend selected [$inst getName]
  }
}

# Leakage does not depend on activity, so the default activity serves
proc leakage_of {instances} {
  set total 0.0
  foreach instance $instances {
    set power [sta::instance_power [sta::find_instance $instance] [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 2]}]
  }
  return $total
}

# The design's power is total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total
set power [sta::design_power [sta::cmd_scene]]
set cells_leakage [expr {[lindex $power 6] + [lindex $power 10] + [lindex $power 14]}]
set macro_leakage [lindex $power 18]
puts [format "leakage: %s corner %s: %d logic cells, %.1f um2, leakage %.2f uW in cells, %.2f uW in macros" \
  $::env(LEAKAGE_ODB) $::env(LEAKAGE_CORNER) $count $area [expr {$cells_leakage * 1e6}] [expr {$macro_leakage * 1e6}]]
if {$pattern ne ""} {
  set area_selected 0.0
  foreach name $selected {
    set master [[$block findInst $name] getMaster]
    set area_selected [expr {$area_selected + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "leakage: %d cells match %s, %.1f um2, leakage %.3f uW" [llength $selected] $pattern \
    $area_selected [expr {[leakage_of $selected] * 1e6}]]
}
