# ==============================================================================
# post_cts.tcl    clock branch taps, timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latest rising arrival of a clock at a pin in one scene, in ps
proc clock_arrival {pin scene clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lassign [$path tag] index path_scene transition path_clock
    if {$path_scene eq $scene && $path_clock eq $clock} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# ==============================================================================
# Clock taps
# ==============================================================================

# The tree is built without insertion delays, the gates and the ring clock mux
# on a branch of their own and the macros on another. Each branch buffer then
# takes its input from the tree net whose arrival at the fast corner puts the
# registers behind it on the mean of the ungated registers, and the macros
# MACRO_CLOCK_OFFSET ahead of that mean, so that their 55 ps of hold on about
# 1,150 inputs is met by the clock rather than by delay buffers.
set offset     $::env(MACRO_CLOCK_OFFSET)
set tolerance  8.0
set scene      fast
set clock      [get_clocks clk]
set clock_name [get_name $clock]

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_branch {inst} {
  return [string match clktap_* [$inst getName]]
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins below a net, through tree buffers, gates and
# the mux
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [get_property [pin_of $iterm] is_register_clock]} {
        lappend sinks [pin_of $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins scene clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Nets of the register tree, from the port through the tree buffers
proc tree_nets {root_net root_pin} {
  set nets [list $root_net]
  set drivers [dict create [$root_net getName] $root_pin]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_buffer $inst] || [is_branch $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ![dict exists $drivers [$net getName]]} {
        lappend nets $net
        dict set drivers [$net getName] [get_pins [$inst getName]/Y]
      }
    }
  }
  return $drivers
}

estimate_parasitics -placement
sta::worst_slack_cmd max

set clock_source [lindex [get_property $clock sources] 0]
set root_net [[$block findBTerm [get_full_name $clock_source]] getNet]
set tree_drivers [tree_nets $root_net $clock_source]

# ------------------------------------------------------------------------------
# Branches and ungated registers
# ------------------------------------------------------------------------------

set buffers {}
set ungated {}
foreach name [dict keys $tree_drivers] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_branch $inst]} {
      set measure [clock_sinks [[$inst findITerm Y] getNet]]
      set delay [expr {[mean_arrival $measure $scene $clock_name] -
        [clock_arrival [pin_of $iterm] $scene $clock_name]}]
      set lead [expr {[$inst getName] eq "clktap_macros" ? $offset : 0.0}]
      lappend buffers [list $inst $measure $lead $delay {*}[box_center [$iterm getBBox]]]
    } elseif {![is_tree_buffer $inst] && [get_property [pin_of $iterm] is_register_clock]} {
      lappend ungated [pin_of $iterm]
    }
  }
}
if {[llength $buffers] != 2} {
  utl::error FLW 972 "[llength $buffers] clock branches on the register tree, not 2"
}

# Tap whose predicted arrival is within the tolerance of the target and
# whose driver is nearest; failing that, the one closest in time
proc choose_tap {taps x y target delay tolerance} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set error [expr {abs($arrival + $delay - $target)}]
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set key [expr {$error <= $tolerance ? [list 0 $distance] : [list 1 $error]}]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [list {*}$key $tap]
    }
  }
  return [lindex $best 2]
}

# ------------------------------------------------------------------------------
# Tap selection
# ------------------------------------------------------------------------------

