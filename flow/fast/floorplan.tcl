# ==============================================================================
# floorplan.tcl    fixed outline of the 870 ps grade
# ==============================================================================

# The die is that of the 1.06 GHz grade. The core keeps its margin, and the
# utilization and channel width follow from the synthesized area.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
set acc_width ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram_256x128"} {
      set acc_width [expr {double([$master getWidth]) / $dbu}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$acc_width eq ""} {
  utl::error FLW 901 "no fakeram_256x128 instance in the netlist"
}

# Outline
set margin $::env(CORE_MARGIN)
set die_width $::env(FAST_DIE_WIDTH)
set die_height $::env(FAST_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::info FLW 903 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.2f:1),\
 utilization %.1f%%, channel %.2f um" $cell_area $macro_area $core_width $core_height \
  [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {($core_width - 8 * $acc_width) / 4.0}]]
