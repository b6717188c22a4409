# ==============================================================================
# post_final_report.tcl    timing at both corners and cell count
# ==============================================================================

# The stock report reads the extracted SPEF for one scene only
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] stage_timing.tcl]

# Setup as the functional mode sees it, then with the test inputs free
set test_inputs [get_ports {scan_mode scan_en}]
set_case_analysis 0 $test_inputs
report_stage_timing final_func
unset_case_analysis $test_inputs
report_stage_timing final

# Placed cells without fill, decap and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final cells %d area %.1f um2" $cells $area]
