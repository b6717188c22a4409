// ============================================================================
// agg_result.sv    egress registers for multicast and unicast results
// ============================================================================

module agg_result (
  input  logic          clk,
  input  logic          rst_early,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          result_first,
  input  logic          result_second,
  input  logic [1023:0] result_row,
  input  logic [29:0]   result_descriptor,

  output logic          out_valid,
  output logic [511:0]  out_data,
  output logic          out_last,
  output logic [63:0]   out_desc
);

  logic        clear;
  logic        data_enable;
  logic        data_clock;
  logic [29:0] descriptor;

  assign clear = rst_early | rst;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= result_first | result_second;
      out_last  <= result_second;
    end
  end

  // Data and descriptor load for a result and clear in the cycle after it
  assign data_enable = clear | result_first | out_valid;

  agg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (clear) begin
      out_data   <= '0;
      descriptor <= '0;
    end else begin
      out_data   <= ({512{result_first}} & result_row[511:0]) | ({512{result_second}} & result_row[1023:512]);
      descriptor <= (result_first | result_second) ? result_descriptor : 30'd0;
    end
  end

  assign out_desc = {34'd0, descriptor};

endmodule
