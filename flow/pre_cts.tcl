# ==============================================================================
# pre_cts.tcl    clock wire model, gate and macro branches
# ==============================================================================

# The tree is wired on M5, where the platform's default clock RC assumes the
# resistance of the lower layers
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# ------------------------------------------------------------------------------
# Clock branches
# ------------------------------------------------------------------------------

# The clock gates with the ring clock mux, and the nine macro clock pins, move
# to branches of their own behind one buffer each at the clock port. The tree
# builder then gives each branch a short tree of its own instead of hanging
# the gates on the leaves of the register tree, and the post-tree hook moves
# the branch buffers' inputs to the tree nets that time them.
set block [ord::get_db_block]
set clock_port [get_full_name [get_property [get_clocks clk] sources]]
set clock_bterm [$block findBTerm $clock_port]
set clock_net [$clock_bterm getNet]
set port_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set branch_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]

proc make_branch {block clock_net master port_box name pins row} {
  set branch [odb::dbInst_create $block $master clktap_$name]
  $branch setLocation [$port_box xMin] [expr {[$port_box yMin] - $row * [$master getHeight]}]
  $branch setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$branch findITerm A] connect $clock_net
  [$branch findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 962 "[llength $pins] clock pins moved to [$net getName]"
}

# ------------------------------------------------------------------------------
# Gate split
# ------------------------------------------------------------------------------

# A gate with over 300 registers spread along an edge needs two more tree
# levels than the others. Its registers are cut along the longer side of
# their box into groups of about 135, and each group gets a copy of the gate
# at its centre, sharing the enables.
set split_limit 300
set split_size  135
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks [list {*}[[$load getInst] getLocation] $load]
    }
  }
  if {[llength $sinks] <= $split_limit} {
    continue
  }
  set xs [lmap entry $sinks {lindex $entry 0}]
  set ys [lmap entry $sinks {lindex $entry 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, round([llength $sinks] / double($split_size)))}]
  set per_part [expr {int(ceil([llength $sinks] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sinks [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]]
    if {$part == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$part]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        }
      }
      set net [odb::dbNet_create $block [$output getName]_split$part]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach entry $group {
        [lindex $entry 2] disconnect
        [lindex $entry 2] connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 0]
      incr sum_y [lindex $entry 1]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  utl::info FLW 963 "[$inst getName] split in $parts for [llength $sinks] registers"
}

# Macros by their master, gates and the mux as every other cell on the net
# that is not a register
set macro_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {![get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] is_register_clock]} {
    lappend gate_pins $iterm
  }
}
if {[llength $macro_pins] == 0 || [llength $gate_pins] == 0} {
  utl::error FLW 961 "[llength $macro_pins] macro and [llength $gate_pins] gate clock pins on\
    [$clock_net getName]"
}

# A gate of the smallest size takes about 90 ps at SS to drive its subtree
foreach iterm $gate_pins {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# Each macro clock pin loads about 25 fF, so each gets a buffer of its own
# beside the pin
set macro_buffers {}
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [odb::dbInst_create $block $branch_master clkpin_$name]
  lassign [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  lappend macro_buffers [$buffer findITerm A]
}

make_branch $block $clock_net $branch_master $port_box macros $macro_buffers 2
make_branch $block $clock_net $branch_master $port_box gates $gate_pins 4
