# ==============================================================================
# pre_final_report.tcl    unique net names before the final database
# ==============================================================================

# A net named like a cell breaks the SPEF: a reader takes the net's internal
# nodes (name:node) for pins of the cell and drops their parasitics
# (STA-1652). Such a net is renamed before the final database and its SPEF
# are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    utl::error FLW 993 "$new_name exists already"
  }
  $net rename $new_name
  incr renamed
}
utl::info FLW 992 "$renamed nets named like a cell renamed"
