// ============================================================================
// agg_clock_mux.sv    ring clock or core clock select for test mode
// ============================================================================

module agg_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no two-input mux cell. One AO22 carries both clocks, and its
  // select is inverted beside it, off the clock path and static in each mode.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_b),
    .A2 (select),
    .B1 (clk_a),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
