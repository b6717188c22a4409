# ==============================================================================
# check_views.tcl    hand-off views of agg_slice read back
# ==============================================================================
#
#   VIEWS_OUT=build/views VIEWS_MODES="func shift" VIEWS_CORNERS="ss tt ff" \
#   VIEWS_TECH_LEF=tech.lef VIEWS_CELL_LEFS="..." VIEWS_LIBS="..." \
#   openroad -no_splash -exit scripts/check_views.tcl

proc fail {message} {
  puts "check_views: FAIL: $message"
  exit 1
}

# One summary line for each view, with its problems above it
proc verdict {view problems summary} {
  foreach problem [lrange $problems 0 9] {
    puts "check_views: $view: $problem"
  }
  if {[llength $problems] > 10} {
    puts "check_views: $view: [expr {[llength $problems] - 10}] more problems"
  }
  incr ::checked
  if {[llength $problems]} {
    puts "check_views: $view FAIL"
    incr ::failed
  } else {
    puts "check_views: $view PASS $summary"
  }
}

# Runs a read command and returns its warnings and errors as problems
proc read_view {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set problems [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|^Error).*$} $text]
  if {$status} {
    lappend problems $result
  }
  return $problems
}

# Direction of a port, or power or ground for a supply
proc port_kind {direction type} {
  if {$type in {POWER GROUND}} {
    return [string tolower $type]
  }
  return [string map {bidirect inout} [string tolower $direction]]
}

foreach name {VIEWS_OUT VIEWS_MODES VIEWS_CORNERS VIEWS_TECH_LEF VIEWS_CELL_LEFS VIEWS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design  agg_slice
set out     $::env(VIEWS_OUT)
set modes   $::env(VIEWS_MODES)
set corners $::env(VIEWS_CORNERS)
set views [list $out/$design.lef $out/$design.v]
foreach mode $modes {
  lappend views $out/${design}_$mode.sdc
}
foreach corner $corners {
  lappend views $out/${design}_$corner.spef $out/${design}_$corner.lib
}
foreach path [concat $views $::env(VIEWS_TECH_LEF) $::env(VIEWS_CELL_LEFS) $::env(VIEWS_LIBS)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}
set checked 0
set failed  0

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

# Read first, on the technology alone, as the chip reads it. A layer that the
# seven-metal technology lacks is dropped with a warning, which fails here.
read_lef $::env(VIEWS_TECH_LEF)
set problems [read_view {read_lef $out/$design.lef}]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer M7]
set master [[ord::get_db] findMaster $design]
set lef_ports {}
set signal_pins 0
set supply_pins {}
if {$master eq "NULL"} {
  lappend problems "no macro $design"
} else {
  if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    dict set lef_ports $name [port_kind [$mterm getIoType] $type]

    # Pins and their layers
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
    if {![llength $shapes]} {
      lappend problems "pin $name has no shape"
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > [$top_layer getNumber]} {
        lappend problems "pin $name on [$layer getName], above M7"
      }
      if {$type in {POWER GROUND} && $layer ne $top_layer} {
        lappend problems "supply pin $name on [$layer getName], not M7"
      }
    }
    if {$type in {POWER GROUND}} {
      dict incr supply_pins $name [llength [$mterm getMPins]]
    } else {
      incr signal_pins
    }
  }

  # Obstructions
  set obstructions {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > [$top_layer getNumber]} {
      lappend problems "obstruction on [$layer getName], above M7"
    }
    if {[$layer getType] eq "ROUTING"} {
      lappend obstructions [$layer getName]
    }
  }
  foreach {name kind} {VDD power VSS ground} {
    if {![dict exists $lef_ports $name] || [dict get $lef_ports $name] ne $kind} {
      lappend problems "no $kind pin $name"
    }
  }
}
set summary "macro $design, $signal_pins signal pins"
dict for {name count} $supply_pins {
  append summary ", $name $count pins on M7"
}
if {$master ne "NULL"} {
  append summary ", obstructions on [join [lsort -unique $obstructions] {, }]"
}
verdict lef $problems $summary

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set problems [read_view {
  read_verilog $out/$design.v
  link_design $design
}]
set block [ord::get_db_block]
set netlist_ports {}
set masters {}
set instances 0
if {$block eq "NULL" || [$block getName] ne $design} {
  lappend problems "no top module $design linked"
} else {
  foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [port_kind [$bterm getIoType] [$bterm getSigType]]
  }
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
    incr instances
  }
  dict for {name count} $masters {
    if {![llength [get_lib_cells -quiet */$name]]} {
      lappend problems "$count instances of $name, which no Liberty file has"
    }
  }
}
set linked [expr {![llength $problems]}]
verdict netlist $problems \
  "top module $design, $instances instances of [dict size $masters] cells, [dict size $netlist_ports] ports, every cell resolved"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each SPEF is read under its own name, so that each is annotated alone. A
