# ==============================================================================
# layout_dump.tcl    boxes of a database for the layout picture
# ==============================================================================

# Usage: LAYOUT_ODB=<odb> LAYOUT_DUMP=<txt> openroad -no_splash -exit scripts/layout_dump.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_DUMP) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Instances by kind
# Cells named by a pattern of LAYOUT_MARK are drawn apart, as after an ECO
set marks [expr {[info exists ::env(LAYOUT_MARK)] ? $::env(LAYOUT_MARK) : {}}]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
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
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}

# Upper grid straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6 M7}} {
        puts $out "strap [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $layer"
      }
    }
  }
}
close $out
