# ==============================================================================
# layout_dump.tcl    boxes of a database for the layout picture
# ==============================================================================

# Usage: LAYOUT_ODB=<odb> LAYOUT_DUMP=<txt> openroad -no_splash -exit scripts/layout_dump.tcl
# LAYOUT_MARK names cells to draw apart, LAYOUT_NETS nets whose wires are
# drawn, and LAYOUT_WINDOW (x1 y1 x2 y2 in um) the part of the die to dump.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set window [expr {[info exists ::env(LAYOUT_WINDOW)] ? $::env(LAYOUT_WINDOW) : {}}]
# Box corners in um, cut to the window
proc corners {box} {
  global window
  set values [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {$window eq {}} { return $values }
  lassign $window x1 y1 x2 y2
  lassign $values a b c d
  return [list [expr {max($a, $x1)}] [expr {max($b, $y1)}] [expr {min($c, $x2)}] [expr {min($d, $y2)}]]
}

proc inside {box} {
  global window dbu
  if {$window eq {}} { return 1 }
  lassign $window x1 y1 x2 y2
  return [expr {[$box xMax] >= $x1 * $dbu && [$box xMin] <= $x2 * $dbu
                && [$box yMax] >= $y1 * $dbu && [$box yMin] <= $y2 * $dbu}]
}

# Outline, or the window's frame
if {$window eq {}} {
  set die [$block getDieArea]
  puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  set core [$block getCoreArea]
  puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
} else {
  puts $out "die $window"
}

# Instances by kind
# Cells named by a pattern of LAYOUT_MARK are drawn apart, as after an ECO
set marks [expr {[info exists ::env(LAYOUT_MARK)] ? $::env(LAYOUT_MARK) : {}}]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {![inside $box]} { continue }
  # A window's picture leaves fill and decap out, which would hide the cells
  if {$window ne {} && [regexp {^(FILLER|DECAP)} $name]} { continue }
  set marked 0
  foreach pattern $marks {
    if {[string match $pattern [$inst getName]]} { set marked 1 }
  }
  if {$marked} {
    set kind marked
  } elseif {[string match BLOCK* [$master getType]]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind seq
  } elseif {[string match *TAPCELL* $name]} {
    set kind tap
  } elseif {[string match *BUF* $name] || [string match *INV* $name]} {
    set kind buf
  } else {
    set kind comb
  }
  puts $out "$kind [corners $box]"
}

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {![inside $box]} { continue }
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

# Upper grid straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ![inside $box]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6 M7}} {
        puts $out "strap [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $layer"
      }
    }
  }
}

# Wires of named nets
set wire_nets [expr {[info exists ::env(LAYOUT_NETS)] ? $::env(LAYOUT_NETS) : {}}]
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
foreach name $wire_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "layout_dump: no routed net $name"
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || ![inside $shape]} { continue }
      puts $out "wire [corners $shape]"
    }
  }
}
close $out
