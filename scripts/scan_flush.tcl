# ==============================================================================
# scan_flush.tcl    scan shift simulation of a routed database
# ==============================================================================

# Run as: SCAN_FLUSH_ODB=<database> SCAN_FLUSH_OUT=<folder> openroad -exit -no_splash scripts/scan_flush.tcl

set root      [file normalize [file join [file dirname [info script]] ..]]
set out       [file normalize $::env(SCAN_FLUSH_OUT)]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries [file join $flow_home platforms asap7 lib NLDM]
file mkdir $out

read_db $::env(SCAN_FLUSH_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare flops join no chain by design. Each must take CLK, SE, SI and D from
# a tie-low cell and drive nothing, and every spare is then taken out of this
# session's copy before the chains are traced. Spares that a metal fix has
# taken (SCAN_FLUSH_TAKEN) are logic like any other cell and stay in.
set spare_pattern [expr {[info exists ::env(SCAN_FLUSH_SPARES)] ? $::env(SCAN_FLUSH_SPARES) : ""}]
set taken [expr {[info exists ::env(SCAN_FLUSH_TAKEN)] ? $::env(SCAN_FLUSH_TAKEN) : ""}]
foreach name $taken {
  if {[$block findInst $name] eq "NULL"} {
    error "scan flush: no taken spare $name"
  }
}
if {$spare_pattern ne ""} {
  set spares {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    if {[lsearch -exact $taken [$inst getName]] >= 0} continue
    lappend spares $inst
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin {CLK SE SI D} {
      set net [[$inst findITerm $pin] getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        error "scan flush: spare flop [$inst getName] $pin is not tied low"
      }
    }
    if {[[$inst findITerm QN] getNet] ne "NULL"} {
      error "scan flush: spare flop [$inst getName] drives a net"
    }
    incr spare_flops
  }
  if {$spare_flops == 0} {
    error "scan flush: no spare flop matches $spare_pattern"
  }
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  puts "scan flush: $spare_flops spare flops tied low, [llength $spares] spare cells left out, [llength $taken] taken spares kept"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The stitch script traces every chain and fails on a fault
set ::scan_check_only 1
set lengths [source [file join $root flow scan_stitch.tcl]]

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

write_verilog $out/netlist.v

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ni $masters} { lappend masters $master }
}

# Kit cells from their typical Liberty functions. Clock gates have a state
# table there, which Yosys leaves out, so their model is written here.
set liberty {}
foreach master $masters {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set flavor [dict get {L LVT R RVT SL SLVT} $vt]
    foreach file [glob [file join $libraries asap7sc7p5t_*_${flavor}_TT_nldm_*.lib*]] {
      if {$file ni $liberty} { lappend liberty $file }
    }
  }
}
set script {}
foreach file [lsort $liberty] { append script "read_liberty -ignore_miss_func $file; " }
append script "write_verilog -noattr $out/cells.v"
exec yosys -q -p $script >@ stdout 2>@ stderr

set models [open $out/models.v w]
foreach master $masters {
  set name [$master getName]
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend ports [list [$mterm getName] [$mterm getIoType]]
  }
  if {[string match ICG* $name]} {
    puts $models "module $name (input CLK, input ENA, input SE, output GCLK);"
    puts $models "  reg enabled;"
    puts $models "  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;"
    puts $models "  assign GCLK = CLK & enabled;"
    puts $models "endmodule"
  } elseif {![regexp {_ASAP7_75t_(L|R|SL)$} $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    # Macros and physical cells: ports only, outputs left floating
    set buses [dict create]
    foreach port $ports {
      lassign $port pin direction
      if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> bus bit]} {
        dict set buses $bus direction [string tolower $direction]
        dict lappend buses $bus bits $bit
      } else {
        dict set buses $pin direction [string tolower $direction]
        dict set buses $pin bits {}
      }
    }
    set declarations {}
    dict for {bus fields} $buses {
      set bits [dict get $fields bits]
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
      lappend declarations "[dict get $fields direction] $range$bus"
    }
    puts $models "module $name ([join $declarations {, }]);"
    puts $models "endmodule"
  }
}
close $models

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

exec iverilog -g2012 -o $out/scan_flush.vvp [file join $root scripts scan_flush.sv] \
  $out/netlist.v $out/cells.v $out/models.v >@ stdout 2>@ stderr

set arguments {}
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  lappend arguments "+length$chain=[lindex $lengths $chain]"
}
set log [exec vvp -n $out/scan_flush.vvp {*}$arguments 2>@1]
puts $log
set channel [open $out/scan_flush.log w]
puts $channel $log
close $channel

if {![regexp -line {^([0-9]+) passed, ([0-9]+) failed$} $log -> passed failed]
    || $failed != 0 || $passed != [llength $lengths]} {
  error "scan flush: failed, see $out/scan_flush.log"
}
puts "scan flush: every chain shifted its pattern"
