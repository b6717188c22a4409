# ==============================================================================
# write_views.tcl    hand-off views of agg_slice from a database
# ==============================================================================
#
#   VIEWS_ODB=6_final.odb VIEWS_SDC=constraints/func.sdc VIEWS_OUT=build/views \
#   VIEWS_LIBS="..." VIEWS_RCX_RULES=rules VIEWS_PLATFORM_DIR=platform \
#   [VIEWS_MODE=func|shift] [VIEWS_CORNER=ss|tt|ff] \
#   openroad -no_splash -exit scripts/write_views.tcl

proc fail {message} {
  puts "write_views: FAIL: $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_OUT VIEWS_LIBS VIEWS_RCX_RULES VIEWS_PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(VIEWS_ODB) $::env(VIEWS_SDC) $::env(VIEWS_LIBS) $::env(VIEWS_RCX_RULES)] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

set design agg_slice
set out $::env(VIEWS_OUT)
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$corner ni {"" ss tt ff}} {
  fail "unknown corner $corner"
}
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
if {$mode ni {func shift} || ($corner ne "" && $mode ne "func")} {
  fail "unknown mode $mode, or a timing model asked for outside the functional mode"
}
file mkdir $out
set_thread_count 3

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

# One corner in the session, so that every arc of the model is this corner's
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set odb_name [file tail $::env(VIEWS_ODB)]

# The SDC measures port budgets against the tree once it is built
set ::clock_tree_built [regexp {^[4-6]_} $odb_name]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE) eq "1"}]
if {!$routed && !$estimate} {
  fail "$odb_name is not routed (VIEWS_ESTIMATE=1 takes parasitics from placement, for early views only)"
}

# The functional mode, with scan_mode and scan_en held
unset -nocomplain ::env(SCAN_INPUTS_FREE)

# ------------------------------------------------------------------------------
# Constraints and layout views
# ------------------------------------------------------------------------------

if {$corner eq ""} {
  read_sdc $::env(VIEWS_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  write_sdc -no_timestamp $out/${design}_$mode.sdc
  puts "write_views: $out/${design}_$mode.sdc"
  if {$mode ne "func"} {
    exit 0
  }

  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  set lef [open $out/$design.lef]
  set text [read $lef]
  close $lef
  if {[regexp -line {^\s*LAYER\s+(M8|M9|V7|V8)\s*;} $text -> layer]} {
    fail "$out/$design.lef uses $layer"
  }
  puts "write_views: $out/$design.lef"

  # Fill, tap and decap cells have no logic and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  puts "write_views: $out/$design.v"
  exit 0
}

# ------------------------------------------------------------------------------
# Constraints of the timing model
# ------------------------------------------------------------------------------

# write_timing_model adds the driving cell's delay to every arc of the model,
# which the top then counts a second time. The SDC is read with
# set_driving_cell skipped, and the ports are left with ideal transitions.
set ::views_driving_cells 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::views_driving_cells
}
read_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
puts "write_views: $::views_driving_cells set_driving_cell commands of the SDC skipped"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $::env(VIEWS_PLATFORM_DIR)/setRC.tcl
if {$routed} {
  # The kit has one set of extraction rules, so every corner's SPEF comes
  # from the same rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  set spef $out/${design}_$corner.spef
  file delete -force $spef
  write_spef $spef

  # write_spef writes nothing, with a note only, when no net was extracted
  if {![file exists $spef]} {
    fail "no parasitics extracted, $spef not written"
  }
  # The name map comes first and takes several megabytes, so the file is
  # read in blocks until the first net
  set channel [open $spef]
  set found 0
  set tail ""
  while {!$found && ![eof $channel]} {
    set block "$tail[read $channel 4000000]"
    set found [regexp -line {^\*D_NET } $block]
    set tail [string range $block end-64 end]
  }
  close $channel
  if {!$found} {
    fail "$spef holds no net"
  }
  read_spef $spef
  puts "write_views: $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "write_views: parasitics estimated from placement, no SPEF written"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set liberty $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

# write_timing_model gives VDD and VSS as signal inputs. They are rewritten as
# supply pins at the corner's voltage, so that the model has the same ports as
# the abstract LEF.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp -line {^([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;$} $text line indent voltage]} {
  fail "$liberty has no nom_voltage"
}
set text [string map [list $line "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);"] $text]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern [format {\n([ \t]*)pin\("%s"\) \{\s*direction : input;\s*capacitance : 0\.0+;\s*\}} $pin]
  if {![regexp $pattern $text group indent]} {
    fail "$liberty has no plain input pin $pin to make a supply pin"
  }
  set supply [format "\n%spg_pin(\"%s\") {\n%s  pg_type : %s;\n%s  voltage_name : \"%s\";\n%s}" \
                $indent $pin $indent $type $indent $pin $indent]
  set text [string map [list $group $supply] $text]
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
puts "write_views: $liberty, VDD at $voltage V"
