// ============================================================================
// agg_rmw.sv    read-modify-write datapath of the aggregation slice
// ============================================================================

module agg_rmw #(
  parameter int RMW_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [511:0]         first_beat,
  input  logic [511:0]         second_beat,
  input  logic                 load_payload,
  input  logic                 load_read_data,
  input  logic [RMW_DEPTH-2:0] load_stage,

  input  logic                 select_ram_next,
  input  logic [RMW_DEPTH-2:0] select_bypass_next,
  input  logic                 accumulate_next,

  input  logic                 ram_chip_enable,
  input  logic                 ram_write_enable,
  input  logic [7:0]           ram_address,

  output logic [1023:0]        result_row,
  output logic [7:0]           channel_saturated
);

  localparam int STAGES = RMW_DEPTH - 1;

  // One channel per accumulator macro, four lanes each. Channels 0 to 3
  // take the first beat and channels 4 to 7 the second.
  for (genvar channel = 0; channel < 8; channel++) begin : u_acc
    logic [127:0]      payload;
    logic [127:0]      read_data;
    logic [127:0]      ram_q;
    logic [127:0]      lane_sum;
    logic [3:0]        lane_saturated;
    logic              saturated;
    logic [127:0]      stage_row [STAGES];
    logic              payload_clock;
    logic              read_data_clock;

    // Payload
    agg_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (load_payload),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    if (channel < 4) begin : first
      always_ff @(posedge payload_clock) begin
        payload <= first_beat[128*channel +: 128];
      end
    end else begin : second
      always_ff @(posedge payload_clock) begin
        payload <= second_beat[128*(channel-4) +: 128];
      end
    end

    // Macro
    agg_acc_ram u_ram (
      .clk          (clk),
      .chip_enable  (ram_chip_enable),
      .write_enable (ram_write_enable),
      .address      (ram_address),
      .write_data   (stage_row[STAGES-1]),
      .read_data    (read_data)
    );

    // Read data
    agg_clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (load_read_data),
      .test_enable (scan_en),
      .gated_clk   (read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
      ram_q <= read_data;
    end

    // Saturating adders, each with its own copy of the operand selects and of
    // accumulate, so that every copy drives 32 bits
    for (genvar lane = 0; lane < 4; lane++) begin : u_lane
      logic              select_ram;
      logic [STAGES-1:0] select_bypass;
      logic              accumulate;
      logic [31:0]       operand;
      logic [31:0]       addend;

      // Keep the copies apart, since synthesis merges equal registers
      (* keep *)
      always_ff @(posedge read_data_clock) begin
        select_ram    <= select_ram_next;
        select_bypass <= select_bypass_next;
        accumulate    <= accumulate_next;
      end

      // Operand: macro data, an older packet's row, or zero for a stale copy
      always_comb begin
        operand = {32{select_ram}} & ram_q[32*lane +: 32];
        for (int stage = 0; stage < STAGES; stage++) begin
          operand = operand | ({32{select_bypass[stage]}} & stage_row[stage][32*lane +: 32]);
        end
      end

      // A packet that does not accumulate adds zero, which carries its
      // operand unchanged and never saturates
      assign addend = {32{accumulate}} & payload[32*lane +: 32];

      agg_sat_add u_add (
        .augend    (operand),
        .addend    (addend),
        .sum       (lane_sum[32*lane +: 32]),
        .saturated (lane_saturated[lane])
      );
    end

    // Sum and write-back registers
    for (genvar stage = 0; stage < STAGES; stage++) begin : row_stage
      logic [127:0] row;
      logic         stage_clock;

      agg_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load_stage[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      // Lane overflows are registered with the sum and folded into S by the
      // slot state a stage later
      if (stage == 0) begin : sum
        always_ff @(posedge stage_clock) begin
          row       <= lane_sum;
          saturated <= |lane_saturated;
        end
      end else begin : writeback
        always_ff @(posedge stage_clock) begin
          row <= stage_row[stage-1];
        end
      end

      assign stage_row[stage] = row;
    end

    assign result_row[128*channel +: 128] = stage_row[0];
    assign channel_saturated[channel]     = saturated;
  end

endmodule
