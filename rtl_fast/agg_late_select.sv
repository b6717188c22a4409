// ============================================================================
// agg_late_select.sv    two-way select on a late input, as cells
// ============================================================================

module agg_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_low,
  input  logic [WIDTH-1:0] when_high,
  output logic [WIDTH-1:0] selected
);

  logic select_n;

  // The kit has no two-input mux cell, and synthesis rebuilds a select
  // written as logic with no regard to the late input. One AO22 for each bit
  // takes the select last, its complement from one inverter.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  for (genvar index = 0; index < WIDTH; index++) begin : u_bit
    AO22x2_ASAP7_75t_L u_mux (
      .A1 (when_high[index]),
      .A2 (select),
      .B1 (when_low[index]),
      .B2 (select_n),
      .Y  (selected[index])
    );
  end

endmodule