# driver without parasitics passes only where it drives nothing, as a dummy
# load of the clock tree or an unused input does.
foreach corner $corners {
  if {!$linked} {
    verdict "spef $corner" {"no linked netlist to read it onto"} ""
    continue
  }
  set problems [read_view {read_spef -name $corner $out/${design}_$corner.spef}]
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    lappend problems "no annotation report"
    set unannotated 0
  }
  set floating 0
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} {
      continue
    }
    if {[string first / $driver] >= 0} {
      set term [$block findITerm $driver]
    } else {
      set term [$block findBTerm $driver]
    }
    if {$term eq "NULL"} {
      lappend problems "no parasitics at $driver"
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend problems "no parasitics on [$net getName], driven by $driver"
      continue
    }
    incr floating
  }
  if {$floating != $unannotated && ![llength $problems]} {
    lappend problems "$unannotated drivers without parasitics, $floating of them listed"
  }
  verdict "spef $corner" $problems \
    "no read warning, [llength [$block getNets]] nets in the netlist, $unannotated drivers without parasitics, none with a load"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Each mode is read into a mode of its own, so that one does not change the other
foreach mode $modes {
  if {!$linked} {
    verdict "sdc $mode" {"no linked netlist to read it onto"} ""
    continue
  }
  set problems [read_view {read_sdc -mode $mode $out/${design}_$mode.sdc}]
  set_mode $mode
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]
  if {"clk" ni $clocks} {
    lappend problems "no clock clk"
  }
  verdict "sdc $mode" $problems "no read warning, clocks [join $clocks {, }]"
}

# ------------------------------------------------------------------------------
# Liberty models
# ------------------------------------------------------------------------------

# Read after the netlist is linked, so that the cell cannot stand in for the
# top module
set lib_ports {}
foreach corner $corners {
  set problems [read_view {read_liberty $out/${design}_$corner.lib}]
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  set ports {}
  set arcs {}
  if {![llength $cell]} {
    lappend problems "no cell ${design}_$corner/$design"
  } else {
    # Ports, bus by bit
    set ports_of_cell [$cell liberty_port_iterator]
    while {[$ports_of_cell has_next]} {
      set port [$ports_of_cell next]
      set kind [port_kind [sta::liberty_port_direction $port] ""]
      if {![$port is_bus]} {
        dict set ports [$port name] $kind
        continue
      }
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        dict set ports [[$bits next] name] $kind
      }
      $bits finish
    }
    $ports_of_cell finish

    # Arcs from and to clk
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set to [[$arc_set to] name]
      set role [$arc_set role]
      if {$from ne "NULL" && [$from name] eq "clk"} {
        dict incr arcs $role
      } elseif {$to eq "clk"} {
        dict incr arcs $role
      }
    }
    foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
      if {![dict exists $arcs $role]} {
        lappend problems "no $role arc of clk"
      }
    }
    dict set lib_ports $corner $ports
  }
  set counts {}
  foreach {role label} {setup setup hold hold {Reg Clk to Q} {clock to output}
                        {min clock tree path} {minimum clock tree} {max clock tree path} {maximum clock tree}} {
    if {[dict exists $arcs $role]} {
      lappend counts "[dict get $arcs $role] $label"
    }
  }
  verdict "lib $corner" $problems \
    "cell ${design}_$corner/$design, [dict size $ports] pins, arcs of clk: [join $counts {, }]"
}

# ------------------------------------------------------------------------------
# Port agreement
# ------------------------------------------------------------------------------

# Every view has the signal ports of the abstract LEF with the same directions.
# Supply pins are compared in the views that have any: the netlist is written
# without them.
set problems {}
set views {}
if {$linked} {
  lappend views netlist $netlist_ports
} else {
  lappend problems "no linked netlist to compare"
}
foreach corner $corners {
  if {![dict exists $lib_ports $corner]} {
    lappend problems "no $corner model to compare"
    continue
  }
  lappend views "$corner model" [dict get $lib_ports $corner]
}
set supplies [dict filter $lef_ports script {name kind} { expr {$kind in {power ground}} }]
foreach {view ports} $views {
  set with_supplies [llength [dict filter $ports script {name kind} { expr {$kind in {power ground}} }]]
  dict for {name kind} $lef_ports {
    if {!$with_supplies && [dict exists $supplies $name]} {
      continue
    }
    if {![dict exists $ports $name]} {
      lappend problems "$name, $kind in the LEF, missing in the $view"
    } elseif {[dict get $ports $name] ne $kind} {
      lappend problems "$name, $kind in the LEF, [dict get $ports $name] in the $view"
    }
  }
  dict for {name kind} $ports {
    if {![dict exists $lef_ports $name]} {
      lappend problems "$name, $kind in the $view, missing in the LEF"
    }
  }
}
set signals [expr {[dict size $lef_ports] - [dict size $supplies]}]
set netlist_supplies [dict filter $netlist_ports script {name kind} { expr {$kind in {power ground}} }]
set supply_views [expr {[dict size $netlist_supplies] ? "all views" : "the LEF and the models, none in the netlist"}]
verdict ports $problems \
  "$signals signal ports agree in the LEF, the netlist and the [join $corners {, }] models, [join [lsort [dict keys $supplies]] { and }] in $supply_views"

puts "check_views: $checked checks in OpenROAD, $failed failed"
exit [expr {$failed > 0}]
