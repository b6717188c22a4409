# ==============================================================================
# metal_edit.tcl    connect and disconnect operations of a metal ECO
# ==============================================================================

read_db $::env(RESULTS_DIR)/metal_start.odb

set block [ord::get_db_block]

# Every instance with its master, place and orientation, to show afterwards
# that the edit left the base layers alone
proc base_layers {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [base_layers $block]

# ------------------------------------------------------------------------------
# Operations
# ------------------------------------------------------------------------------

set operations_file $::env(METAL_FIX)
set channel [open $operations_file]
set lines [split [read $channel] \n]
close $channel

# Spares and tie nets are dont_touch, which blocks every connection change.
# The taken spares and the tie nets get it back after the edit.
set taken {}
set held_nets {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set inst [$block findInst [lindex $line 1]]
  if {$inst ne "NULL" && [$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend taken $inst
  }
  set net [$block findNet [lindex $line 3]]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch false
    lappend held_nets $net
  }
}

set changed [dict create]
set created {}
set count 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} {
    utl::error FLW 1201 "unread line in $operations_file: $line"
  }
  lassign $line operation inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1202 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 1203 "no pin $pin_name on $inst_name"
  }
  set current [$iterm getNet]
  switch -- $operation {
    disconnect {
      if {$current eq "NULL" || [$current getName] ne $net_name} {
        set actual [expr {$current eq "NULL" ? "no net" : [$current getName]}]
        utl::error FLW 1204 "$inst_name/$pin_name is on $actual, not on $net_name"
      }
      $iterm disconnect
      dict set changed $net_name 1
    }
    connect {
      if {$current ne "NULL"} {
        utl::error FLW 1205 "$inst_name/$pin_name is still on [$current getName]"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
      }
      $iterm connect $net
      dict set changed $net_name 1
    }
    default {
      utl::error FLW 1206 "unknown operation $operation in $operations_file"
    }
  }
  incr count
}
foreach object [lsort -unique [concat $taken $held_nets]] {
  $object setDoNotTouch true
}
utl::info FLW 1207 "$count operations on [dict size $changed] nets, [llength $created] of them new"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A net left with one pin, or none, would be a dangling wire
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    utl::error FLW 1208 "$name has $pins pins after the edit"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    utl::error FLW 1209 "$name has $drivers drivers after the edit"
  }
}

if {[base_layers $block] ne $start_cells} {
  utl::error FLW 1210 "the edit changed an instance, its master or its place"
}

# Every input of a taken spare must be on a net, as it was on a tie net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1211 "[$inst getName]/[[$iterm getMTerm] getName] is left floating"
    }
  }
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Each changed net loses its wiring and is routed again whole, with every
# other net held
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open $::env(REPORTS_DIR)/metal_nets.rpt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel

write_db  $::env(RESULTS_DIR)/6_0_metal_edit.odb
write_def $::env(RESULTS_DIR)/6_0_metal_edit.def
puts "metal_edit: written $::env(RESULTS_DIR)/6_0_metal_edit.odb, [dict size $changed] nets changed"
