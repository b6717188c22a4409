// ============================================================================
// agg_slice.sv    streaming gradient-aggregation slice of a switch port
// ============================================================================

module agg_slice #(
  parameter int RMW_DEPTH      = 4,
  parameter int EGRESS_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic         in_last,
  input  logic [63:0]  in_header,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic         out_last,
  output logic [63:0]  out_desc,
  input  logic         out_credit,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 rst_early;
  logic                 rst;
  logic                 ring_clk_int;
  logic                 ring_rst_early;
  logic                 ring_rst;

  logic [3:0]           job_index;
  logic                 job_enable;
  logic [4:0]           job_workers_minus_one;
  logic [15:0]          job_group;
  logic                 release_waiting;
  logic                 release_all;
  logic [6:0]           release_slot;
  logic                 release_applied;

  logic                 write_phase;
  logic                 packet_valid;
  logic [7:0]           packet_address;
  logic [4:0]           packet_worker;
  logic [3:0]           packet_job;
  logic                 packet_job_enable;
  logic [4:0]           packet_workers_minus_one;
  logic [15:0]          packet_group;
  logic [511:0]         first_beat;
  logic [511:0]         second_beat;
  logic [7:0]           credits_free;
  logic                 malformed;

  logic                 ram_chip_enable;
  logic                 ram_write_enable;
  logic [7:0]           ram_address;
  logic                 load_read_data;
  logic [RMW_DEPTH-2:0] load_stage;
  logic                 select_ram_next;
  logic [RMW_DEPTH-2:0] select_bypass_next;
  logic                 accumulate_next;
  logic [7:0]           channel_saturated;
  logic                 decision_no_result;
  logic                 result_first;
  logic                 result_second;
  logic [29:0]          result_descriptor;
  logic [1023:0]        result_row;

  logic                 count_packet;
  logic                 count_error_rule;
  logic                 count_duplicate;
  logic                 count_multicast;
  logic                 count_unicast;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  agg_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_early   (rst_early),
    .rst         (rst)
  );

  agg_clock_mux u_ring_clock (
    .clk_a   (ring_clk),
    .clk_b   (clk),
    .select  (scan_mode),
    .clk_out (ring_clk_int)
  );

  agg_reset_sync u_ring_reset (
    .clk         (ring_clk_int),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_early   (ring_rst_early),
    .rst         (ring_rst)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  agg_ingress #(
    .EGRESS_CREDITS (EGRESS_CREDITS)
  ) u_ingress (
    .clk                      (clk),
    .rst_early                (rst_early),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .in_valid                 (in_valid),
    .in_ready                 (in_ready),
    .in_data                  (in_data),
    .in_last                  (in_last),
    .in_header                (in_header),
    .out_credit               (out_credit),
    .job_index                (job_index),
    .job_enable               (job_enable),
    .job_workers_minus_one    (job_workers_minus_one),
    .job_group                (job_group),
    .release_waiting          (release_waiting),
    .release_applied          (release_applied),
    .decision_no_result       (decision_no_result),
    .write_phase              (write_phase),
    .packet_valid             (packet_valid),
    .packet_address           (packet_address),
    .packet_worker            (packet_worker),
    .packet_job               (packet_job),
    .packet_job_enable        (packet_job_enable),
    .packet_workers_minus_one (packet_workers_minus_one),
    .packet_group             (packet_group),
    .first_beat               (first_beat),
    .second_beat              (second_beat),
    .credits_free             (credits_free),
    .malformed                (malformed)
  );

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  agg_rmw #(
    .RMW_DEPTH (RMW_DEPTH)
  ) u_rmw (
    .clk                (clk),
    .scan_en            (scan_en),
    .first_beat         (first_beat),
    .second_beat        (second_beat),
    .load_payload       (packet_valid),
    .load_read_data     (load_read_data),
    .load_stage         (load_stage),
    .select_ram_next    (select_ram_next),
    .select_bypass_next (select_bypass_next),
    .accumulate_next    (accumulate_next),
    .ram_chip_enable    (ram_chip_enable),
    .ram_write_enable   (ram_write_enable),
    .ram_address        (ram_address),
    .result_row         (result_row),
    .channel_saturated  (channel_saturated)
  );

  agg_slot_state #(
    .RMW_DEPTH (RMW_DEPTH)
  ) u_slot_state (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .write_phase              (write_phase),
    .packet_valid             (packet_valid),
    .packet_address           (packet_address),
    .packet_worker            (packet_worker),
    .packet_job               (packet_job),
    .packet_job_enable        (packet_job_enable),
    .packet_workers_minus_one (packet_workers_minus_one),
    .packet_group             (packet_group),
    .release_waiting          (release_waiting),
    .release_all              (release_all),
    .release_slot             (release_slot),
    .release_applied          (release_applied),
    .ram_chip_enable          (ram_chip_enable),
    .ram_write_enable         (ram_write_enable),
    .ram_address              (ram_address),
    .load_read_data           (load_read_data),
    .load_stage               (load_stage),
    .select_ram_next          (select_ram_next),
    .select_bypass_next       (select_bypass_next),
    .accumulate_next          (accumulate_next),
    .channel_saturated        (channel_saturated),
    .decision_no_result       (decision_no_result),
    .result_first             (result_first),
    .result_second            (result_second),
    .result_descriptor        (result_descriptor),
    .count_packet             (count_packet),
    .count_error_rule         (count_error_rule),
    .count_duplicate          (count_duplicate),
    .count_multicast          (count_multicast),
    .count_unicast            (count_unicast)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  agg_result u_result (
    .clk               (clk),
    .rst_early         (rst_early),
    .rst               (rst),
    .scan_en           (scan_en),
    .result_first      (result_first),
    .result_second     (result_second),
    .result_row        (result_row),
    .result_descriptor (result_descriptor),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_desc          (out_desc)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  agg_ring #(
    .RMW_DEPTH      (RMW_DEPTH),
    .EGRESS_CREDITS (EGRESS_CREDITS)
  ) u_ring (
    .clk                   (clk),
    .rst                   (rst),
    .ring_clk              (ring_clk_int),
    .ring_rst_early        (ring_rst_early),
    .ring_rst              (ring_rst),
    .ring_in               (ring_in),
    .ring_out              (ring_out),
    .job_index             (job_index),
    .job_enable            (job_enable),
    .job_workers_minus_one (job_workers_minus_one),
    .job_group             (job_group),
    .release_waiting       (release_waiting),
    .release_all           (release_all),
    .release_slot          (release_slot),
    .release_applied       (release_applied),
    .credits_free          (credits_free),
    .count_packet          (count_packet),
    .count_error_ingress   (malformed),
    .count_error_rule      (count_error_rule),
    .count_duplicate       (count_duplicate),
    .count_multicast       (count_multicast),
    .count_unicast         (count_unicast),
    .result_saturated      (out_desc[29])
  );

endmodule
