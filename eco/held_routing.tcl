# ==============================================================================
# held_routing.tcl    routing of changed nets with every other wire held
# ==============================================================================

# Procedures shared by the ECO stages that route a few nets into a finished
# database. The router runs in a scratch session read from the DEF, where
# every other net is a special net whose shapes it must leave alone, and only
# the wiring of the routed nets is taken back.

# ------------------------------------------------------------------------------
# Patches from the DEF
# ------------------------------------------------------------------------------

# The path iterator gives segments and vias but not the patch rectangles of a
# wire, and the decoder gives no patch's size in Tcl, so patches are read from
# the DEF's own lines. Their count is checked against the decoder's.
proc held_def_patches {path} {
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
      utl::error FLW 1251 "unread patch in the DEF: $line"
    }
    dict lappend patches $net [list $layer $x $y $dx1 $dy1 $dx2 $dy2]
  }
  close $channel
  return $patches
}

proc held_decoded_patches {wire} {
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

proc held_net_patches {patches net} {
  set name [$net getName]
  set net_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
  if {[llength $net_patches] != [held_decoded_patches [$net getWire]]} {
    utl::error FLW 1252 "$name: [llength $net_patches] patches in the DEF, [held_decoded_patches [$net getWire]] in the wire"
  }
  return $net_patches
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every routed net that is not to be routed becomes a special net with its
# segments, vias and patches as special wires. Returns the nets to route.
proc hold_other_nets {block def_path routed_names} {
  set tech [[ord::get_db] getTech]
  set patches [held_def_patches $def_path]
  set path_iterator [odb::new_dbWirePathItr]
  set path          [odb::new_dbWirePath]
  set path_shape    [odb::new_dbWirePathShape]
  set routed {}
  set held 0
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[lsearch -exact $routed_names [$net getName]] >= 0} {
      lappend routed $net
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
    foreach patch [held_net_patches $patches $net] {
      lassign $patch layer x y dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  if {[llength $routed] != [llength $routed_names]} {
    utl::error FLW 1253 "[llength $routed_names] nets to route, [llength $routed] found unrouted in the DEF"
  }
  utl::info FLW 1254 "$held nets held as special nets with $held_shapes shapes, [llength $routed] nets to route"
  return $routed
}

# Markers of an earlier round, blocked on their layer 0.1 um beyond their box
proc held_blockages {block path} {
  set tech [[ord::get_db] getTech]
  set count 0
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path]
  foreach marker [split [string trim [read $channel]] \n] {
    lassign $marker layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - 100}] [expr {$y1 - 100}] [expr {$x2 + 100}] [expr {$y2 + 100}]
    incr count
  }
  close $channel
  return $count
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The flow's router settings, with the end iteration of the flow's own runs.
# extra_args bound the layers where a stage needs it.
proc held_route {routed drc_report extra_args} {
  set route_args [list -output_drc $drc_report]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -verbose 1 {*}$extra_args

  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1255 "detailed routing stopped: $message"
  }
  set markers [regexp -all -inline {Number of violations = ([0-9]+)} $output]
  if {[llength $markers] == 0} {
    utl::error FLW 1256 "no violation count in the router's output"
  }
  if {[lindex $markers end] != 0} {
    utl::error FLW 1257 "[lindex $markers end] routing violations left on the routed nets"
  }
  foreach net $routed {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1258 "[$net getName] is not routed"
    }
  }
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Each routed net's wire is decoded here and encoded again in a copy of the
# target database, with its layers, vias and pins looked up there by name. The
# target's net must have no wire.
proc held_target_iterm {target iterm} {
  set inst [$target findInst [[$iterm getInst] getName]]
  return [$inst findITerm [[$iterm getMTerm] getName]]
}

proc held_splice {routed patches source_odb out_odb} {
  set target_db [odb::dbDatabase_create]
  odb::read_db $target_db $source_odb
  set target      [[$target_db getChip] getBlock]
  set target_tech [$target_db getTech]

  foreach net $routed {
    set target_net [$target findNet [$net getName]]
    if {[$target_net getWire] ne "NULL"} {
      utl::error FLW 1259 "[$net getName] already has a wire in $source_odb"
    }
    set target_wire [odb::dbWire_create $target_net]
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin [$net getWire]
    $encoder begin $target_wire
    set ids [dict create]
    set net_patches [held_net_patches $patches $net]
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
          utl::error FLW 1260 "technology via [[$decoder getTechVia] getName] is not in $source_odb"
        }
        dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$target findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 1261 "via [[$decoder getVia] getName] is not in $source_odb"
        }
        dict set ids [$decoder getJunctionId] [$encoder addVia $via]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        $encoder addRect {*}[lrange [lindex $net_patches 0] 3 6]
        set net_patches [lrange $net_patches 1 end]
      } elseif {$op == $odb::dbWireDecoder_ITERM} {
        $encoder addITerm [held_target_iterm $target [$decoder getITerm]]
      } elseif {$op == $odb::dbWireDecoder_BTERM} {
        $encoder addBTerm [$target findBTerm [[$decoder getBTerm] getName]]
      } else {
        utl::error FLW 1262 "[$net getName]: wire opcode $op is not taken over"
      }
    }
    $encoder end
    if {[$target_wire count] != [[$net getWire] count]} {
      utl::error FLW 1263 "[$net getName]: spliced wire differs from the routed one"
    }
  }
  odb::write_db $target_db $out_odb
  odb::dbDatabase_destroy $target_db
}

# ------------------------------------------------------------------------------
# Check in the target database
# ------------------------------------------------------------------------------

# The router does not judge corner spacing against special nets, so the
# spliced database is checked by the router's own rule check in a child
# session, in a box around each routed net. Returns the markers that touch a
# routed net, as layer, box in dbu, type and sources.
proc held_check {candidate routed markers_file log} {
  set path_iterator [odb::new_dbWirePathItr]
  set path          [odb::new_dbWirePath]
  set path_shape    [odb::new_dbWirePathShape]
  set boxes {}
  foreach net $routed {
    set box {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq {}} {
          set box $corners
        } else {
          lassign $box x1 y1 x2 y2
          set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                        [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
        }
      }
    }
    if {$box eq {}} {
      utl::error FLW 1264 "[$net getName] has no wire to check"
    }
    lappend boxes [list [$net getName] {*}$box]
  }
  set check [file join [file dirname [info script]] held_check.tcl]
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec env HELD_CHECK_ODB=$candidate HELD_CHECK_OUT=$markers_file HELD_CHECK_BOXES=$boxes \
    $openroad -no_splash -threads $::env(NUM_CORES) -exit $check > $log 2>@1
  if {![file exists $markers_file]} {
    utl::error FLW 1265 "the rule check wrote no markers file, see $log"
  }
  set channel [open $markers_file]
  set markers [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $markers ""]
}