# Taps chosen with an estimated delay from the tap to the registers behind
# it, then again with each one's measured delay until all are within the
# tolerance
for {set pass 1} {$pass <= 4} {incr pass} {
  set reference [mean_arrival $ungated $scene $clock_name]
  set taps {}
  dict for {name driver} $tree_drivers {
    set arrival [clock_arrival $driver $scene $clock_name]
    if {$arrival eq ""} {
      continue
    }
    set box [expr {$name eq [$root_net getName] ? [[lindex [$root_net getBTerms] 0] getBBox] :
      [[[$block findInst [get_name [$driver instance]]] findITerm Y] getBBox]}]
    lappend taps [list [$block findNet $name] $arrival {*}[box_center $box]]
  }

  foreach entry $buffers {
    lassign $entry buffer measure lead delay x y
    set tap [choose_tap $taps $x $y [expr {$reference - $lead}] $delay $tolerance]
    set input [$buffer findITerm A]
    if {[$input getNet] ne [lindex $tap 0]} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $tap 0]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set reference [mean_arrival $ungated $scene $clock_name]
  set settled 1
  set measured {}
  set worst 0.0
  foreach entry $buffers {
    lassign $entry buffer measure lead delay x y
    set tap_net [[$buffer findITerm A] getNet]
    set tap_arrival [clock_arrival [dict get $tree_drivers [$tap_net getName]] $scene $clock_name]
    set arrival [mean_arrival $measure $scene $clock_name]
    set error [expr {$arrival - ($reference - $lead)}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > $tolerance} {
      set settled 0
    }
    lappend measured [list $buffer $measure $lead [expr {$arrival - $tap_arrival}] $x $y]
    utl::info FLW 973 [format "pass %d: %s tapped on %s, lead %.1f ps" $pass [$buffer getName] \
      [$tap_net getName] [expr {$reference - $arrival}]]
  }
  set buffers $measured
  utl::info FLW 974 [format "pass %d: %d branches, ungated registers at %.1f ps (%s), worst error %.1f ps" \
    $pass [llength $buffers] $reference $scene $worst]
  if {$settled} {
    break
  }
}

# A branch still late when fed from the port loses its buffer, and its tree
# is driven by the port directly
foreach entry $buffers {
  lassign $entry buffer measure lead delay x y
  set input [$buffer findITerm A]
  set output [[$buffer findITerm Y] getNet]
  set late [expr {[mean_arrival $measure $scene $clock_name] - ($reference - $lead)}]
  if {[[$input getNet] getName] ne [$root_net getName] || $late <= $tolerance} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  utl::info FLW 976 [format "%s removed, its branch %.1f ps late on the port" $name $late]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Tree buffers left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
}
utl::info FLW 975 "$removed tree buffers without a load removed"

# ------------------------------------------------------------------------------
# Register tree root
# ------------------------------------------------------------------------------

# The register tree's root buffer moves from the port to the gate tree net
# whose fast arrival puts the ungated registers on the mean of the gated ones
set ungated_names [dict create]
foreach pin $ungated {
  dict set ungated_names [get_full_name $pin] 1
}
set register_roots {}
set gate_roots {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]] || ![is_tree_buffer $inst]} {
    if {![[$inst getMaster] isBlock] && ![get_property [pin_of $iterm] is_register_clock]} {
      lappend gate_roots [list $iterm "" ""]
    }
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set subtree [tree_nets $output [get_pins [$inst getName]/Y]]
  set kind other
  dict for {name driver} $subtree {
    foreach load [[$block findNet $name] getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[string match ICG* [[$load_inst getMaster] getName]]} {
        set kind gates
      } elseif {[dict exists $ungated_names [get_full_name [pin_of $load]]]} {
        set kind registers
        break
      }
    }
    if {$kind eq "registers"} break
  }
  if {$kind eq "registers"} {
    lappend register_roots $inst
  } elseif {$kind eq "gates"} {
    lappend gate_roots [list $iterm $output $subtree]
  }
}
utl::info FLW 977 "[llength $register_roots] register tree roots, [llength $gate_roots] gate tree roots on [$root_net getName]"

