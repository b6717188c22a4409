# ==============================================================================
# shift.sdc    scan-shift and capture constraints of agg_slice
# ==============================================================================

set clk_period     10000
set crossing_bound 943

# ==============================================================================
# Clocks
# ==============================================================================

# ring_clk is not used. The clock mux clocks the ring node from clk.
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Test inputs
# ==============================================================================

# Test mode: the clock mux selects clk, both resets are held inactive
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that the shift paths, the capture paths and the
# scan-enable tree to every SE and clock-gate test pin are all timed at the
# test clock. scan_mode is static during test and needs no timing.

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The FakeRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ==============================================================================
# Ports on clk
# ==============================================================================

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Every port but the clock and the resets, ring ports included
set shift_inputs [get_ports {in_valid in_last in_data[*] in_header[*] out_credit
                             ring_clk ring_in[*] scan_mode scan_en scan_in[*]}]
set shift_outputs [all_outputs]
set_input_delay  {*}$clk_reference -max [expr {0.40 * $clk_period}] $shift_inputs
set_input_delay  {*}$clk_reference -min 0                           $shift_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $shift_outputs
set_output_delay {*}$clk_reference -min 0                           $shift_outputs

# ==============================================================================
# Asynchronous resets
# ==============================================================================

# rst_n is asynchronous at the pin and reaches only the first stage of the core
# reset synchronizer. Its delay is bounded to one core period, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous at the pin and reaches only the first stage of the
# ring reset synchronizer, here on clk. Its delay is bounded to one core
# period, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so it has no hold requirement
set_false_path -hold -from [get_ports ring_rst_n]
