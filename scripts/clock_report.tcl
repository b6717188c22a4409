# ==============================================================================
# clock_report.tcl    insertion delay and skew of clk per corner
# ==============================================================================

set limit      $::env(CLOCK_LIMIT_PS)
set clock_name clk
set failures   {}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# The functional mode, with scan_mode and scan_en held
unset -nocomplain ::env(SCAN_INPUTS_FREE)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed database is extracted; a tree before routing is estimated with
# the clock wires on M5, as the tree was built
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(CLOCK_ODB)]_clock_report.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement"
}
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Rising arrivals of clk at a pin in one scene, in ps: the earliest over
# early paths and the latest over late paths
proc arrival_window {pin scene clock} {
  set window {}
  foreach side {min max} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index path_scene transition path_clock
      if {$path_scene ne $scene || $path_clock ne $clock} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found)} {
        set found $arrival
      }
    }
    $paths finish
    lappend window $found
  }
  return $window
}

# Macro clock pins by their Liberty clock attribute
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] == 0} {
  lappend failures "no macro clock pin found"
}
set macro_names [lmap pin $macro_pins {get_full_name $pin}]

# A register clock pin on a net that a tie cell drives belongs to an unused
# spare flop. It is no clock pin and is counted apart. Every other register
# clock pin must be reached by a clock. Those that clk reaches in a scene
# give its insertion and skew there; the ring registers take ring_clk
# through the clock mux in this mode.
proc tied_off {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

set clocked_names [dict create]
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
  dict set clocked_names [get_full_name $pin] 1
}
set clk_names [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
  dict set clk_names [get_full_name $pin] 1
}
set clock_pins {}
set register_pins {}
set tied_pins 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $macro_names} {
    continue
  }
  if {[tied_off $pin]} {
    incr tied_pins
    continue
  }
  if {![dict exists $clocked_names $name]} {
    lappend failures "register clock pin $name is reached by no clock"
    continue
  }
  lappend clock_pins $pin
  if {[dict exists $clk_names $name]} {
    lappend register_pins $pin
  }
}

# ------------------------------------------------------------------------------
# Insertion and skew
# ------------------------------------------------------------------------------

puts "\nClock $clock_name, parasitics $source, [llength $register_pins] register and\
[llength $macro_pins] macro clock pins, $tied_pins register clock pins tied off"
puts [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s" scene registers earliest mean latest skew \
  macros earliest latest]
set figures {}
foreach scene [sta::scenes] {
  set register_early {}
  set register_late {}
  foreach pin $register_pins {
    lassign [arrival_window $pin $scene $clock_name] early late
    if {$late ne ""} {
      lappend register_early $early
      lappend register_late $late
    }
  }
  if {[llength $register_late] == 0} {
    lappend failures "$scene: no register is reached by $clock_name"
    continue
  }

  set macro_early {}
  set macro_late {}
  set macro_lines {}
  foreach pin $macro_pins {
    lassign [arrival_window $pin $scene $clock_name] early late
    if {$late eq ""} {
      lappend failures "$scene: [get_full_name $pin] is not reached by $clock_name"
      continue
    }
    lappend macro_early $early
    lappend macro_late $late
    lappend macro_lines [format "  %-6s %-44s %8.1f %8.1f" $scene [get_full_name $pin] $early $late]
  }

  set register_mean [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}]
  set register_latest [tcl::mathfunc::max {*}$register_late]
  set register_earliest [tcl::mathfunc::min {*}$register_late]
  set skew [expr {$register_latest - $register_earliest}]
  set insertion $register_latest
  set macro_text [format "%9s %9s %9s" - - -]
  if {[llength $macro_late]} {
    set insertion [expr {max($insertion, [tcl::mathfunc::max {*}$macro_late])}]
    set macro_text [format "%9d %9.1f %9.1f" [llength $macro_late] [tcl::mathfunc::min {*}$macro_late] \
      [tcl::mathfunc::max {*}$macro_late]]
    # Lead of the macros: the mean register arrival less the latest macro
    dict set figures macro_lead_${scene}_ps [format %.1f \
      [expr {$register_mean - [tcl::mathfunc::max {*}$macro_late]}]]
  }
  puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %s" $scene [llength $register_late] \
    $register_earliest $register_mean $register_latest $skew $macro_text]
  foreach line $macro_lines {
    puts $line
  }
  dict set figures insertion_${scene}_ps [format %.1f $insertion]
  dict set figures skew_${scene}_ps [format %.1f $skew]
  if {$insertion > $limit} {
    lappend failures [format "%s: insertion %.1f ps over %s ps" $scene $insertion $limit]
  }
}

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# Worst rise or fall slew at a register or macro clock pin in each scene.
# Sign-off limits it at TT, which lies between the two; the fast corner is
# held to that limit here as a lower bound.
set slew_limit 60.0
foreach scene [sta::scenes] {
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $clock_pins $macro_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition [list [sta::find_scene $scene]] max 0 1]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$worst_pin eq ""} {
    lappend failures "$scene: no clock pin slew read"
    continue
  }
  puts [format "%-6s worst clock pin slew %6.1f ps at %s" $scene $worst $worst_pin]
  dict set figures clock_slew_${scene}_ps [format %.1f $worst]
  if {$scene eq "fast" && $worst > $slew_limit} {
    lappend failures [format "fast: clock pin slew %.1f ps at %s over %.0f ps" $worst $worst_pin $slew_limit]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

dict set figures register_clock_pins [llength $clock_pins]
dict set figures tied_clock_pins $tied_pins
dict for {name value} $figures {
  puts [format "clock_report: figure %-20s %8s" $name $value]
}
foreach failure $failures {
  puts "clock_report: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clock_report: PASS"