set gate_taps [dict create [$root_net getName] $clock_source]
set gated {}
foreach entry $gate_roots {
  lassign $entry iterm output subtree
  if {$output eq ""} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend gated {*}[clock_sinks [$output getNet]]
      }
    }
  } else {
    set gate_taps [dict merge $gate_taps $subtree]
    lappend gated {*}[clock_sinks $output]
  }
}
set gated [lmap pin $gated {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
utl::info FLW 978 "[dict size $gate_taps] gate tree nets, [llength $gated] gated registers"

foreach root $register_roots {
  set input [$root findITerm A]
  lassign [box_center [$input getBBox]] x y
  for {set pass 1} {$pass <= 4} {incr pass} {
    set target [mean_arrival $gated $scene $clock_name]
    set delay [expr {[mean_arrival $ungated $scene $clock_name] - [clock_arrival [pin_of $input] $scene $clock_name]}]
    set taps {}
    dict for {name driver} $gate_taps {
      set arrival [clock_arrival $driver $scene $clock_name]
      if {$arrival eq ""} continue
      set box [expr {$name eq [$root_net getName] ? [[lindex [$root_net getBTerms] 0] getBBox] :
        [[[$block findInst [get_name [$driver instance]]] findITerm Y] getBBox]}]
      lappend taps [list [$block findNet $name] $arrival {*}[box_center $box]]
    }
    set tap [choose_tap $taps $x $y $target $delay $tolerance]
    if {[$input getNet] ne [lindex $tap 0]} {
      $input disconnect
      $input connect [lindex $tap 0]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gated_mean [mean_arrival $gated $scene $clock_name]
    set ungated_mean [mean_arrival $ungated $scene $clock_name]
    set error [expr {$ungated_mean - $gated_mean}]
    utl::info FLW 979 [format "pass %d: %s on %s, ungated %.1f ps, gated %.1f ps (%s), error %.1f ps" \
      $pass [$root getName] [[$input getNet] getName] $ungated_mean $gated_mean $scene $error]
    if {abs($error) <= $tolerance} break
  }
}

# ------------------------------------------------------------------------------
# Far register clock pins
# ------------------------------------------------------------------------------

# Gate above a register tree net, or the port for the ungated registers
proc clock_group {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The sink clusters are capped at 80 um, but the builder left a few registers
# over 100 um from their leaf buffer, whose wire alone broke the clock slew
# limit (u_result.out_last, 115 um). Such a pin moves to the nearest leaf net
# of the same gate.
set far_limit [expr {50 * $dbu}]
set leaves [dict create]
set far_pins {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![is_tree_buffer $driver]} continue
  set group [clock_group $net]
  lassign [box_center [$clock_pin getBBox]] x y
  lassign [box_center [$driver getBBox]] driver_x driver_y
  dict set leaves $group [$net getName] [list $driver_x $driver_y]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $far_limit} {
    lappend far_pins [list $clock_pin $group $distance $x $y]
  }
}
# A pin with no leaf nearer, such as u_result.out_last alone among gated
# egress registers, gets a buffer of its own when it is beyond the cluster
# diameter. The buffer stands halfway along the wire, so that neither the
# leaf net nor the pin carries the whole length: placed at the pin, it left
# the leaf's other pins at 63.6 ps at FF. Far pins of one leaf within 20 um
# share that buffer.
set buffer_limit  [expr {80 * $dbu}]
set share_limit   [expr {20 * $dbu}]
set far_master    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_buffers   {}
set moved    0
set buffered 0
foreach entry $far_pins {
  lassign $entry clock_pin group distance x y
  set best ""
  dict for {name location} [dict get $leaves $group] {
    set candidate [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best eq "" || $candidate < [lindex $best 1]} {
      set best [list $name $candidate]
    }
  }
  if {[lindex $best 1] < 0.6 * $distance} {
    $clock_pin disconnect
    $clock_pin connect [$block findNet [lindex $best 0]]
    incr moved
    utl::info FLW 965 [format "%s moved from %.1f um to %.1f um of its leaf buffer" \
      [[$clock_pin getInst] getName] [expr {$distance / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
  } elseif {$distance > $buffer_limit} {
    set leaf [$clock_pin getNet]
    set shared ""
    foreach far $far_buffers {
      lassign $far far_leaf far_net far_x far_y
      if {$far_leaf eq $leaf && abs($x - $far_x) + abs($y - $far_y) <= $share_limit} {
        set shared $far_net
      }
    }
    if {$shared eq ""} {
      set name clkfar_[llength $far_buffers]
      set buffer [odb::dbInst_create $block $far_master $name]
      lassign [box_center [[$leaf getFirstOutput] getBBox]] driver_x driver_y
      $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $buffer setPlacementStatus PLACED
      set shared [odb::dbNet_create $block ${name}_net]
      $shared setSigType CLOCK
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm Y] connect $shared
      lappend far_buffers [list $leaf $shared $x $y]
    }
    $clock_pin disconnect
    $clock_pin connect $shared
    incr buffered
    utl::info FLW 964 [format "%s, %.1f um from its leaf buffer, driven by %s" \
      [[$clock_pin getInst] getName] [expr {$distance / double($dbu)}] [[[$shared getFirstOutput] getInst] getName]]
  }
}
utl::info FLW 966 "[llength $far_pins] register clock pins over 50 um from their leaf buffer, $moved moved,\
  $buffered given a buffer of their own"
estimate_parasitics -placement
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Gate balance
# ------------------------------------------------------------------------------

# The builder balances each gate's subtree on its own, so the gates' register
# means spread by 80 ps at SS. Each gate is brought to the mean of every
# register of clk: a late gate takes its clock from an earlier net of the gate
# tree, an early one gets delay buffers in front of its clock pin.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gates {}
foreach name [dict keys $gate_taps] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set registers [clock_sinks [[$inst findITerm GCLK] getNet]]
      set registers [lmap pin $registers {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
      if {[llength $registers]} {
        lappend gates [list $inst $registers]
      }
    }
  }
}
set all_registers $ungated
foreach entry $gates {
  lappend all_registers {*}[lindex $entry 1]
}
set delay_count [dict create]

for {set pass 1} {$pass <= 8} {incr pass} {
  set reference [mean_arrival $all_registers $scene $clock_name]
  set taps {}
  dict for {name driver} $gate_taps {
    set arrival [clock_arrival $driver $scene $clock_name]
    if {$arrival eq ""} continue
    set box [expr {$name eq [$root_net getName] ? [[lindex [$root_net getBTerms] 0] getBBox] :
      [[[$block findInst [get_name [$driver instance]]] findITerm Y] getBBox]}]
    lappend taps [list [$block findNet $name] $arrival {*}[box_center $box]]
  }
  set changed 0
  set worst 0.0
  foreach entry $gates {
    lassign $entry gate registers
    set input [$gate findITerm CLK]
    set error [expr {[mean_arrival $registers $scene $clock_name] - $reference}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $tolerance} continue
    set driver [[$input getNet] getFirstOutput]
    set delayed [expr {$driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]}]
    if {$error > 0 && !$delayed} {
      lassign [box_center [$input getBBox]] x y
      set delay [expr {[mean_arrival $registers $scene $clock_name] -
        [clock_arrival [pin_of $input] $scene $clock_name]}]
      set tap [choose_tap $taps $x $y $reference $delay $tolerance]
      if {[$input getNet] ne [lindex $tap 0]} {
        $input disconnect
        $input connect [lindex $tap 0]
        incr changed
      }
    } elseif {$error > 0} {
      # A delay buffer too many: the last one goes
      set buffer [$driver getInst]
      set feed [[$buffer findITerm A] getNet]
      set net [$input getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr changed
    } else {
      set feed [$input getNet]
      dict incr delay_count [$gate getName]
      set name "clkdelay_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_[dict get $delay_count [$gate getName]]"
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      incr changed
    }
  }
  utl::info FLW 967 [format "pass %d: %d gates, register mean %.1f ps (%s), worst gate error %.1f ps, %d changed" \
    $pass [llength $gates] $reference $scene $worst $changed]
  if {$changed == 0} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_restitch.tcl]

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets count from the mean register arrival, which the SDC takes from
# the built tree, so it is read again here
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold buffers, and those last before a scan input
set hold_buffers 0
set scan_hold    0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_buffers
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      incr scan_hold
      break
    }
  }
}
utl::info FLW 969 "$hold_buffers hold buffers, $scan_hold of them last before a scan input"

# ------------------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] stage_timing.tcl]
report_stage_timing cts
