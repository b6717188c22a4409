// ============================================================================
// agg_sat_add.sv    32-bit saturating adder with a sparse carry tree
// ============================================================================

module agg_sat_add (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum,
  output logic        saturated
);

  logic [31:0] bit_generate;
  logic [31:0] bit_propagate;
  logic [31:0] local_generate;
  logic [31:0] local_propagate;
  logic [7:0]  group_generate [4];
  logic [7:0]  group_propagate [4];
  logic [7:0]  group_carry;
  logic [31:0] sum_carry_low;
  logic [31:0] sum_carry_high;
  logic [31:0] raw_sum;
  logic        carry_into_sign;

  // Bit generate and propagate
  assign bit_generate  = augend & addend;
  assign bit_propagate = augend ^ addend;

  // Prefix inside each 4-bit group
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      local_generate[4*group]    = bit_generate[4*group];
      local_propagate[4*group]   = bit_propagate[4*group];
      local_generate[4*group+1]  = bit_generate[4*group+1]
                                 | (bit_propagate[4*group+1] & bit_generate[4*group]);
      local_propagate[4*group+1] = bit_propagate[4*group+1] & bit_propagate[4*group];
      local_generate[4*group+2]  = bit_generate[4*group+2]
                                 | (bit_propagate[4*group+2] & bit_generate[4*group+1])
                                 | (bit_propagate[4*group+2] & bit_propagate[4*group+1] & bit_generate[4*group]);
      local_propagate[4*group+2] = bit_propagate[4*group+2] & bit_propagate[4*group+1] & bit_propagate[4*group];
      local_generate[4*group+3]  = bit_generate[4*group+3]
                                 | (bit_propagate[4*group+3] & bit_generate[4*group+2])
                                 | (bit_propagate[4*group+3] & bit_propagate[4*group+2] & bit_generate[4*group+1])
                                 | (bit_propagate[4*group+3] & bit_propagate[4*group+2] & bit_propagate[4*group+1]
                                    & bit_generate[4*group]);
      local_propagate[4*group+3] = bit_propagate[4*group+3] & bit_propagate[4*group+2]
                                 & bit_propagate[4*group+1] & bit_propagate[4*group];
    end
  end

  // Kogge-Stone tree over the eight groups
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_generate[0][group]  = local_generate[4*group+3];
      group_propagate[0][group] = local_propagate[4*group+3];
    end
    for (int level = 1; level < 4; level++) begin
      for (int group = 0; group < 8; group++) begin
        if (group >= (1 << (level - 1))) begin
          group_generate[level][group]  = group_generate[level-1][group]
                                        | (group_propagate[level-1][group]
                                           & group_generate[level-1][group-(1<<(level-1))]);
          group_propagate[level][group] = group_propagate[level-1][group]
                                        & group_propagate[level-1][group-(1<<(level-1))];
        end else begin
          group_generate[level][group]  = group_generate[level-1][group];
          group_propagate[level][group] = group_propagate[level-1][group];
        end
      end
    end
  end

  // Carry into each group
  assign group_carry = {group_generate[3][6:0], 1'b0};

  // Both sums of each group, then the carry select
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      sum_carry_low[4*group]  = bit_propagate[4*group];
      sum_carry_high[4*group] = ~bit_propagate[4*group];
      for (int position = 1; position < 4; position++) begin
        sum_carry_low[4*group+position]  = bit_propagate[4*group+position]
                                         ^ local_generate[4*group+position-1];
        sum_carry_high[4*group+position] = bit_propagate[4*group+position]
                                         ^ (local_generate[4*group+position-1]
                                            | local_propagate[4*group+position-1]);
      end
    end
    for (int position = 0; position < 32; position++) begin
      raw_sum[position] = group_carry[position/4] ? sum_carry_high[position] : sum_carry_low[position];
    end
  end

  // Overflow when both signs agree and the carry into bit 31 differs from them
  assign carry_into_sign = local_generate[30] | (local_propagate[30] & group_carry[7]);
  assign saturated       = (augend[31] ~^ addend[31]) & (augend[31] ^ carry_into_sign);

  // Clamp to the int32 limit of the operands' sign
  assign sum = saturated ? {augend[31], {31{~augend[31]}}} : raw_sum;

endmodule
