# ==============================================================================
# metal_timing.tcl    slack of the paths that a metal fix makes
# ==============================================================================

# Run as an ORFS run script with METAL_TIMING_ODB, METAL_TIMING_MODE (func or
# shift) and METAL_TIMING_SDC. A database whose changed nets are not routed
# yet is timed with every net estimated from placement, a routed one with
# extracted parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_TIMING_ODB)
set block [ord::get_db_block]

# Port budgets follow the built tree, as in sign-off's reading
unset -nocomplain ::env(SCAN_INPUTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(METAL_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set routed 1
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    set routed 0
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(METAL_TIMING_ODB)]_metal_timing.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  set source extracted
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# Each new path by its endpoint, with the check that binds it in this mode:
# setup at the slow corner and hold at the fast one
set mode $::env(METAL_TIMING_MODE)
set paths {
  func  max  saturated_d      {spare_24_sdfh_0/D}                    {}
  func  max  read_data_9      {u_ring.read_data\[9\]$_DFFE_PP_/D}    read_value9
  func  max  out_desc_29      {out_desc[29]}                         {}
  func  min  saturated_d      {spare_24_sdfh_0/D}                    {}
  func  min  read_data_9      {u_ring.read_data\[9\]$_DFFE_PP_/D}    read_value9
  shift min  scan_into_spare  {spare_24_sdfh_0/SI}                   {}
  shift min  scan_from_spare  {u_ring.release_waiting$_SDFFE_PP0P_/SI} {}
}

puts "\nmetal_timing: mode $mode, parasitics $source"
set missing 0
foreach {path_mode delay name endpoint through} $paths {
  if {$path_mode ne $mode} continue
  set scene [expr {$delay eq "max" ? "slow" : "fast"}]
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports -quiet $endpoint]
  }
  if {$target eq ""} {
    puts "metal_timing: FAIL no endpoint $endpoint"
    incr missing
    continue
  }
  set arguments [list -to $target -path_delay $delay -scenes [list [sta::find_scene $scene]]]
  if {$through ne "" && [get_nets -quiet $through] ne ""} {
    lappend arguments -through [get_nets $through]
  }
  set found [find_timing_paths {*}$arguments]
  if {[llength $found] == 0} {
    puts "metal_timing: FAIL no path to $endpoint"
    incr missing
    continue
  }
  set slack [get_property [lindex $found 0] slack]
  puts [format "metal_timing: %-5s %-3s %-16s %-6s slack %8.1f ps" $mode $delay $name $scene $slack]
  report_checks {*}$arguments -fields {slew cap input_pins fanout} -digits 1
}

# ------------------------------------------------------------------------------
# Clock leaf of the new flop
# ------------------------------------------------------------------------------

# Arrival of clk at a clock pin in one scene, latest over late paths, in ps
proc late_arrival {pin scene} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index path_scene transition path_clock
    if {$path_scene ne $scene || $path_clock ne "clk"} continue
    set arrival [$path arrival]
    if {$found eq "" || $arrival > $found} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}

# Load of the tapped nets, the descriptor's QN net ahead of the out_desc[29]
# port among them
if {$mode eq "func"} {
  foreach name {_00082_ _23927_ eco_net_23582 _23494_} {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set pins [llength [get_pins -of_objects $net]]
    set pin_cap [sta::format_capacitance [$net pin_capacitance [sta::cmd_scene] max] 2]
    set wire_cap [sta::format_capacitance [$net wire_capacitance [sta::cmd_scene] max] 2]
    puts [format "metal_timing: net %-14s %2d pins, pin cap %6s fF, wire cap %6s fF" $name $pins $pin_cap $wire_cap]
  }
}

if {$mode eq "func"} {
  set leaf [get_nets clknet_leaf_0_clk]
  report_net -digits 1 clknet_leaf_0_clk
  foreach scene {slow fast} {
    set others {}
    set own ""
    foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
      set arrival [late_arrival $pin $scene]
      if {$arrival eq ""} continue
      if {[get_full_name $pin] eq "spare_24_sdfh_0/CLK"} {
        set own [format %.1f [expr {$arrival * 1e12}]]
      } else {
        lappend others [expr {$arrival * 1e12}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    puts [format "metal_timing: leaf %-5s %2d other sinks %6.1f to %6.1f ps, mean %6.1f, new flop %s ps" \
      $scene [llength $others] [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] $mean \
      [expr {$own eq "" ? "-" : $own}]]
  }
}

if {$missing} {
  exit 1
}
