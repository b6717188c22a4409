# ==============================================================================
# scan_restitch.tcl    reorder each scan chain by clock leaf
# ==============================================================================

# The chains were stitched by location before the tree existed, so neighbours
# in a chain often sit on different leaves and their shift paths took 3,790
# hold buffers in run full_1. Each chain keeps its flops and its stripe, and
# is ordered again so that the flops of one leaf follow each other.
set ::scan_check_only 1
source $::env(SCAN_STITCH_TCL)
unset ::scan_check_only

set block       [ord::get_db_block]
set chain_count 8

# Present order of every chain, from its port buffer to the scan output's
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach load [scan_loads $net] {
      if {[string match *BTerm* $load]} {
        if {[string match scan_out* [$load getName]]} {
          set next $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    if {[string match *BTerm* $next]} break
    lappend flops [$next getInst]
    set net [scan_pin [$next getInst] QN]
  }
  lappend chains $flops
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Units as at stitching: a synchronizer's two stages stay together. The ring
# clock's flops stay one block, so that shift crosses the clock mux at most
# twice a chain.
set second_stage [dict create]
foreach pair [scan_synchronizer_pairs $block] {
  dict set second_stage [lindex $pair 0] [lindex $pair 1]
}

proc restitch_leaf {flop} {
  return [[scan_pin $flop CLK] getName]
}

set changes_before 0
set changes_after  0
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set members [list $flop]
    if {[dict exists $second_stage $flop] && [lindex $flops $index+1] eq [dict get $second_stage $flop]} {
      incr index
      lappend members [lindex $flops $index]
    }
    set core [expr {[scan_clock_root [lindex $members end]] eq "clk"}]
    set leaf [restitch_leaf [lindex $members end]]
    lappend units [list [llength $units] $members $core $leaf]
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[restitch_leaf [lindex $flops $index]] ne [restitch_leaf [lindex $flops $index-1]]} {
      incr changes_before
    }
  }

  # A leaf's place in the chain is the mean place of its flops
  set places [dict create]
  foreach unit $units {
    lassign $unit place members core leaf
    set key [expr {$core ? $leaf : "ring"}]
    dict lappend places $key $place
    dict lappend places "leaf $leaf" $place
  }
  set keyed {}
  foreach unit $units {
    lassign $unit place members core leaf
    set key [expr {$core ? $leaf : "ring"}]
    set group_place [tcl::mathop::+ {*}[dict get $places $key]]
    set leaf_place  [tcl::mathop::+ {*}[dict get $places "leaf $leaf"]]
    lappend keyed [list [expr {$group_place / double([llength [dict get $places $key]])}] \
      [expr {$leaf_place / double([llength [dict get $places "leaf $leaf"]])}] $place $unit]
  }
  set order [lmap entry [lsort -real -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] \
    {lindex $entry 3}]

  # Both ends on core-clock flops, as at stitching
  set index [lsearch -index 2 -exact $order 1]
  set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
  set index [lindex [lsearch -all -index 2 -exact $order 1] end]
  set order [linsert [lreplace $order $index $index] end [lindex $order $index]]

  set new_flops {}
  foreach unit $order {
    lappend new_flops {*}[lindex $unit 1]
  }
  if {[lsort $new_flops] ne [lsort $flops]} {
    error "scan_restitch: chain $chain lost or gained flops"
  }
  for {set index 1} {$index < [llength $new_flops]} {incr index} {
    if {[restitch_leaf [lindex $new_flops $index]] ne [restitch_leaf [lindex $new_flops $index-1]]} {
      incr changes_after
    }
  }
  lappend orders $new_flops
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The first flop's SI net comes from the scan input's port buffer, and the
# last flop's QN feeds the scan output's port buffer. Buffers that the
# placement's repair put on the old links go once they drive nothing.
set spare {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops     [lindex $chains $chain]
  set new_flops [lindex $orders $chain]
  set input_net [scan_pin [lindex $flops 0] SI]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set output_pin [[[$net getFirstOutput] getInst] getFirstInput]
    set net [$output_pin getNet]
    if {[scan_is_flop [[$net getFirstOutput] getInst]]} break
  }

  foreach flop [lrange $flops 1 end] {
    set driver [[scan_pin $flop SI] getFirstOutput]
    if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
      lappend spare [$driver getInst]
    }
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  $output_pin disconnect
  set net $input_net
  foreach flop $new_flops {
    [$flop findITerm SI] connect $net
    set net [scan_pin $flop QN]
  }
  $output_pin connect $net
}

set removed 0
while {[llength $spare]} {
  set spare [lassign $spare inst]
  set output [[$inst getFirstOutput] getNet]
  if {[scan_has_loads $output]} continue
  set input [[$inst getFirstInput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
    lappend spare [$driver getInst]
  }
}

utl::info FLW 968 "scan chains reordered by clock leaf: $changes_before leaf changes between neighbours before,\
  $changes_after after, $removed buffers removed"

scan_check_chains $block $chain_count
