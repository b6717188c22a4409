# ==============================================================================
# spare_route.tcl    tie nets routed with every start wire held
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The router is run in a scratch session read from the DEF, where every start
# net is a special net whose shapes the router must leave alone. Only the
# wiring of the new nets is taken back into the placed database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_spare_placed.def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Markers that an earlier round found in the placed database are blocked on
# their layer, 0.1 um beyond their box
set blockages_file $::env(REPORTS_DIR)/spare_blockages.rpt
set blockages 0
if {[file exists $blockages_file]} {
  set channel [open $blockages_file]
  foreach marker [split [string trim [read $channel]] \n] {
    lassign $marker layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - 100}] [expr {$y1 - 100}] [expr {$x2 + 100}] [expr {$y2 + 100}]
    incr blockages
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# The path iterator gives segments and vias but not the patch rectangles of a
# wire, and the decoder gives no patch's size in Tcl, so patches are read from
# the DEF's own lines. Their count is checked against the decoder's.
proc def_patches {path} {
  set patches [dict create]
  set channel [open $path]
  set in_nets 0
  set net ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} continue
    if {![regexp {^\s*(?:NEW|\+ ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
           $line -> layer x y dx1 dy1 dx2 dy2]} {
      utl::error FLW 1151 "unread patch in the DEF: $line"
    }
    dict lappend patches $net [list $layer $x $y $dx1 $dy1 $dx2 $dy2]
  }
  close $channel
  return $patches
}

proc decoded_patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_RECT} {
      incr count
    }
  }
  return $count
}

set patches [def_patches $::env(RESULTS_DIR)/6_0_spare_placed.def]

set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
set new_nets {}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[regexp {^spare_[0-9]+_(high|low)$} [$net getName]]} {
    lappend new_nets $net
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  if {[llength $net_patches] != [decoded_patches $wire]} {
    utl::error FLW 1152 "[$net getName]: [llength $net_patches] patches in the DEF, [decoded_patches $wire] in the wire"
  }
  foreach patch $net_patches {
    lassign $patch layer x y dx1 dy1 dx2 dy2
    odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
      [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1141 "$held start nets held as special nets with $held_shapes shapes, [llength $new_nets] new nets to route"

# ------------------------------------------------------------------------------
# Routing of the new nets
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_spare_drc.rpt]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1

proc route_new_nets {} {
  global route_args new_nets
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1142 "detailed routing of the tie nets stopped: $message"
  }
  set markers [regexp -all -inline {Number of violations = ([0-9]+)} $output]
  if {[llength $markers] == 0} {
    utl::error FLW 1143 "no violation count in the router's output"
  }
  if {[lindex $markers end] != 0} {
    utl::error FLW 1144 "[lindex $markers end] routing violations left on the tie nets"
  }
  foreach net $new_nets {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1145 "[$net getName] is not routed"
    }
  }
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Each new net's wire is decoded here and encoded again in a fresh copy of
# the placed database, with its layers, vias and pins looked up there by name
proc target_iterm {target iterm} {
  set inst [$target findInst [[$iterm getInst] getName]]
  return [$inst findITerm [[$iterm getMTerm] getName]]
}

proc splice {patches path} {
  global new_nets
  set target_db [odb::dbDatabase_create]
  odb::read_db $target_db $::env(RESULTS_DIR)/6_0_spare_placed.odb
  set target      [[$target_db getChip] getBlock]
  set target_tech [$target_db getTech]

  foreach net $new_nets {
    set target_net [$target findNet [$net getName]]
    if {[$target_net getWire] ne "NULL"} {
      utl::error FLW 1146 "[$net getName] already has a wire in the placed database"
    }
    set target_wire [odb::dbWire_create $target_net]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$net getWire]
    $encoder begin $target_wire
    set ids [dict create]
    set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    if {[llength $net_patches] != [decoded_patches [$net getWire]]} {
      utl::error FLW 1152 "[$net getName]: [llength $net_patches] patches in the DEF, [decoded_patches [$net getWire]] in the wire"
    }
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      set type [$decoder getWireType]
      if {$op == $odb::dbWireDecoder_PATH} {
        $encoder newPath [$target_tech findLayer [[$decoder getLayer] getName]] $type
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type
      } elseif {$op == $odb::dbWireDecoder_SHORT} {
        $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] \
          [$target_tech findLayer [[$decoder getLayer] getName]] $type
      } elseif {$op == $odb::dbWireDecoder_VWIRE} {
        $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] \
          [$target_tech findLayer [[$decoder getLayer] getName]] $type
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        dict set ids [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$target_tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 1147 "technology via [[$decoder getTechVia] getName] is not in the placed database"
        }
        dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$target findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 1148 "via [[$decoder getVia] getName] is not in the placed database"
        }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        $encoder addRect {*}[lrange [lindex $net_patches 0] 3 6]
        set net_patches [lrange $net_patches 1 end]
      } elseif {$op == $odb::dbWireDecoder_ITERM} {
        $encoder addITerm [target_iterm $target [$decoder getITerm]]
      } elseif {$op == $odb::dbWireDecoder_BTERM} {
        $encoder addBTerm [$target findBTerm [[$decoder getBTerm] getName]]
      } else {
        utl::error FLW 1149 "[$net getName]: wire opcode $op is not taken over"
      }
    }
    $encoder end
    if {[$target_wire count] != [[$net getWire] count]} {
      utl::error FLW 1150 "[$net getName]: spliced wire differs from the routed one"
    }
  }
  odb::write_db $target_db $path
  odb::dbDatabase_destroy $target_db
}

# ------------------------------------------------------------------------------
# Check in the placed database
# ------------------------------------------------------------------------------

# The router does not judge corner spacing against special nets, so the
# routing is spliced into a copy of the placed database and checked there
# (run spare12_8). Each marker on a tie net is added to the blockages, and
# make runs the stage again.
route_new_nets
write_def $::env(RESULTS_DIR)/6_0_spare_routed.def
set candidate $::env(RESULTS_DIR)/6_0_spare_candidate.odb
splice [def_patches $::env(RESULTS_DIR)/6_0_spare_routed.def] $candidate

set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set markers_file $::env(REPORTS_DIR)/spare_markers.rpt
exec env SPARE_CHECK_ODB=$candidate SPARE_CHECK_OUT=$markers_file \
  $openroad -no_splash -threads $::env(NUM_CORES) -exit [file join [file dirname [info script]] spare_check.tcl] \
  > $::env(REPORTS_DIR)/6_0_spare_check.log 2>@1
set channel [open $markers_file]
set markers [split [string trim [read $channel]] \n]
close $channel
if {[llength $markers] > 0} {
  set channel [open $blockages_file a]
  puts $channel [join $markers \n]
  close $channel
  puts "spare_route: [llength $markers] markers on the tie nets in the placed database, blocked for the next round"
  exit
}
file rename -force $candidate $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 1156 "tie nets clean in the placed database, with $blockages blockages"

set channel [open $::env(REPORTS_DIR)/spare_nets.rpt w]
foreach net $new_nets {
  puts $channel [$net getName]
}
close $channel

puts "spare_route: written $::env(RESULTS_DIR)/6_1_fill.odb, [llength $new_nets] nets spliced"
