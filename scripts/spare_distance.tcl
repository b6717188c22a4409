# ==============================================================================
# spare_distance.tcl    register to spare-cluster distance
# ==============================================================================

# Run as: SPARE_ODB=<database> [SPARE_LEAVE_OUT=<cluster>] [SPARE_TAKEN=<spares>]
#         openroad -exit -no_splash scripts/spare_distance.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit_um 40.0
set leave_out [expr {[info exists ::env(SPARE_LEAVE_OUT)] ? $::env(SPARE_LEAVE_OUT) : ""}]
set taken [expr {[info exists ::env(SPARE_TAKEN)] ? $::env(SPARE_TAKEN) : ""}]
set failures {}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Functions that a complete cluster holds, each as a master pattern and its
# least count
set makeup {
  "scan flop"     SDFH*          2
  "NAND2"         NAND2x*        1
  "NOR2"          NOR2x*         1
  "inverter"      INVx*          2
  "AOI21"         AOI21x*        1
  "OAI21"         OAI21x*        1
  "XOR or XNOR"   X*OR2x*        1
  "2:1 select"    AO22x*         1
  "strong buffer" BUFx1[26]*     1
  "tie-high"      TIEHIx*        1
  "tie-low"       TIELOx*        1
}

# Spares that a metal fix has taken are logic, and their cluster is no
# longer complete
set members [dict create]
set taken_clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    if {[lsearch -exact $taken [$inst getName]] >= 0} {
      dict incr taken_clusters $cluster
      continue
    }
    dict lappend members $cluster $inst
  }
}
foreach name $taken {
  if {[$block findInst $name] eq "NULL"} {
    lappend failures "no taken spare $name"
  }
}
if {[dict size $members] == 0} {
  lappend failures "no spare cluster in the database"
}

# Each spare is held, drives nothing and takes every input from a tie cell of
# its own cluster. Spare flops join no chain, so SI and SE are tied as well.
set centres [dict create]
set spare_count 0
dict for {cluster insts} $members {
  set masters [lmap inst $insts {[$inst getMaster] getName}]
  set complete 1
  foreach {function pattern least} $makeup {
    set found [llength [lsearch -all -glob $masters $pattern]]
    if {$found < $least} {
      if {![dict exists $taken_clusters $cluster]} {
        lappend failures "$cluster holds $found $function, at least $least needed"
      }
      set complete 0
    }
  }
  set x 0.0
  set y 0.0
  foreach inst $insts {
    incr spare_count
    if {![$inst isDoNotTouch]} {
      lappend failures "[$inst getName] is not dont_touch"
    }
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] is not placed"
    }
    set tie_cell [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$tie_cell && $net ne "NULL"} {
          lappend failures "[$inst getName] output [[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
      }
      if {![regexp "^${cluster}_tie_(high|low)$" $driver]} {
        lappend failures "[$inst getName] input [[$iterm getMTerm] getName] is not on a tie of $cluster"
      }
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$cluster eq $leave_out} {
    puts "spare_distance: $cluster left out on request"
    continue
  }
  if {[dict exists $taken_clusters $cluster]} {
    puts "spare_distance: $cluster has [dict get $taken_clusters $cluster] spares taken,\
      [expr {$complete ? "still complete" : "no longer complete"}]"
  }
  if {!$complete} continue
  dict set centres $cluster [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
if {$leave_out ne "" && ![dict exists $members $leave_out]} {
  lappend failures "no cluster $leave_out to leave out"
}

# ------------------------------------------------------------------------------
# Distance of every register
# ------------------------------------------------------------------------------

set distances {}
set worst ""
set served [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / $dbu}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq ""} continue
  lappend distances [lindex $best 1]
  dict incr served [lindex $best 0]
  if {$worst eq "" || [lindex $best 1] > [lindex $worst 2]} {
    set worst [list [$inst getName] [lindex $best 0] [lindex $best 1] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
if {[llength $distances] == 0} {
  lappend failures "no register measured"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "spare_distance: %d spare cells in %d clusters, %d measured" $spare_count [dict size $members] \
  [dict size $centres]]
if {[llength $distances] > 0} {
  set sorted [lsort -real $distances]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  puts [format "spare_distance: %d registers, distance to the nearest complete cluster (um)" $count]
  puts [format "  %-8s %8s %8s %8s %8s %8s" mean median p90 p99 worst limit]
  puts [format "  %-8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $mean [lindex $sorted [expr {$count / 2}]] \
    [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end] $limit_um]
  lassign $worst name cluster distance x y
  puts [format "spare_distance: worst register %s at (%.2f, %.2f) um, %.1f um from %s" $name $x $y $distance $cluster]
  set loads [lsort -integer [dict values $served]]
  puts "spare_distance: registers nearest to one cluster, fewest [lindex $loads 0], most [lindex $loads end]"
  if {$distance > $limit_um} {
    lappend failures [format "%s is %.1f um from the nearest complete cluster, over %.0f" $name $distance $limit_um]
  }
}

foreach failure $failures {
  puts "spare_distance: $failure"
}
if {[llength $failures] > 0} {
  puts "spare_distance: FAIL, [llength $failures] problems"
  exit 1
}
puts "spare_distance: PASS"
