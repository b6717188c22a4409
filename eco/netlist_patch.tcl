# ==============================================================================
# netlist_patch.tcl    logic patch from a new synthesis into a routed block
# ==============================================================================

# The patch compares the routed database (the start) with a new synthesis of
# the changed RTL, register by register, and copies into the start only the
# logic that the change needs. Flat synthesis maps the whole design anew, so
# unchanged logic is often built from other gates. Logic is therefore matched
# by simulation signatures over shared random values at every register, port
# and macro output, and by gate structure where a signature is too lopsided to
# trust. A change that shows in fewer than about one pattern in 10,000 can be
# missed here; the netlist equivalence check of sign-off proves the result.

namespace eval patch {
  variable width      65536
  variable chunk      4096
  variable mask       [expr {(1 << 65536) - 1}]
  variable pool       {}
  variable functions  [dict create]
  variable leaves     [dict create]
  variable signatures [dict create]
  variable structure  [dict create]
  variable roots      [dict create]
  variable realized   [dict create]
  variable added      {}
  variable removed    {}
  variable new_nets   {}
  variable serial     0
}

# ==============================================================================
# Cells
# ==============================================================================

proc patch::is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]
}

proc patch::is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc patch::is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

# Gate family, without drive strength and threshold voltage
proc patch::family {master} {
  set name [$master getName]
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> base]} {
    return $base
  }
  return $name
}

# Output functions of every combinational cell, from the Liberty files. The
# threshold flavours share their functions, so one flavour is read.
proc patch::read_functions {files} {
  variable functions
  foreach file $files {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set cell ""
    set pin  ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        regsub {_ASAP7_75t_[A-Z]+$} $cell {} cell
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]+)"} $line -> text]} {
        dict set functions $cell $pin [patch::tcl_function $text]
      }
    }
    close $channel
  }
}

# Liberty's !, * and + become bitwise operators over the signature words
proc patch::tcl_function {text} {
  set text [string trim $text]
  if {$text eq "1"} { return {$::patch::mask} }
  if {$text eq "0"} { return 0 }
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$value(\1)} text
  return [string map {! ~ * & + |} $text]
}

proc patch::cell_key {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} key
  return $key
}

# ==============================================================================
# Signatures
# ==============================================================================

# A leaf's value is made of chunks drawn from a pool of random chunks, which
# is much quicker than drawing every bit
proc patch::leaf {key} {
  variable leaves
  variable width
  variable chunk
  variable pool
  if {![llength $pool]} {
    for {set index 0} {$index < 1024} {incr index} {
      set value 0
      for {set word 0} {$word < $chunk / 32} {incr word} {
        set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
      }
      lappend pool $value
    }
  }
  if {![dict exists $leaves $key]} {
    set value 0
    for {set part 0} {$part < $width / $chunk} {incr part} {
      set value [expr {($value << $chunk) | [lindex $pool [expr {int(rand() * 1024)}]]}]
    }
    dict set leaves $key $value
  }
  return [dict get $leaves $key]
}

# Signature of a net of either database. Registers, macros, clock gates,
# ports and undriven nets are leaves, named alike in both.
proc patch::signature {net} {
  variable signatures
  variable functions
  variable mask
  if {[dict exists $signatures $net]} {
    return [dict get $signatures $net]
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [patch::leaf "port [$bterm getName]"]
    }
  }
  if {$result eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [patch::leaf "undriven [$net getName]"]
    } elseif {[patch::is_sequential [$driver getInst]]} {
      set result [patch::leaf "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    } else {
      set inst [$driver getInst]
      set key  [patch::cell_key [$inst getMaster]]
      set pin  [[$driver getMTerm] getName]
      if {![dict exists $functions $key $pin]} {
        error "patch: no function for $key/$pin"
      }
      array set value {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          set value([[$iterm getMTerm] getName]) \
            [expr {$input eq "NULL" ? 0 : [patch::signature $input]}]
        }
      }
      set result [expr [dict get $functions $key $pin]]
      set result [expr {$result & $mask}]
    }
  }
  dict set signatures $net $result
  return $result
}

# Short text of a signature for dictionary keys, from its first chunk. A
# bignum's own text is decimal and far too slow to make.
proc patch::digest {value} {
  variable chunk
  format %llx [expr {$value & ((1 << $chunk) - 1)}]
}

# A signature with few ones or few zeros can come from many functions, so it
# identifies nothing. The first chunk decides.
proc patch::trusted {value} {
  variable chunk
  set digits [format %llx [expr {$value & ((1 << $chunk) - 1)}]]
  set ones [string length [string map {0 "" 1 x 2 x 3 xx 4 x 5 xx 6 xx 7 xxx 8 x 9 xx a xx b xxx
                                       c xx d xxx e xxx f xxxx} $digits]]
  expr {$ones >= $chunk / 32 && $chunk - $ones >= $chunk / 32}
}

# ==============================================================================
# Structure
# ==============================================================================

# Logical source of a start net, back through buffers and inverter pairs
proc patch::root {net} {
  variable roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set current $net
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[patch::is_buffer $inst]} {
      set current [[$inst getFirstInput] getNet]
      continue
    }
    if {[patch::is_inverter $inst]} {
      set inner [[$inst getFirstInput] getNet]
      set inner_driver [$inner getFirstOutput]
      if {$inner_driver ne "NULL" && [patch::is_inverter [$inner_driver getInst]]} {
        set current [[[$inner_driver getInst] getFirstInput] getNet]
        continue
      }
    }
    break
  }
  dict set roots $net $current
  return $current
}

