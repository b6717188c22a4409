// ============================================================================
// agg_ring.sv    register ring node, handshake and register file
// ============================================================================

module agg_ring #(
  parameter int RMW_DEPTH      = 3,
  parameter int EGRESS_CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst_early,
  input  logic        ring_rst,
  input  logic [15:0] ring_in,
  output logic [15:0] ring_out,

  input  logic [3:0]  job_index,
  output logic        job_enable,
  output logic [4:0]  job_workers_minus_one,
  output logic [15:0] job_group,

  output logic        release_waiting,
  output logic        release_all,
  output logic [6:0]  release_slot,
  input  logic        release_applied,

  input  logic [7:0]  credits_free,
  input  logic        count_packet,
  input  logic        count_error_ingress,
  input  logic        count_error_rule,
  input  logic        count_duplicate,
  input  logic        count_multicast,
  input  logic        count_unicast,
  input  logic        result_saturated
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] WORD_HEADER     = 2'b11;
  localparam logic [1:0] WORD_BODY       = 2'b01;

  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_BUSY     = 2'd2;
  localparam logic [1:0] STATUS_IDLE     = 2'd3;

  localparam logic [7:0] ADDRESS_INFO       = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_RELEASE    = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h03;
  localparam logic [7:0] ADDRESS_PACKETS    = 8'h04;
  localparam logic [7:0] ADDRESS_ERRORS     = 8'h05;
  localparam logic [7:0] ADDRESS_DUPLICATES = 8'h06;
  localparam logic [7:0] ADDRESS_MULTICASTS = 8'h07;
  localparam logic [7:0] ADDRESS_UNICASTS   = 8'h08;
  localparam logic [7:0] ADDRESS_MALFORMED  = 8'h09;
  localparam logic [2:0] ADDRESS_JOB_TABLE  = 3'b010;

  localparam logic [15:0] INFO_VALUE = {EGRESS_CREDITS[7:0], 4'd0, RMW_DEPTH[3:0]};

  // ==========================================================================
  // Ring node (ring_clk)
  // ==========================================================================

  logic        frame_after_header;
  logic        frame_after_body;
  logic        frame_hop_zero;
  logic [1:0]  frame_op;
  logic [7:0]  frame_address;
  logic [7:0]  frame_data_high;

  logic        word_is_header;
  logic        word_is_body;
  logic        first_body;
  logic        second_body;
  logic        frame_is_poll;
  logic        poll_first_body;
  logic        node_is_target;
  logic        access_open;
  logic        start_access;
  logic [1:0]  target_status;
  logic [15:0] ring_next;

  logic        request;
  logic        acknowledge;
  logic        request_is_read;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge_sync;
  logic [15:0] poll_data;
  logic [15:0] read_data;

  // Word decode
  assign word_is_header = ring_in[15:14] == WORD_HEADER;
  assign word_is_body   = ring_in[15:14] == WORD_BODY;
  assign first_body     = word_is_body & frame_after_header;
  assign second_body    = word_is_body & frame_after_body;

  // Frame tracking
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      frame_after_header <= 1'b0;
      frame_after_body   <= 1'b0;
    end else begin
      frame_after_header <= word_is_header;
      frame_after_body   <= first_body;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (word_is_header) begin
      frame_hop_zero <= ring_in[13:10] == 4'd0;
      frame_op       <= ring_in[9:8];
      frame_address  <= ring_in[7:0];
    end
    if (first_body) begin
      frame_data_high <= ring_in[7:0];
    end
  end

  // Target decision
  assign frame_is_poll   = frame_op[1] == frame_op[0];
  assign poll_first_body = first_body & frame_hop_zero & frame_is_poll;
  assign node_is_target  = second_body & frame_hop_zero & (ring_in[13:12] == 2'd0);
  assign access_open     = request | acknowledge_sync;
  assign start_access    = node_is_target & ~frame_is_poll & ~access_open & ~ring_rst;

  always_comb begin
    if (access_open) begin
      target_status = STATUS_BUSY;
    end else if (frame_is_poll) begin
      target_status = STATUS_IDLE;
    end else begin
      target_status = STATUS_ACCEPTED;
    end
  end

  // Forwarded word
  // The high data byte of a poll leaves before its status word arrives, so it
  // is written on the hop count alone.
  always_comb begin
    ring_next = ring_in;
    if (word_is_header) begin
      ring_next[13:10] = ring_in[13:10] - 4'd1;
    end
    if (poll_first_body) begin
      ring_next[7:0] = poll_data[15:8];
    end
    if (node_is_target) begin
      ring_next[13:12] = target_status;
      if (frame_is_poll) begin
        ring_next[7:0] = poll_data[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_early | ring_rst) begin
      ring_out <= 16'h0000;
    end else begin
      ring_out <= ring_next;
    end
  end

  // ==========================================================================
  // Handshake, ring side
  // ==========================================================================

  // Request registers, stable while the handshake is open
  always_ff @(posedge ring_clk) begin
    if (start_access) begin
      request_address <= frame_address;
      request_is_read <= frame_op[1];
      request_data    <= {frame_data_high, ring_in[7:0]};
    end
  end

  // Frame tracking restarts at a node reset, so the next access can start
  // three cycles after it at the earliest. By then the core has dropped any
  // acknowledge of the abandoned access, and a late one shows as BUSY.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request   <= 1'b0;
      poll_data <= 16'h0000;
    end else begin
      if (start_access) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (request & acknowledge_sync & request_is_read) begin
        poll_data <= read_data;
      end
    end
  end

  agg_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ==========================================================================
  // Handshake, core side (clk)
  // ==========================================================================

  logic        request_sync;
  logic        access_pending;
  logic        access_is_read;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [3:0]  core_settle;
  logic        awaiting_release;
  logic [15:0] register_value;

  logic        capture;
  logic        release_access;
  logic        release_stall;
  logic        apply;
  logic        apply_write;
  logic        apply_read;
  logic        write_control;
  logic        write_job_table;
  logic        release_request;
  logic        clear_counters;
  logic [3:0]  job_entry;

  agg_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture       = request_sync & ~acknowledge & ~awaiting_release & ~access_pending & (core_settle == 4'd0);
  assign release_stall = access_pending & release_access & release_waiting;
  assign apply         = access_pending & request_sync & ~release_stall;

  // Captured access
  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= request_address;
      access_is_read <= request_is_read;
      access_data    <= request_data;
    end
  end

  // After a core reset the ring can still sample read data on the old
  // acknowledge for two ring cycles, so the next access waits 15 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_settle <= 4'hF;
    end else if (core_settle != 4'd0) begin
      core_settle <= core_settle - 4'd1;
    end
  end

  // A release write waits for an earlier release left by an abandoned access,
  // and is acknowledged only once the pipeline has applied it.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending   <= 1'b0;
      acknowledge      <= 1'b0;
      awaiting_release <= 1'b0;
    end else begin
      access_pending <= capture | (release_stall & request_sync);
      if (~request_sync) begin
        acknowledge      <= 1'b0;
        awaiting_release <= 1'b0;
      end else if (release_request) begin
        awaiting_release <= 1'b1;
      end else if (apply) begin
        acknowledge <= 1'b1;
      end else if (awaiting_release & release_applied) begin
        acknowledge      <= 1'b1;
        awaiting_release <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  assign apply_write     = apply & ~access_is_read;
  assign apply_read      = apply & access_is_read;
  assign write_control   = apply_write & (access_address == ADDRESS_CONTROL);
  assign write_job_table = apply_write & (access_address[7:5] == ADDRESS_JOB_TABLE);
  assign release_access  = ~access_is_read & (((access_address == ADDRESS_CONTROL) & access_data[1]) | (access_address == ADDRESS_RELEASE));
  assign release_request = apply & release_access;
  assign clear_counters  = write_control & access_data[0];
  assign job_entry       = access_address[4:1];

  // Slot release
  always_ff @(posedge clk) begin
    if (rst) begin
      release_waiting <= 1'b0;
      release_all     <= 1'b0;
      release_slot    <= 7'd0;
    end else if (release_request) begin
      release_waiting <= 1'b1;
      release_all     <= write_control;
      release_slot    <= access_data[6:0];
    end else if (release_applied) begin
      release_waiting <= 1'b0;
    end
  end

  // Job table
  logic [15:0]       job_enable_table;
  logic [15:0][4:0]  job_workers_table;
  logic [15:0][15:0] job_group_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_enable_table  <= '0;
      job_workers_table <= '0;
      job_group_table   <= '0;
    end else if (write_job_table) begin
      if (access_address[0]) begin
        job_group_table[job_entry] <= access_data;
      end else begin
        job_enable_table[job_entry]  <= access_data[0];
        job_workers_table[job_entry] <= access_data[12:8];
      end
    end
  end

  assign job_enable            = job_enable_table[job_index];
  assign job_workers_minus_one = job_workers_table[job_index];
  assign job_group             = job_group_table[job_index];

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] packet_count;
  logic [15:0] error_count;
  logic [15:0] duplicate_count;
  logic [15:0] multicast_count;
  logic [15:0] unicast_count;
  logic [15:0] malformed_count;
  logic [1:0]  error_increment;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign error_increment = {1'b0, count_error_ingress} + {1'b0, count_error_rule};

  // A clear in the same cycle as an event wins over it
  always_ff @(posedge clk) begin
    if (rst | clear_counters) begin
      packet_count    <= 16'd0;
      error_count     <= 16'd0;
      duplicate_count <= 16'd0;
      multicast_count <= 16'd0;
      unicast_count   <= 16'd0;
      malformed_count <= 16'd0;
    end else begin
      packet_count    <= saturating_add(packet_count, {1'b0, count_packet});
      error_count     <= saturating_add(error_count, error_increment);
      duplicate_count <= saturating_add(duplicate_count, {1'b0, count_duplicate});
      multicast_count <= saturating_add(multicast_count, {1'b0, count_multicast});
      unicast_count   <= saturating_add(unicast_count, {1'b0, count_unicast});
      malformed_count <= saturating_add(malformed_count, {1'b0, count_error_ingress});
    end
  end

  // Sticky saturation flag. It has no enable, so that a spare flop with its
  // own next-state gates can carry it.
  logic saturated;

  always_ff @(posedge clk) begin
    if (rst | clear_counters) begin
      saturated <= 1'b0;
    end else begin
      saturated <= saturated | result_saturated;
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  always_comb begin
    register_value = 16'h0000;
    case (access_address)
      ADDRESS_INFO:       register_value = INFO_VALUE;
      ADDRESS_STATUS:     register_value = {6'd0, saturated, release_waiting, credits_free};
      ADDRESS_PACKETS:    register_value = packet_count;
      ADDRESS_ERRORS:     register_value = error_count;
      ADDRESS_DUPLICATES: register_value = duplicate_count;
      ADDRESS_MULTICASTS: register_value = multicast_count;
      ADDRESS_UNICASTS:   register_value = unicast_count;
      ADDRESS_MALFORMED:  register_value = malformed_count;
      default: begin
        if (access_address[7:5] == ADDRESS_JOB_TABLE) begin
          if (access_address[0]) begin
            register_value = job_group_table[job_entry];
          end else begin
            register_value = {3'd0, job_workers_table[job_entry], 7'd0, job_enable_table[job_entry]};
          end
        end
      end
    endcase
  end

  // Read data, stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (apply_read) begin
      read_data <= register_value;
    end
  end

endmodule
