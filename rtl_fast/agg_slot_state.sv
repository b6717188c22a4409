// ============================================================================
// agg_slot_state.sv    copy state, stale flags, bypass selects and decision
// ============================================================================

module agg_slot_state #(
  parameter int RMW_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write_phase,

  input  logic                 packet_valid,
  input  logic [7:0]           packet_address,
  input  logic [4:0]           packet_worker,
  input  logic [3:0]           packet_job,
  input  logic                 packet_job_enable,
  input  logic [4:0]           packet_workers_minus_one,
  input  logic [15:0]          packet_group,

  input  logic                 release_waiting,
  input  logic                 release_all,
  input  logic [6:0]           release_slot,
  output logic                 release_applied,

  output logic                 ram_chip_enable,
  output logic                 ram_write_enable,
  output logic [7:0]           ram_address,

  output logic                 load_read_data,
  output logic [RMW_DEPTH-2:0] load_stage,
  output logic                 select_ram_next,
  output logic [RMW_DEPTH-2:0] select_bypass_next,
  output logic                 accumulate_next,
  input  logic [7:0]           channel_saturated,

  output logic                 decision_no_result,
  output logic                 result_first,
  output logic                 result_second,
  output logic [29:0]          result_descriptor,

  output logic                 count_packet,
  output logic                 count_error_rule,
  output logic                 count_duplicate,
  output logic                 count_multicast,
  output logic                 count_unicast
);

  localparam int STAGES    = RMW_DEPTH - 1;
  localparam int WRITE_AGE = 2 * RMW_DEPTH - 1;
  localparam int AGES      = (WRITE_AGE > 4) ? WRITE_AGE + 1 : 5;

  // in_flight[k] is high in the cycle after edge k of a packet
  logic [AGES-1:0]   in_flight;

  // Stage 1, loaded at edge 1
  logic [7:0]        packet_address_q;
  logic [4:0]        packet_worker_q;
  logic [3:0]        packet_job_q;
  logic [4:0]        workers_minus_one_q;
  logic [15:0]       packet_group_q;
  logic              rule_error_q;
  logic              payload_clock;

  // Stage 2, loaded at edge 2
  logic [33:0]       read_data;
  logic [33:0]       state_q;
  logic              select_stale_q;
  logic              select_ram_q;
  logic [STAGES-1:0] select_bypass_q;
  logic              ram_present_q;
  logic              ram_match_q;
  logic [STAGES-1:0] bypass_present_q;
  logic [STAGES-1:0] bypass_match_q;
  logic              accumulate;
  logic              unicast;
  logic              read_data_clock;

  // Stages 3 to 2D-1, one per packet still to be written
  logic [7:0]        stage_address [STAGES];
  logic [31:0]       stage_bitmap [STAGES];
  logic              stage_complete [STAGES];
  logic              stage_saturated [STAGES];

  // Decision of the packet in the sum stage
  logic [15:0]       decided_destination;
  logic [3:0]        decided_job;
  logic              decided_unicast;
  logic              decided_multicast;
  logic              decided_duplicate;
  logic              decided_error;
  logic              decided_clear;

  // Stale flags of the 256 copies
  logic [255:0]      stale;
  logic [255:0]      stale_set;
  logic [255:0]      stale_clear;
  logic              stale_enable;
  logic              stale_clock;

  logic              stale_entry;
  logic              stale_sample;
  logic [STAGES-1:0] bypass_hit;
  logic              younger_hit;
  logic [7:0]        decided_other;
  logic [7:0]        write_address;

  logic              ram_present_next;
  logic              ram_match_next;
  logic [STAGES-1:0] bypass_present_next;
  logic [STAGES-1:0] bypass_match_next;
  logic              ram_accumulate_next;
  logic              ram_unicast_next;
  logic [STAGES-1:0] bypass_accumulate_next;
  logic [STAGES-1:0] bypass_unicast_next;
  logic              unicast_next;

  logic [31:0]       worker_bit;
  logic [31:0]       worker_join;
  logic [31:0]       bitmap_after;
  logic              complete_operand;
  logic              saturated_operand;
  logic              worker_present;
  logic              member_match;
  logic              duplicate;
  logic              late_error;
  logic              multicast;

  // ==========================================================================
  // Packet ages
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight[AGES-1:1] <= '0;
    end else begin
      in_flight[AGES-1:1] <= in_flight[AGES-2:0];
    end
  end

  assign in_flight[0] = packet_valid;

  assign load_read_data = in_flight[1];

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      load_stage[stage] = in_flight[2 + 2*stage];
    end
  end

  // ==========================================================================
  // Macro control
  // ==========================================================================

  // A read is presented after edge 0 and a write after edge 2D-1, so the
  // address register alternates between the two with the phase.
  if (RMW_DEPTH == 2) begin : write_source
    assign write_address = packet_address_q;
  end else begin : write_source
    assign write_address = stage_address[RMW_DEPTH-3];
  end

  always_ff @(posedge clk) begin
    ram_address <= write_phase ? packet_address : write_address;
  end

  assign ram_write_enable = in_flight[WRITE_AGE];
  assign ram_chip_enable  = in_flight[0] | in_flight[WRITE_AGE];

  agg_state_ram u_state (
    .clk          (clk),
    .chip_enable  (ram_chip_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   ({stage_saturated[STAGES-1], stage_complete[STAGES-1], stage_bitmap[STAGES-1]}),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  agg_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_flight[0]),
    .test_enable (scan_en),
    .gated_clk   (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    packet_address_q    <= packet_address;
    packet_worker_q     <= packet_worker;
    packet_job_q        <= packet_job;
    workers_minus_one_q <= packet_workers_minus_one;
    packet_group_q      <= packet_group;
    rule_error_q        <= ~packet_job_enable | (packet_worker > packet_workers_minus_one);
  end

  // ==========================================================================
  // Stale sample and bypass selects
  // ==========================================================================

  // The sum stage updates the stale flags at the same edge as this sample,
  // so its clear and its completion are forwarded.
  assign decided_other = stage_address[0] ^ 8'd1;
  assign stale_entry   = stale[packet_address_q];
  assign stale_sample  = (stale_entry & ~(in_flight[3] & decided_clear & (stage_address[0] == packet_address_q)))
                       | (in_flight[3] & decided_multicast & (decided_other == packet_address_q));

  // The youngest older packet to the same copy wins
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      bypass_hit[stage] = in_flight[3 + 2*stage] & (stage_address[stage] == packet_address_q);
    end
  end

  always_comb begin
    younger_hit = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      select_bypass_next[stage] = ~stale_sample & bypass_hit[stage] & ~younger_hit;
      younger_hit               = younger_hit | bypass_hit[stage];
    end
    select_ram_next = ~stale_sample & ~younger_hit;
  end

  // ==========================================================================
  // Membership candidates
  // ==========================================================================

  // Member count tree
  function automatic logic [5:0] member_count(logic [31:0] bitmap);
    logic [1:0] pair_count [16];
    logic [2:0] quad_count [8];
    logic [3:0] octet_count [4];
    logic [4:0] half_count [2];
    for (int index = 0; index < 16; index++) begin
      pair_count[index] = {1'b0, bitmap[2*index]} + {1'b0, bitmap[2*index+1]};
    end
    for (int index = 0; index < 8; index++) begin
      quad_count[index] = {1'b0, pair_count[2*index]} + {1'b0, pair_count[2*index+1]};
    end
    for (int index = 0; index < 4; index++) begin
      octet_count[index] = {1'b0, quad_count[2*index]} + {1'b0, quad_count[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      half_count[index] = {1'b0, octet_count[2*index]} + {1'b0, octet_count[2*index+1]};
    end
    return {1'b0, half_count[0]} + {1'b0, half_count[1]};
  endfunction

  // Each operand source is tested for the worker and counted before edge 2,
  // which keeps both tests off the add cycle. The stage registers load only
  // on the other parity, so they already hold the rows they will bypass. The
  // worker is not yet a member, so the copy completes when the members before
  // it number n - 1.
  assign ram_present_next = read_data[{1'b0, packet_worker_q}];
  assign ram_match_next   = member_count(read_data[31:0]) == {1'b0, workers_minus_one_q};

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      bypass_present_next[stage] = stage_bitmap[stage][packet_worker_q];
      bypass_match_next[stage]   = member_count(stage_bitmap[stage]) == {1'b0, workers_minus_one_q};
    end
  end

  // Rows 3 and 6 of the slot rules for each source, selected before edge 2,
  // so that the add cycle takes accumulate and unicast from registers. A
  // stale copy is empty and always accumulates.
  assign ram_accumulate_next = ~ram_present_next & ~read_data[32];
  assign ram_unicast_next    = ram_present_next & read_data[32];

  always_comb begin
    accumulate_next = stale_sample | (select_ram_next & ram_accumulate_next);
    unicast_next    = select_ram_next & ram_unicast_next;
    for (int stage = 0; stage < STAGES; stage++) begin
      bypass_accumulate_next[stage] = ~bypass_present_next[stage] & ~stage_complete[stage];
      bypass_unicast_next[stage]    = bypass_present_next[stage] & stage_complete[stage];
      accumulate_next               = accumulate_next | (select_bypass_next[stage] & bypass_accumulate_next[stage]);
      unicast_next                  = unicast_next | (select_bypass_next[stage] & bypass_unicast_next[stage]);
    end
    accumulate_next = ~rule_error_q & accumulate_next;
    unicast_next    = ~rule_error_q & unicast_next;
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  agg_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (in_flight[1]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    state_q          <= read_data;
    select_stale_q   <= stale_sample;
    select_ram_q     <= select_ram_next;
    select_bypass_q  <= select_bypass_next;
    ram_present_q    <= ram_present_next;
    ram_match_q      <= ram_match_next;
    bypass_present_q <= bypass_present_next;
    bypass_match_q   <= bypass_match_next;
    accumulate       <= accumulate_next;
    unicast          <= unicast_next;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Operand state, with the worker joined to every source that is not
  // complete. A stale copy reads as empty.
  assign worker_bit  = 32'd1 << packet_worker_q;
  assign worker_join = {32{~rule_error_q}} & worker_bit;

  always_comb begin
    bitmap_after      = ({32{select_stale_q}} & worker_join)
                      | ({32{select_ram_q}} & (state_q[31:0] | ({32{~state_q[32]}} & worker_join)));
    complete_operand  = select_ram_q & state_q[32];
    saturated_operand = select_ram_q & state_q[33];
    worker_present    = select_ram_q & ram_present_q;
    member_match      = (select_stale_q & (workers_minus_one_q == 5'd0)) | (select_ram_q & ram_match_q);
    for (int stage = 0; stage < STAGES; stage++) begin
      bitmap_after      = bitmap_after
                        | ({32{select_bypass_q[stage]}}
                           & (stage_bitmap[stage] | ({32{~stage_complete[stage]}} & worker_join)));
      complete_operand  = complete_operand | (select_bypass_q[stage] & stage_complete[stage]);
      saturated_operand = saturated_operand | (select_bypass_q[stage] & stage_saturated[stage]);
      worker_present    = worker_present | (select_bypass_q[stage] & bypass_present_q[stage]);
      member_match      = member_match | (select_bypass_q[stage] & bypass_match_q[stage]);
    end
  end

  assign duplicate  = ~rule_error_q & worker_present & ~complete_operand;
  assign late_error = ~rule_error_q & ~worker_present & complete_operand;
  assign multicast  = accumulate & member_match;

  assign decision_no_result = in_flight[2] & ~(unicast | multicast);

  // ==========================================================================
  // Sum and write-back stages
  // ==========================================================================

  for (genvar stage = 0; stage < STAGES; stage++) begin : state_stage
    logic [7:0]  address;
    logic [31:0] bitmap;
    logic        complete;
    logic        saturated;
    logic        stage_clock;

    agg_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load_stage[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    if (stage == 0) begin : sum
      always_ff @(posedge stage_clock) begin
        address             <= packet_address_q;
        bitmap              <= bitmap_after;
        complete            <= complete_operand | multicast;
        saturated           <= saturated_operand;
        decided_destination <= unicast ? {11'd0, packet_worker_q} : packet_group_q;
        decided_job         <= packet_job_q;
        decided_unicast     <= unicast;
        decided_multicast   <= multicast;
        decided_duplicate   <= duplicate;
        decided_error       <= rule_error_q | late_error;
        decided_clear       <= select_stale_q & ~rule_error_q;
      end

      // The channels register their lane overflows with the sum, so S takes
      // them here, one stage after the add.
      assign stage_saturated[stage] = saturated | (|channel_saturated);
    end else begin : writeback
      always_ff @(posedge stage_clock) begin
        address   <= stage_address[stage-1];
        bitmap    <= stage_bitmap[stage-1];
        complete  <= stage_complete[stage-1];
        saturated <= stage_saturated[stage-1];
      end

      assign stage_saturated[stage] = saturated;
    end

    assign stage_address[stage]  = address;
    assign stage_bitmap[stage]   = bitmap;
    assign stage_complete[stage] = complete;
  end

  // ==========================================================================
  // Stale flags
  // ==========================================================================

  // A release is applied at a read-parity edge that closes no decision.
  // Packet updates land one edge after the decision, on the other parity.
  assign release_applied = release_waiting & ~write_phase & ~in_flight[2];

  always_comb begin
    for (int copy = 0; copy < 256; copy++) begin
      stale_set[copy]   = (release_applied & (release_all | (release_slot == copy[7:1])))
                        | (in_flight[3] & decided_multicast & (decided_other == copy[7:0]));
      stale_clear[copy] = in_flight[3] & decided_clear & (stage_address[0] == copy[7:0]);
    end
  end

  assign stale_enable = rst | release_applied | (in_flight[3] & (decided_multicast | decided_clear));

  agg_clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (stale_enable),
    .test_enable (scan_en),
    .gated_clk   (stale_clock)
  );

  // Every copy is stale after reset, so the macros need no clearing
  always_ff @(posedge stale_clock) begin
    if (rst) begin
      stale <= '1;
    end else begin
      stale <= stale_set | (stale & ~stale_clear);
    end
  end

  // ==========================================================================
  // Results and counters
  // ==========================================================================

  assign result_first      = in_flight[3] & (decided_unicast | decided_multicast);
  assign result_second     = in_flight[4] & (decided_unicast | decided_multicast);
  assign result_descriptor = {stage_saturated[0], stage_address[0][0], stage_address[0][7:1],
                              decided_job, decided_destination, decided_unicast};

  assign count_packet     = in_flight[3];
  assign count_error_rule = in_flight[3] & decided_error;
  assign count_duplicate  = in_flight[3] & decided_duplicate;
  assign count_multicast  = in_flight[3] & decided_multicast;
  assign count_unicast    = in_flight[3] & decided_unicast;

endmodule