# Key of a gate: family, output pin, and input sources by pin group. Pins of
# one group commute.
proc patch::gate_key {inst output_pin sources} {
  set family [patch::family [$inst getMaster]]
  set groups [dict create]
  foreach {pin source} $sources {
    if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]} $family]} {
      set group all
    } else {
      regexp {^([A-Z]+)} $pin -> group
    }
    dict lappend groups $group $source
  }
  set key [list $family $output_pin]
  foreach group [lsort [dict keys $groups]] {
    lappend key $group [lsort [dict get $groups $group]]
  }
  return $key
}

# Index of the start's gates by signature and by structure
proc patch::index_start {block} {
  variable structure
  variable by_signature
  set by_signature [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [patch::is_sequential $inst] || [patch::is_buffer $inst]} {
      continue
    }
    set sources {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        lappend sources [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "none" : [[patch::root $net] getId]}]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      dict set structure [patch::gate_key $inst [[$iterm getMTerm] getName] $sources] $net
      set value [patch::signature $net]
      if {[patch::trusted $value] && ![dict exists $by_signature [patch::digest $value]]} {
        dict set by_signature [patch::digest $value] $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      set net [$bterm getNet]
      dict set by_signature [patch::digest [patch::signature $net]] $net
    }
  }
}

# ==============================================================================
# Clock sources
# ==============================================================================

# A clock pin's source: the port, or a clock gate by its enables and its own
# source. Clock buffers and the tree's gate clones are passed over.
proc patch::clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list undriven]
    }
    set inst [$driver getInst]
    if {[patch::is_buffer $inst] || [patch::is_inverter $inst]} {
      set net [[$inst getFirstInput] getNet]
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list gate [patch::digest [patch::signature [[$inst findITerm ENA] getNet]]] \
        [patch::digest [patch::signature [[$inst findITerm SE] getNet]]] \
        [patch::clock_source [[$inst findITerm CLK] getNet]]]
    }
    return [list cell [$inst getName] [[$driver getMTerm] getName]]
  }
}

proc patch::is_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {CLK clk}}
}

# ==============================================================================
# Patch
# ==============================================================================

proc patch::new_net {block name} {
  variable new_nets
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "patch: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# The start net that carries a net of the new synthesis, made from new gates
# where no start net carries it
proc patch::realize {block net} {
  variable realized
  variable structure
  variable by_signature
  variable added
  variable serial
  if {[dict exists $realized $net]} {
    return [dict get $realized $net]
  }

  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [[$block findBTerm [$bterm getName]] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$result eq "" && $driver eq "NULL"} {
    error "patch: net [$net getName] of the new synthesis is undriven"
  }
  if {$result eq ""} {
    set inst [$driver getInst]
    if {[patch::is_sequential $inst]} {
      set start [$block findInst [$inst getName]]
      if {$start eq "NULL"} {
        error "patch: [$inst getName] is not in the start"
      }
      set result [[$start findITerm [[$driver getMTerm] getName]] getNet]
    } elseif {[patch::is_buffer $inst]} {
      set result [patch::realize $block [[$inst getFirstInput] getNet]]
    }
  }
  if {$result eq ""} {
    set value [patch::signature $net]
    if {[patch::trusted $value] && [dict exists $by_signature [patch::digest $value]]} {
      set candidate [dict get $by_signature [patch::digest $value]]
      if {[patch::signature $candidate] == $value} {
        set result $candidate
      }
    }
  }

  # Structure, for lopsided signatures such as a wide AND
  if {$result eq ""} {
    set inst [$driver getInst]
    set sources {}
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set source [patch::realize $block [$iterm getNet]]
        lappend inputs [[$iterm getMTerm] getName] $source
        lappend sources [[$iterm getMTerm] getName] [[patch::root $source] getId]
      }
    }
    set key [patch::gate_key $inst [[$driver getMTerm] getName] $sources]
    if {[dict exists $structure $key]} {
      set result [dict get $structure $key]
    } else {
      set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
      set name "eco_[string trim [$inst getName] _]"
      if {[$block findInst $name] ne "NULL"} {
        error "patch: instance $name exists already"
      }
      set gate [odb::dbInst_create $block $master $name]
      foreach {pin source} $inputs {
        [$gate findITerm $pin] connect $source
      }
      set result [patch::new_net $block "eco_net_[string trim [$net getName] _]"]
      [$gate findITerm [[$driver getMTerm] getName]] connect $result
      lappend added $gate
      dict set structure $key $result
    }
  }
  dict set realized $net $result
  return $result
}

# Gates left without a load, back from the given nets. Nets that carry
# nothing are removed too. Nets go by name, since one can be queued again
# after it is gone.
proc patch::sweep {block nets} {
  variable removed
  set names [lmap net $nets {$net getName}]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[patch::is_sequential $inst] || [[$inst getMaster] getType] ne "CORE"} continue
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          incr outputs
        }
      }
      if {$outputs > 0} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
