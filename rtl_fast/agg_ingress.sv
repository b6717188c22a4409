// ============================================================================
// agg_ingress.sv    ingress framing, header decode and egress credits
// ============================================================================

module agg_ingress #(
  parameter int EGRESS_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic [63:0]  in_header,
  input  logic         out_credit,

  output logic [3:0]   job_index,
  input  logic         job_enable,
  input  logic [4:0]   job_workers_minus_one,
  input  logic [15:0]  job_group,

  input  logic         release_waiting,
  input  logic         release_applied,
  input  logic         decision_no_result,

  output logic         write_phase,
  output logic         packet_valid,
  output logic [7:0]   packet_address,
  output logic [4:0]   packet_worker,
  output logic [3:0]   packet_job,
  output logic         packet_job_enable,
  output logic [4:0]   packet_workers_minus_one,
  output logic [15:0]  packet_group,
  output logic [511:0] first_beat,
  output logic [511:0] second_beat,

  output logic [7:0]   credits_free,
  output logic         malformed
);

  logic        second_pending;
  logic        discarding;
  logic        release_hold;
  logic [16:0] header;
  logic [7:0]  credit_count;

  logic        transfer;
  logic        first_transfer;
  logic        second_transfer;
  logic        packet_accept;
  logic        second_pending_next;
  logic        discarding_next;
  logic        release_hold_next;
  logic        first_window;
  logic        second_window;
  logic        first_clock;
  logic        second_clock;

  logic [7:0]  count_base;
  logic [7:0]  count_no_credit;
  logic [7:0]  count_credit;
  logic        enough_no_credit;
  logic        enough_credit;
  logic [7:0]  count_next_no_credit;
  logic [7:0]  count_next_credit;
  logic [7:0]  count_next;
  logic        ready_next_no_credit;
  logic        ready_next_credit;
  logic        ready_next;

  // ==========================================================================
  // Framing
  // ==========================================================================

  assign transfer        = in_valid & in_ready;
  assign first_transfer  = transfer & ~second_pending & ~discarding;
  assign second_transfer = transfer & second_pending;
  assign packet_accept   = second_transfer & in_last;

  // Frame state after this edge
  always_comb begin
    second_pending_next = second_pending;
    discarding_next     = discarding;
    if (first_transfer) begin
      second_pending_next = ~in_last;
    end
    if (second_transfer) begin
      second_pending_next = 1'b0;
      discarding_next     = ~in_last;
    end
    if (discarding & transfer) begin
      discarding_next = ~in_last;
    end
  end

  // The phase toggles every cycle. A second beat is taken only when
  // write_phase is high, so its read falls on the read parity.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase    <= 1'b0;
      second_pending <= 1'b0;
      discarding     <= 1'b0;
      packet_valid   <= 1'b0;
      malformed      <= 1'b0;
    end else begin
      write_phase    <= ~write_phase;
      second_pending <= second_pending_next;
      discarding     <= discarding_next;
      packet_valid   <= packet_accept;
      malformed      <= (first_transfer & in_last) | (second_transfer & ~in_last);
    end
  end

  // ==========================================================================
  // Beat and header registers
  // ==========================================================================

  // Both windows load on every edge at which a beat could be taken, so the
  // registers hold the beat that was transferred last.
  assign first_window  = in_ready & ~second_pending & ~discarding;
  assign second_window = in_ready & second_pending;

  agg_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_window),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  agg_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_window),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= in_data;
    header     <= in_header[16:0];
  end

  // Job table entry, read with the second beat
  always_ff @(posedge second_clock) begin
    second_beat              <= in_data;
    packet_job_enable        <= job_enable;
    packet_workers_minus_one <= job_workers_minus_one;
    packet_group             <= job_group;
  end

  // Header fields
  assign job_index      = header[3:0];
  assign packet_job     = header[3:0];
  assign packet_address = {header[10:4], header[11]};
  assign packet_worker  = header[16:12];

  // ==========================================================================
  // Egress credits
  // ==========================================================================

  assign count_base = credit_count + {6'd0, malformed, 1'b0};

  // out_credit comes from the east edge, the latest input of the count and
  // of in_ready. Every sum and its comparison are formed for both of its
  // values from the registered count, and out_credit selects between them
  // in the last cell ahead of each register.
  always_comb begin
    case ({decision_no_result, first_transfer})
      2'b00: begin
        count_no_credit  = count_base;
        enough_no_credit = count_base >= 8'd2;
        count_credit     = count_base + 8'd1;
        enough_credit    = count_base >= 8'd1;
      end
      2'b01: begin
        count_no_credit  = count_base - 8'd2;
        enough_no_credit = count_base >= 8'd4;
        count_credit     = count_base - 8'd1;
        enough_credit    = count_base >= 8'd3;
      end
      2'b10: begin
        count_no_credit  = count_base + 8'd2;
        enough_no_credit = 1'b1;
        count_credit     = count_base + 8'd3;
        enough_credit    = 1'b1;
      end
      2'b11: begin
        count_no_credit  = count_base;
        enough_no_credit = count_base >= 8'd2;
        count_credit     = count_base + 8'd1;
        enough_credit    = count_base >= 8'd1;
      end
    endcase
  end

  // Reset values
  assign count_next_no_credit = rst ? 8'(EGRESS_CREDITS) : count_no_credit;
  assign count_next_credit    = rst ? 8'(EGRESS_CREDITS) : count_credit;

  // ==========================================================================
  // Release hold-off and ready
  // ==========================================================================

  // A release that misses a read-parity edge closes ingress to first beats
  // until the pipeline has applied it.
  assign release_hold_next = release_waiting & ~release_applied & (release_hold | ~write_phase);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_hold <= 1'b0;
    end else begin
      release_hold <= release_hold_next;
    end
  end

  always_comb begin
    if (rst_early | rst) begin
      ready_next_no_credit = 1'b0;
      ready_next_credit    = 1'b0;
    end else if (discarding_next) begin
      ready_next_no_credit = 1'b1;
      ready_next_credit    = 1'b1;
    end else if (second_pending_next) begin
      ready_next_no_credit = ~write_phase;
      ready_next_credit    = ~write_phase;
    end else begin
      ready_next_no_credit = enough_no_credit & ~release_hold_next;
      ready_next_credit    = enough_credit & ~release_hold_next;
    end
  end

  // Credit select
  agg_late_select #(
    .WIDTH (9)
  ) u_credit_select (
    .select    (out_credit),
    .when_low  ({ready_next_no_credit, count_next_no_credit}),
    .when_high ({ready_next_credit, count_next_credit}),
    .selected  ({ready_next, count_next})
  );

  always_ff @(posedge clk) begin
    credit_count <= count_next;
    in_ready     <= ready_next;
  end

  assign credits_free = credit_count;

endmodule
