// ============================================================================
// agg_slice_tb.sv    self-checking testbench of the aggregation slice
// ============================================================================

`timescale 1ns/1ps

module agg_slice_tb;

  import agg_ref_model::*;
  import agg_scoreboard::*;
  import agg_stimulus::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         in_last;
  logic [63:0]  in_header;
  logic         out_valid;
  logic [511:0] out_data;
  logic         out_last;
  logic [63:0]  out_desc;
  logic         out_credit;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in;
  logic [15:0]  ring_out;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  agg_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_header  (in_header),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_desc   (out_desc),
    .out_credit (out_credit),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam real RING_PERIOD_NS = 4.0;
  localparam real POST_SAMPLE_NS = 0.002;
  localparam real DRIVE_NS       = 0.020;
  localparam real PRE_SAMPLE_NS  = 0.010;

  // the specification's minimum grant for full rate: L + 8 credits when every
  // packet gives a result, 6 when none does
  localparam int  GRANT_MARGIN    = 8;
  localparam int  NO_RESULT_GRANT = 6;

  string  test_list;
  string  test_name;
  int     seed;
  real    period_ns;
  real    watchdog_us;
  real    ring_phase_ns;
  bit     clocks_ready = 1'b0;

  agg_scoreboard scoreboard;

  agg_source source;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    clk_low_ns;
  real    clk_high_ns;
  real    clk_period_ns;
  real    last_clk_posedge;
  real    last_ring_posedge;

  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    ring_clk = 1'b0;
    wait (clocks_ready);
    #(ring_phase_ns) ring_clk = 1'b1;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
    end
  end

  // ==========================================================================
  // Core side state of the testbench
  // ==========================================================================
  typedef enum int {FRAME_FIRST, FRAME_SECOND, FRAME_TAIL} framing_t;

  typedef struct {
    bit         in_valid;
    bit         in_ready;
    bit [511:0] in_data;
    bit         in_last;
    bit [63:0]  in_header;
    bit         out_valid;
    bit [511:0] out_data;
    bit         out_last;
    bit [63:0]  out_desc;
    bit         out_credit;
  } core_sample_t;

  int           cycle;
  event         core_cycle_done;
  core_sample_t pre_sample;
  core_sample_t post_sample;

  // model of the core reset synchronizer: its output after the last edge and the one before
  bit           sync1;
  bit           sync2;
  bit           sync3;
  bit           sync3_before;
  bit           logic_reset_last;
  int           core_resume_edge;
  int           core_reset_edge;
  bit           core_checking;

  framing_t     framing;
  bit [63:0]    held_header;
  bit [511:0]   held_beat;
  int           held_first_edge;
  bit           phase_known;
  int           phase;

  bit           parser_withdraw;
  bit           beat_transferred;
  bit [7:0]     scan_noise;
  int           first_transfer_after_reset;

  // traffic manager
  int           tm_latency_min;
  int           tm_latency_max;
  int           tm_holdback;
  int           tm_withheld;
  bit           tm_hold_all;
  int           tm_held;
  int           tm_outstanding;
  int           tm_due[$];
  int           tm_last_due;

  // observations
  int           accept_edges[$];
  int           egress_first_edges[$];
  longint       seen_beats_in;
  longint       seen_packets;
  longint       seen_malformed;
  longint       seen_results;
  longint       seen_multicasts;
  longint       seen_unicasts;
  longint       seen_saturated;
  longint       seen_phase_waits;
  longint       seen_credit_limited;
  longint       seen_credit_coincide;

  // ==========================================================================
  // Ring side state of the testbench
  // ==========================================================================
  typedef struct {
    bit        valid;
    bit [15:0] value;
    bit [15:0] mask;
    bit        target;
    bit [1:0]  op;
    bit [3:0]  allowed;
    int        decided_cycle;
    int        decided_ring;
    bit        body1_of_poll;
  } ring_expect_t;

  int           ring_cycle;
  event         ring_cycle_done;
  bit [15:0]    ring_pre_in;
  bit [15:0]    ring_pre_out;
  bit [15:0]    ring_post_out;

  bit           ring_sync1;
  bit           ring_sync2;
  bit           ring_sync3;
  bit           ring_sync3_before;
  int           ring_resume_edge;
  bit           ring_checking;

  int           drive_frame;
  int           drive_position;
  int           return_frame;
  int           return_position;
  bit [15:0]    frame_body1[int];
  bit [15:0]    frame_body2[int];
  bit           frame_lost[int];
  bit           frame_done[int];

  // ring node as the specification describes it
  int           node_position;
  bit           node_hop_zero;
  bit [1:0]     node_op;
  bit [7:0]     node_address;
  bit [15:0]    node_body1;
  ring_expect_t ring_expect;
  bit [15:0]    body1_returned;

  // what the testbench knows of the open access
  bit           access_idle_sure;
  int           access_sure_until;
  int           decisions;
  longint       seen_accepted;
  longint       seen_busy;
  longint       seen_idle;
  longint       seen_no_target;

  // ==========================================================================
  // Cases
  // ==========================================================================
  string        case_name;
  int           case_error_mark;
  int           cases_run;
  string        failed_cases[$];

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  // ==========================================================================
  // Core edge
  // ==========================================================================
  function automatic core_sample_t sample_core();
    core_sample_t s;
    s.in_valid   = in_valid;
    s.in_ready   = in_ready;
    s.in_data    = in_data;
    s.in_last    = in_last;
    s.in_header  = in_header;
    s.out_valid  = out_valid;
    s.out_data   = out_data;
    s.out_last   = out_last;
    s.out_desc   = out_desc;
    s.out_credit = out_credit;
    return s;
  endfunction

  function automatic void tm_reset();
    tm_due.delete();
    tm_withheld    = 0;
    tm_held        = 0;
    tm_outstanding = 0;
    tm_last_due    = 0;
  endfunction

  function automatic void tm_receive();
    int due;
    tm_outstanding++;
    if (tm_outstanding > EGRESS_CREDITS)
      fail($sformatf("egress beat beyond the traffic manager's %0d credits", EGRESS_CREDITS));
    if (tm_withheld < tm_holdback) begin
      tm_withheld++;
    end else if (tm_hold_all) begin
      tm_held++;
    end else begin
      due = cycle + source.random_range(tm_latency_min, tm_latency_max);
      if (due <= tm_last_due)
        due = tm_last_due + 1;
      tm_due.push_back(due);
      tm_last_due = due;
    end
  endfunction

  function automatic void core_edge();
    core_sample_t s;
    bit           forced;
    bit           logic_reset;
    bit           first_reset_edge;

    s           = pre_sample;
    scoreboard.cycle    = cycle;
    forced      = !sync3 || !sync3_before;
    logic_reset = !sync3;
    first_reset_edge = logic_reset && !logic_reset_last;

    sync3_before     = sync3;
    sync3            = sync2;
    sync2            = sync1;
    sync1            = rst_n;
    logic_reset_last = logic_reset;

    if (cycle >= 4)
      core_checking = 1'b1;

    // outputs
    if (core_checking) begin
      if (forced) begin
        scoreboard.checks++;
        if (s.in_ready || s.out_valid || s.out_last || s.out_data != '0 || s.out_desc != '0)
          fail($sformatf("core outputs not cleared in reset: in_ready %0d out_valid %0d out_last %0d",
                         s.in_ready, s.out_valid, s.out_last));
      end else begin
        scoreboard.check_egress(s.out_valid, s.out_data, s.out_desc, s.out_last);
        case (framing)
          FRAME_FIRST:
            scoreboard.check_first_ready(s.in_ready);
          FRAME_SECOND: begin
            scoreboard.checks++;
            if (!phase_known) begin
              phase       = s.in_ready ? (cycle & 1) : ((cycle + 1) & 1);
              phase_known = 1'b1;
            end else if (s.in_ready != ((cycle & 1) == phase)) begin
              fail($sformatf("in_ready %0d for a second beat on the %s phase", s.in_ready,
                             ((cycle & 1) == phase) ? "accepting" : "other"));
            end
            if (!s.in_ready)
              seen_phase_waits++;
          end
          default: begin
            scoreboard.checks++;
            if (!s.in_ready)
              fail("in_ready low inside an overlong packet");
          end
        endcase
      end
    end

    if (logic_reset) begin
      if (first_reset_edge)
        core_reset_edge = cycle;
      scoreboard.core_reset(first_reset_edge);
      framing     = FRAME_FIRST;
      phase_known = 1'b0;
      first_transfer_after_reset = -1;
      tm_reset();
      return;
    end
    if (!sync1 || !sync2 || !sync3)
      core_resume_edge = -1;
    else if (core_resume_edge < 0) begin
      core_resume_edge = cycle;
      scoreboard.core_resumed(cycle);
    end

    scoreboard.decide();

    // transfers at this edge
    if (s.out_credit) begin
      scoreboard.credit_returned();
      if (tm_outstanding > 0)
        tm_outstanding--;
    end
    if (s.out_valid && !forced) begin
      tm_receive();
      seen_results += s.out_last;
      if (!s.out_last) begin
        egress_first_edges.push_back(cycle);
        if (s.out_desc[0]) seen_unicasts++;
        else               seen_multicasts++;
        if (s.out_desc[29]) seen_saturated++;
      end
    end
    beat_transferred = s.in_valid && s.in_ready && !forced;
    if (beat_transferred) begin
      seen_beats_in++;
      if (first_transfer_after_reset < 0)
        first_transfer_after_reset = cycle;
      case (framing)
        FRAME_FIRST: begin
          scoreboard.first_beat();
          if (s.out_credit) seen_credit_coincide++;
          held_header     = s.in_header;
          held_beat       = s.in_data;
          held_first_edge = cycle;
          if (s.in_last) begin
            seen_malformed++;
            scoreboard.malformed_started(cycle, 1'b1);
          end else begin
            framing = FRAME_SECOND;
          end
        end
        FRAME_SECOND: begin
          if (s.in_last) begin
            seen_packets++;
            accept_edges.push_back(cycle);
            scoreboard.packet_ended(held_first_edge, held_header, {s.in_data, held_beat});
            framing = FRAME_FIRST;
          end else begin
            seen_malformed++;
            scoreboard.malformed_started(held_first_edge, 1'b0);
            framing = FRAME_TAIL;
          end
        end
        default: begin
          if (s.in_last) begin
            scoreboard.malformed_ended();
            framing = FRAME_FIRST;
          end
        end
      endcase
    end else if (framing == FRAME_FIRST && !s.in_ready && s.in_valid && core_checking && !forced) begin
      seen_credit_limited++;
    end

    scoreboard.settle();
  endfunction

  // parser and traffic manager, for the next edge
  function automatic void drive_core();
    if (beat_transferred && source.parser_queue.size() > 0)
      void'(source.parser_queue.pop_front());
    beat_transferred = 1'b0;

    if (source.parser_queue.size() > 0 && source.parser_queue[0].gap <= 0) begin
      in_valid  = 1'b1;
      in_data   = source.parser_queue[0].data;
      in_header = source.parser_queue[0].header;
      in_last   = source.parser_queue[0].last;
    end else begin
      if (source.parser_queue.size() > 0)
        source.parser_queue[0].gap--;
      // a beat shown while in_ready is low, then withdrawn
      in_valid  = parser_withdraw && !in_ready && source.chance(50);
      in_data   = source.random_wide();
      in_header = {source.random_word(), source.random_word()};
      in_last   = source.random_range(0, 1) == 1;
    end

    // Scan inputs toggle in every run. With scan_mode and scan_en held low
    // they must change nothing that the scoreboard sees.
    scan_noise = {scan_noise[6:0], scan_noise[7] ^ scan_noise[5] ^ scan_noise[4] ^ scan_noise[3]};
    scan_in    = scan_noise;

    out_credit = 1'b0;
    if (tm_due.size() > 0 && tm_due[0] <= cycle + 1) begin
      void'(tm_due.pop_front());
      out_credit = 1'b1;
    end else if (!tm_hold_all && tm_held > 0) begin
      tm_held--;
      out_credit = 1'b1;
    end
  endfunction

  initial begin : core_loop
    wait (clocks_ready);
    forever begin
      @(posedge clk);
      last_clk_posedge = $realtime;
      cycle++;
      core_edge();
      #(POST_SAMPLE_NS);
      post_sample = sample_core();
      #(DRIVE_NS - POST_SAMPLE_NS);
      drive_core();
      -> core_cycle_done;
      #(clk_period_ns - DRIVE_NS - PRE_SAMPLE_NS);
      pre_sample = sample_core();
      if (core_checking && (pre_sample.in_ready != post_sample.in_ready ||
                            pre_sample.out_valid != post_sample.out_valid ||
                            pre_sample.out_last != post_sample.out_last ||
                            pre_sample.out_data != post_sample.out_data ||
                            pre_sample.out_desc != post_sample.out_desc))
        fail("core output changed between clock edges");
    end
  end

  // ==========================================================================
  // Ring edge
  // ==========================================================================
  function automatic void ring_expect_none();
    ring_expect.valid         = 1'b0;
    ring_expect.value         = '0;
    ring_expect.mask          = '0;
    ring_expect.target        = 1'b0;
    ring_expect.op            = OP_POLL;
    ring_expect.allowed       = '0;
    ring_expect.decided_cycle = 0;
    ring_expect.decided_ring  = 0;
    ring_expect.body1_of_poll = 1'b0;
  endfunction

  function automatic void ring_status(bit [15:0] word);
    bit [1:0] status;
    status = word[13:12];
    if (!ring_expect.allowed[status]) begin
      fail($sformatf("ring status %0d for op %0d, allowed mask %b", status, ring_expect.op,
                     ring_expect.allowed));
      return;
    end
    if (ring_expect.op == OP_WRITE || ring_expect.op == OP_READ) begin
      if (status == ST_ACCEPTED) begin
        seen_accepted++;
        access_idle_sure  = 1'b0;
        access_sure_until = ring_expect.decided_ring + 3;
        scoreboard.access_status(ST_ACCEPTED, 1'b0);
      end else begin
        seen_busy++;
        scoreboard.access_status(ST_BUSY, 1'b0);
      end
    end else begin
      if (status == ST_IDLE) begin
        seen_idle++;
        access_idle_sure = 1'b1;
        scoreboard.access_idle(ring_expect.decided_cycle, {body1_returned[7:0], word[7:0]});
      end else begin
        seen_busy++;
      end
    end
  endfunction

  function automatic void ring_forward(bit [15:0] word);
    bit [3:0] allowed;
    ring_expect_none();
    ring_expect.valid = 1'b1;
    ring_expect.value = word;
    ring_expect.mask  = 16'hffff;
    case (word[15:14])
      WORD_HEADER: begin
        ring_expect.value[13:10] = word[13:10] - 4'd1;
        node_position = 1;
        node_hop_zero = word[13:10] == 4'd0;
        node_op       = word[9:8];
        node_address  = word[7:0];
      end
      WORD_BODY: begin
        if (node_position == 1) begin
          node_body1    = word;
          node_position = 2;
          // The high data byte goes out before body 2 shows whether this node
          // is the target, so every poll that arrives with hop 0 carries it.
          if (node_hop_zero && (node_op == OP_POLL || node_op == OP_RESERVED)) begin
            bit [15:0] poll_value;
            if (scoreboard.poll_data(poll_value))
              ring_expect.value[7:0] = poll_value[15:8];
            else
              ring_expect.mask[7:0] = 8'h00;
            ring_expect.body1_of_poll = 1'b1;
          end
        end else if (node_position == 2) begin
          node_position = 0;
          if (node_hop_zero && word[13:12] == ST_NONE) begin
            bit poll;
            poll = node_op == OP_POLL || node_op == OP_RESERVED;
            decisions++;
            ring_expect.target        = 1'b1;
            ring_expect.op            = poll ? OP_POLL : node_op;
            ring_expect.mask[13:12]   = 2'b00;
            ring_expect.decided_cycle = cycle;
            ring_expect.decided_ring  = ring_cycle;
            if (poll)
              ring_expect.mask[7:0] = 8'h00;
            allowed = '0;
            if (access_idle_sure)
              allowed[poll ? ST_IDLE : ST_ACCEPTED] = 1'b1;
            else if (ring_cycle <= access_sure_until)
              allowed[ST_BUSY] = 1'b1;
            else begin
              allowed[ST_BUSY] = 1'b1;
              allowed[poll ? ST_IDLE : ST_ACCEPTED] = 1'b1;
            end
            ring_expect.allowed = allowed;
            if (!poll)
              scoreboard.access_decided(node_op, node_address, {node_body1[7:0], word[7:0]});
          end
        end
      end
      default:
        node_position = 0;
    endcase
  endfunction

  function automatic void ring_edge();
    bit forced;
    bit logic_reset;

    scoreboard.cycle    = cycle;
    forced      = !ring_sync3 || !ring_sync3_before;
    logic_reset = !ring_sync3;

    ring_sync3_before = ring_sync3;
    ring_sync3        = ring_sync2;
    ring_sync2        = ring_sync1;
    ring_sync1        = ring_rst_n;

    if (ring_cycle >= 4)
      ring_checking = 1'b1;

    // the word that left the node after the previous edge
    if (ring_checking) begin
      scoreboard.checks++;
      if (forced) begin
        if (ring_pre_out != 16'h0000)
          fail($sformatf("ring_out %h in ring reset", ring_pre_out));
        if (ring_expect.valid && ring_expect.target && ring_expect.op != OP_POLL) begin
          access_idle_sure  = 1'b0;
          access_sure_until = -1;
          scoreboard.access_status(ST_NONE, 1'b1);
        end
      end else if (ring_expect.valid) begin
        if ((ring_pre_out & ring_expect.mask) != (ring_expect.value & ring_expect.mask))
          fail($sformatf("ring_out %h, expected %h under mask %h", ring_pre_out, ring_expect.value,
                         ring_expect.mask));
        else begin
          if (ring_expect.body1_of_poll)
            body1_returned = ring_pre_out;
          if (ring_expect.target)
            ring_status(ring_pre_out);
        end
      end
    end

    // frames of the ring master
    if (return_frame > 0) begin
      if (return_position == 1)
        frame_body1[return_frame] = ring_pre_out;
      if (return_position == 2) begin
        frame_body2[return_frame] = ring_pre_out;
        frame_lost[return_frame]  = forced;
        frame_done[return_frame]  = 1'b1;
        if (!forced && ring_pre_out[13:12] == ST_NONE)
          seen_no_target++;
      end
    end
    return_frame    = drive_frame;
    return_position = drive_position;

    if (logic_reset) begin
      node_position = 0;
      if (!access_idle_sure)
        access_sure_until = -1;
      scoreboard.ring_reset();
      ring_expect_none();
      ring_resume_edge = -1;
      return;
    end
    if (!ring_sync1 || !ring_sync2 || !ring_sync3)
      ring_resume_edge = -1;
    else if (ring_resume_edge < 0)
      ring_resume_edge = ring_cycle;

    ring_forward(ring_pre_in);
  endfunction

  function automatic void drive_ring();
    if (source.ring_queue.size() > 0) begin
      ring_word_t w;
      w = source.ring_queue.pop_front();
      ring_in        = w.word;
      drive_frame    = w.frame;
      drive_position = w.position;
    end else begin
      ring_in        = 16'h0000;
      drive_frame    = 0;
      drive_position = -1;
    end
  endfunction

  initial begin : ring_loop
    wait (clocks_ready);
    forever begin
      @(posedge ring_clk);
      last_ring_posedge = $realtime;
      ring_cycle++;
      ring_edge();
      #(POST_SAMPLE_NS);
      ring_post_out = ring_out;
      #(DRIVE_NS - POST_SAMPLE_NS);
      drive_ring();
      -> ring_cycle_done;
      #(RING_PERIOD_NS - DRIVE_NS - PRE_SAMPLE_NS);
      ring_pre_in  = ring_in;
      ring_pre_out = ring_out;
      if (ring_checking && ring_pre_out != ring_post_out)
        fail("ring_out changed between ring clock edges");
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(core_cycle_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_cycle_done);
  endtask

  task automatic wait_parser_empty();
    int limit;
    limit = 0;
    while (source.parser_queue.size() > 0 && limit < 200000) begin
      @(core_cycle_done);
      limit++;
    end
    if (source.parser_queue.size() > 0)
      fail("parser queue did not drain");
  endtask

  task automatic wait_drain();
    wait_parser_empty();
    wait_cycles(12);
  endtask

  function automatic void tm_configure(int latency_min, int latency_max, int holdback);
    tm_latency_min = latency_min;
    tm_latency_max = latency_max;
    tm_holdback    = holdback;
  endfunction

  // withheld credits go back, so that the next case starts with the full grant
  task automatic tm_restore();
    tm_holdback = 0;
    tm_hold_all = 1'b0;
    tm_held    += tm_withheld;
    tm_withheld = 0;
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Reset pins, moved away from the edges of their own clock
  // ==========================================================================
  function automatic bit core_phase_ok();
    real phase;
    phase = ($realtime - last_clk_posedge) / clk_period_ns;
    phase = phase - $floor(phase);
    return phase > 0.15 && phase < 0.85;
  endfunction

  function automatic bit ring_phase_ok();
    real phase;
    phase = ($realtime - last_ring_posedge) / RING_PERIOD_NS;
    phase = phase - $floor(phase);
    return phase > 0.15 && phase < 0.85;
  endfunction

  task automatic core_pin_safe();
    while (!core_phase_ok())
      #(0.05);
  endtask

  task automatic ring_pin_safe();
    while (!ring_phase_ok())
      #(0.05);
  endtask

  task automatic both_pins_safe();
    while (!core_phase_ok() || !ring_phase_ok())
      #(0.05);
  endtask

  // a low pulse of the given number of periods, from a random point of the cycle
  task automatic core_reset_pulse(int periods);
    @(core_cycle_done);
    #(clk_period_ns * (0.1 + 0.7 * real'(source.random_range(0, 1000)) / 1000.0));
    core_pin_safe();
    rst_n = 1'b0;
    #(clk_period_ns * real'(periods));
    core_pin_safe();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int periods);
    @(ring_cycle_done);
    #(RING_PERIOD_NS * (0.1 + 0.7 * real'(source.random_range(0, 1000)) / 1000.0));
    ring_pin_safe();
    ring_rst_n = 1'b0;
    #(RING_PERIOD_NS * real'(periods));
    ring_pin_safe();
    ring_rst_n = 1'b1;
  endtask

  // both pins fall together and each stays low for its own minimum
  task automatic both_reset_pulse(int core_periods, int ring_periods);
    @(core_cycle_done);
    #(clk_period_ns * (0.1 + 0.7 * real'(source.random_range(0, 1000)) / 1000.0));
    both_pins_safe();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(clk_period_ns * real'(core_periods));
        core_pin_safe();
        rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD_NS * real'(ring_periods));
        ring_pin_safe();
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_core_running();
    int limit;
    limit = 0;
    while ((core_resume_edge < 0 || cycle < core_resume_edge + 2) && limit < 10000) begin
      @(core_cycle_done);
      limit++;
    end
  endtask

  task automatic wait_ring_running();
    int limit;
    limit = 0;
    while ((ring_resume_edge < 0 || ring_cycle < ring_resume_edge + 2) && limit < 10000) begin
      @(ring_cycle_done);
      limit++;
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  task automatic ring_wait(int id, output bit [1:0] status, output bit [15:0] data, output bit lost);
    int limit;
    limit = 0;
    while (!frame_done.exists(id) && limit < 4000) begin
      @(ring_cycle_done);
      limit++;
    end
    status = ST_NONE;
    data   = '0;
    lost   = 1'b1;
    if (!frame_done.exists(id)) begin
      fail($sformatf("ring frame %0d never came back", id));
    end else begin
      status = frame_body2[id][13:12];
      data   = {frame_body1.exists(id) ? frame_body1[id][7:0] : 8'h00, frame_body2[id][7:0]};
      lost   = frame_lost[id];
      frame_done.delete(id);
      frame_body1.delete(id);
      frame_body2.delete(id);
      frame_lost.delete(id);
    end
  endtask

  // One process runs every register access. Cases queue commands and wait, so
  // that the retry and poll loops exist once in the compiled bench.
  localparam int CMD_FRAME = 0;
  localparam int CMD_WRITE = 1;
  localparam int CMD_READ  = 2;
  localparam int CMD_POLL  = 3;

  typedef struct {
    int        id;
    int        kind;
    bit [3:0]  hop;
    bit [1:0]  op;
    bit [7:0]  address;
    bit [15:0] data;
  } ring_command_t;

  ring_command_t ring_commands[$];
  int            next_command;
  int            command_finished;
  bit [1:0]      command_status;
  bit [15:0]     command_data;
  bit            command_lost;

  initial begin : ring_master
    ring_command_t c;
    bit [1:0]      status;
    bit [15:0]     data;
    bit            lost;
    int            id;
    int            tries;
    wait (clocks_ready);
    forever begin
      while (ring_commands.size() == 0)
        @(ring_cycle_done);
      c = ring_commands.pop_front();

      // the frame itself, repeated until accepted for a write or read
      tries = 0;
      if (c.kind != CMD_POLL) begin
        do begin
          id = source.ring_send(c.hop, c.op, c.address, c.data, ST_NONE);
          ring_wait(id, status, data, lost);
          tries++;
        end while (c.kind != CMD_FRAME && status != ST_ACCEPTED && tries < 40);
        if (c.kind != CMD_FRAME && status != ST_ACCEPTED)
          fail($sformatf("access to %h never accepted", c.address));
      end

      // polls until the access is over
      if (c.kind != CMD_FRAME) begin
        tries = 0;
        do begin
          id = source.ring_send(4'd0, OP_POLL, 8'h00, 16'h0000, ST_NONE);
          ring_wait(id, status, data, lost);
          tries++;
        end while (status != ST_IDLE && tries < 60);
        if (status != ST_IDLE)
          fail("register access never returned to idle");
      end

      command_status   = status;
      command_data     = data;
      command_lost     = lost;
      command_finished = c.id;
    end
  end

  // one client at a time queues a command and waits for it
  task automatic ring_command(int kind, bit [3:0] hop, bit [1:0] op, bit [7:0] address, bit [15:0] data,
                              output bit [1:0] status, output bit [15:0] rdata, output bit lost);
    int id;
    id = ++next_command;
    ring_commands.push_back('{id, kind, hop, op, address, data});
    while (command_finished < id)
      @(ring_cycle_done);
    status = command_status;
    rdata  = command_data;
    lost   = command_lost;
  endtask

  task automatic ring_frame(bit [3:0] hop, bit [1:0] op, bit [7:0] address, bit [15:0] data,
                            output bit [1:0] status, output bit [15:0] rdata, output bit lost);
    ring_command(CMD_FRAME, hop, op, address, data, status, rdata, lost);
  endtask

  task automatic poll_idle(output bit [15:0] data);
    bit [1:0] status;
    bit       lost;
    ring_command(CMD_POLL, 4'd0, OP_POLL, 8'h00, 16'h0000, status, data, lost);
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] data);
    bit [1:0]  status;
    bit [15:0] rdata;
    bit        lost;
    ring_command(CMD_WRITE, 4'd0, OP_WRITE, address, data, status, rdata, lost);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [15:0] data);
    bit [1:0] status;
    bit       lost;
    ring_command(CMD_READ, 4'd0, OP_READ, address, 16'h0000, status, data, lost);
  endtask

  task automatic reg_check(bit [7:0] address, bit [15:0] expected);
    bit [15:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic read_counters();
    bit [15:0] data;
    for (int a = REG_STATUS; a <= REG_UNICASTS; a++)
      reg_read(8'(a), data);
  endtask

  task automatic set_job(int job, bit enable, int workers, bit [15:0] group);
    reg_write(REG_JOB_BASE + 8'(2 * job) + 8'd1, group);
    reg_write(REG_JOB_BASE + 8'(2 * job), {3'd0, 5'(workers - 1), 7'd0, enable});
  endtask

  task automatic release_slot(int slot);
    reg_write(REG_RELEASE, 16'(slot));
  endtask

  // ==========================================================================
  // Case framework
  // ==========================================================================
  task automatic case_begin(string name);
    case_name       = name;
    case_error_mark = scoreboard.errors;
    cases_run++;
    scoreboard.begin_case(name);
    $display("CASE %s", name);
  endtask

  // a failed case leaves the histories wrong, so both resets bring the slice back
  task automatic case_end();
    if (scoreboard.errors > case_error_mark) begin
      failed_cases.push_back(case_name);
      $display("CASE %s FAIL (%0d errors)", case_name, scoreboard.errors - case_error_mark);
      recover();
    end else begin
      $display("CASE %s pass", case_name);
    end
  endtask

  task automatic recover();
    source.parser_queue.delete();
    source.ring_queue.delete();
    both_reset_pulse(6, 4);
    wait_core_running();
    wait_ring_running();
    wait_ring_cycles(4);
    scoreboard.resync();
    access_idle_sure = 1'b1;
    tm_configure(3, 3, 0);
    tm_hold_all     = 1'b0;
    parser_withdraw = 1'b0;
    tm_reset();
  endtask

  // an independent view of the throughput over the last packets
  function automatic real cycles_per_packet(int from_index);
    int count;
    count = accept_edges.size() - from_index;
    if (count < 2)
      return 0.0;
    return real'(accept_edges[accept_edges.size() - 1] - accept_edges[from_index]) / real'(count - 1);
  endfunction

  // ==========================================================================
  // Shared case tasks
  // ==========================================================================
  bit [15:0] data_scratch;

  task automatic wait_decision(int decisions_before);
    int limit;
    limit = 0;
    while (decisions <= decisions_before && limit < 1000) begin
      @(ring_cycle_done);
      limit++;
    end
  endtask

  // The second beat follows the one before it by exactly the spacing (even,
  // 2 or more) when credits allow.
  function automatic void send_spaced(int job, int slot, bit version, int worker, int mode, int spacing);
    source.send_packet(job, slot, version, worker, source.make_payload(mode), spacing - 2);
  endfunction

  function automatic void check_spacing(int from_index, int spacing);
    for (int i = from_index + 1; i < accept_edges.size(); i++)
      if (accept_edges[i] - accept_edges[i - 1] != spacing) begin
        fail($sformatf("second beats %0d cycles apart, the case needs %0d",
                       accept_edges[i] - accept_edges[i - 1], spacing));
        return;
      end
  endfunction

  task automatic core_reset_now(int periods);
    #(0.3 * clk_period_ns);
    core_pin_safe();
    rst_n = 1'b0;
    #(clk_period_ns * real'(periods));
    core_pin_safe();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_now(int periods);
    ring_pin_safe();
    ring_rst_n = 1'b0;
    #(RING_PERIOD_NS * real'(periods));
    ring_pin_safe();
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_now(int core_periods, int ring_periods);
    #(0.3 * clk_period_ns);
    both_pins_safe();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(clk_period_ns * real'(core_periods));
        core_pin_safe();
        rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD_NS * real'(ring_periods));
        ring_pin_safe();
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // ==========================================================================
  // Workload: sustained full rate with back-to-back packets to one copy
  // ==========================================================================
  task automatic run_workload();
    int  first;
    int  egress_mark;
    int  latency;
    int  slot;
    real rate;

    case_begin("workload");
    source.clear_versions();
    tm_configure(4, 4, 0);
    set_job(0, 1'b1, 1, 16'h0a01);
    set_job(3, 1'b1, 8, 16'h0b03);
    set_job(7, 1'b1, 32, 16'h0c07);

    // latency without contention
    first       = accept_edges.size();
    egress_mark = egress_first_edges.size();
    source.send_packet(0, 1, 1'b0, 0, source.make_payload(0));
    source.next_version[1] = 1;
    wait_drain();
    latency = 999;
    if (egress_first_edges.size() > egress_mark && accept_edges.size() > first)
      latency = egress_first_edges[egress_mark] - accept_edges[first];

    // n = 1, every packet a result
    first = accept_edges.size();
    for (int p = 0; p < 64; p++) begin
      slot = 2 + p % 16;
      source.send_packet(0, slot, source.next_version[slot][0], 0, source.make_payload(0));
      source.next_version[slot] ^= 1;
    end

    // n = 8, rounds back to back on one copy with duplicates and late retransmissions
    for (int r = 0; r < 24; r++) begin
      slot = 20 + r % 8;
      source.shuffle(8);
      for (int w = 0; w < 8; w++) begin
        source.send_packet(3, slot, source.next_version[slot][0], source.order[w], source.make_payload(1));
        if (r % 3 == 0 && w == 4)
          source.send_packet(3, slot, source.next_version[slot][0], source.order[1], source.make_payload(1));
      end
      source.send_packet(3, slot, source.next_version[slot][0], source.order[source.random_range(0, 7)], source.make_payload(1));
      source.next_version[slot] ^= 1;
    end

    // n = 32
    source.send_round(7, 100, 32, 2);
    source.send_round(7, 100, 32, 0);

    wait_drain();
    rate = cycles_per_packet(first);
    $display("FIGURE cycles_per_packet %.3f", rate);
    $display("FIGURE latency_cycles %0d", latency);
    if (rate > 2.0 || rate < 1.0)
      fail($sformatf("%.3f cycles per packet, the specification's limit is 2.0", rate));
    if (latency > 10)
      fail($sformatf("latency %0d cycles, the specification's limit is 10", latency));
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Slot rules
  // ==========================================================================
  task automatic run_slots();
    bit [1023:0] lanes [4];
    bit [1023:0] payload;

    source.clear_versions();

    // n = 1: every packet completes or is answered by unicast
    case_begin("n1_rounds");
    set_job(2, 1'b1, 1, 16'h0202);
    source.send_packet(2, 3, 1'b0, 0, source.make_payload(0));
    source.send_packet(2, 3, 1'b0, 0, source.make_payload(0));
    source.send_packet(2, 3, 1'b1, 0, source.make_payload(0));
    source.send_packet(2, 3, 1'b0, 0, source.make_payload(0), 4);
    source.send_packet(2, 3, 1'b1, 0, source.make_payload(0));
    source.send_packet(2, 3, 1'b1, 0, source.make_payload(0), 9);
    source.send_packet(2, 4, 1'b1, 0, source.make_payload(2));
    wait_drain();
    read_counters();
    case_end();

    // n = 32 with duplicates, late retransmissions and the shadow copy
    case_begin("n32_rounds");
    set_job(5, 1'b1, 32, 16'h0505);
    source.shuffle(32);
    for (int w = 0; w < 32; w++) begin
      source.send_packet(5, 60, 1'b0, source.order[w], source.make_payload(2), source.random_range(0, 1));
      if (w % 10 == 5)
        source.send_packet(5, 60, 1'b0, source.order[w - 3], source.make_payload(2));
    end
    source.send_packet(5, 60, 1'b0, source.order[7], source.make_payload(0));
    source.send_packet(5, 60, 1'b0, source.order[31], source.make_payload(0));
    source.shuffle(32);
    for (int w = 0; w < 32; w++) begin
      source.send_packet(5, 60, 1'b1, source.order[w], source.make_payload(1));
      if (w == 16)
        source.send_packet(5, 60, 1'b0, 9, source.make_payload(0));
    end
    // the older copy is stale now, so a late packet opens a new round there
    source.send_packet(5, 60, 1'b0, 9, source.make_payload(0));
    source.send_packet(5, 60, 1'b0, 10, source.make_payload(0));
    wait_drain();
    read_counters();
    case_end();

    // saturation at both ends of int32, with and without the bypass
    case_begin("saturation");
    set_job(6, 1'b1, 4, 16'h0606);
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 4; i++)
        lanes[i] = source.make_payload(1);
      lanes[0][31:0]    = 32'h7ffffff0; lanes[1][31:0]    = 32'h00000010;
      lanes[2][31:0]    = 32'hffffffff; lanes[3][31:0]    = 32'h00000001;
      lanes[0][63:32]   = 32'h80000010; lanes[1][63:32]   = 32'hffffffef;
      lanes[2][63:32]   = 32'h00000001; lanes[3][63:32]   = 32'hffffffff;
      lanes[0][95:64]   = 32'h7fffffff; lanes[1][95:64]   = 32'h0;
      lanes[2][95:64]   = 32'h0;        lanes[3][95:64]   = 32'h0;
      lanes[0][127:96]  = 32'h80000000; lanes[1][127:96]  = 32'h0;
      lanes[2][127:96]  = 32'h0;        lanes[3][127:96]  = 32'h0;
      for (int i = 0; i < 4; i++) begin
        lanes[i][159:128] = 32'h7fffffff;
        lanes[i][191:160] = 32'h80000000;
      end
      lanes[0][223:192] = 32'h40000000; lanes[1][223:192] = 32'h3fffffff;
      lanes[2][223:192] = 32'h0;        lanes[3][223:192] = 32'h0;
      lanes[0][1023:992] = 32'hc0000000; lanes[1][1023:992] = 32'hc0000000;
      lanes[2][1023:992] = 32'h0;        lanes[3][1023:992] = 32'h0;
      for (int i = 0; i < 4; i++)
        source.send_packet(6, 61, 1'(g), i, lanes[i], g * 8);
      source.send_packet(6, 61, 1'(g), 2, source.make_payload(0));
    end
    // exact sums at the ends without saturation leave S clear
    for (int i = 0; i < 4; i++) begin
      payload = '0;
      payload[31:0]  = (i == 0) ? 32'h7fffffff : 32'h0;
      payload[63:32] = (i == 1) ? 32'h80000000 : 32'h0;
      payload[95:64] = (i < 2) ? 32'h40000000 : 32'h3fffffff;
      source.send_packet(6, 62, 1'b0, i, payload);
    end
    // the last packet alone saturates
    for (int i = 0; i < 4; i++) begin
      payload = source.make_payload(1);
      payload[511:480] = (i == 3) ? 32'h7fffffff : 32'h00000100;
      source.send_packet(6, 62, 1'b1, i, payload);
    end
    wait_drain();
    if (seen_saturated == 0)
      fail("no saturated result was seen");
    case_end();

    // duplicates before completion
    case_begin("duplicates");
    set_job(4, 1'b1, 4, 16'h0404);
    source.send_packet(4, 63, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 1, source.make_payload(1), 3);
    source.send_packet(4, 63, 1'b0, 1, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 2, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 0, source.make_payload(1), 7);
    source.send_packet(4, 63, 1'b0, 3, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 3, source.make_payload(1));
    source.send_packet(4, 63, 1'b0, 0, source.make_payload(1), 2);
    wait_drain();
    read_counters();
    case_end();

    // errors: disabled job, worker out of range, newcomer after completion
    case_begin("errors");
    set_job(10, 1'b1, 4, 16'h1010);
    set_job(11, 1'b1, 8, 16'h1111);
    source.send_packet(9, 64, 1'b0, 0, source.make_payload(0));
    source.send_packet(10, 64, 1'b0, 4, source.make_payload(0));
    source.send_packet(10, 64, 1'b0, 31, source.make_payload(0));
    for (int w = 0; w < 4; w++)
      source.send_packet(10, 64, 1'b0, w, source.make_payload(1));
    source.send_packet(11, 64, 1'b0, 5, source.make_payload(0));
    source.send_packet(11, 64, 1'b0, 2, source.make_payload(0));
    source.send_packet(10, 64, 1'b0, 6, source.make_payload(0));
    source.send_packet(9, 64, 1'b0, 1, source.make_payload(0));
    wait_drain();
    read_counters();
    case_end();

    // A newcomer to a complete copy is dropped and must not join it, whether
    // its operand comes from each bypass stage or from the memory. A second
    // job on the slot gives the newcomer, as row 5 needs a worker below n.
    case_begin("newcomer_each_spacing");
    set_job(10, 1'b1, 4, 16'h1010);
    set_job(13, 1'b1, 32, 16'h1313);
    for (int w = 4; w < 32; w++)
      for (int spacing = 2; spacing <= 6; spacing += 2) begin
        bit version;
        version = 1'((w * 3 + spacing / 2) % 2);
        for (int k = 0; k < 4; k++)
          source.send_packet(10, 69, version, k, source.make_payload(1));
        send_spaced(13, 69, version, w, 1, spacing);
        send_spaced(13, 69, version, w, 1, 12);
      end
    wait_drain();
    read_counters();
    case_end();

    // stale copy with back-to-back packets, first one dropped or not (review R7)
    case_begin("stale_back_to_back");
    set_job(4, 1'b1, 2, 16'h0404);
    set_job(12, 1'b1, 3, 16'h1212);
    source.send_packet(4, 65, 1'b0, 5, source.make_payload(1));
    source.send_packet(4, 65, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 65, 1'b0, 1, source.make_payload(1));
    source.send_packet(9, 66, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 66, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 66, 1'b0, 1, source.make_payload(1));
    source.send_packet(4, 67, 1'b1, 0, source.make_payload(1));
    source.send_packet(4, 67, 1'b1, 1, source.make_payload(1));
    source.send_packet(4, 67, 1'b0, 0, source.make_payload(1));
    source.send_packet(4, 67, 1'b0, 1, source.make_payload(1));
    source.send_packet(4, 67, 1'b1, 0, source.make_payload(1));
    source.send_packet(4, 67, 1'b1, 1, source.make_payload(1));
    source.send_packet(4, 67, 1'b0, 1, source.make_payload(1));
    source.send_packet(12, 68, 1'b0, 0, source.make_payload(1));
    source.send_packet(12, 68, 1'b0, 1, source.make_payload(1));
    source.send_packet(12, 68, 1'b0, 2, source.make_payload(1));
    source.send_packet(12, 68, 1'b0, 1, source.make_payload(1));
    source.send_packet(12, 68, 1'b1, 1, source.make_payload(1));
    source.send_packet(12, 68, 1'b0, 0, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // A chunk delayed past the network rule reaches its copy after the copy
    // went stale. It opens a new round with its old payload, and that round's
    // sum holds it.
    case_begin("delayed_chunk");
    set_job(4, 1'b1, 2, 16'h0404);
    payload = source.make_payload(1);
    source.send_packet(4, 70, 1'b0, 0, payload);
    source.send_packet(4, 70, 1'b0, 1, source.make_payload(1));
    source.send_packet(4, 70, 1'b1, 0, source.make_payload(1), 3);
    source.send_packet(4, 70, 1'b1, 1, source.make_payload(1));
    source.send_packet(4, 70, 1'b0, 0, payload, 3);
    source.send_packet(4, 70, 1'b0, 1, source.make_payload(1), 5);
    source.send_packet(4, 70, 1'b0, 0, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // A packet dropped on a stale copy leaves it stale, so a packet of an
    // n = 1 job right behind it opens the copy alone. Both copies first hold
    // a finished round, which the second packet must not see.
    case_begin("drop_on_stale_then_open");
    set_job(2, 1'b1, 1, 16'h0202);
    for (int spacing = 2; spacing <= 8; spacing += 2) begin
      int mark;
      int slot;
      slot = 100 + spacing / 2;
      send_spaced(2, slot, 1'b0, 0, 0, 16);
      send_spaced(2, slot, 1'b1, 0, 0, 16);
      wait_drain();
      mark = accept_edges.size();
      send_spaced(9, slot, 1'b0, 0, 0, 16);
      send_spaced(2, slot, 1'b0, 0, 0, spacing);
      send_spaced(2, slot, 1'b1, 3, 0, spacing);
      send_spaced(2, slot, 1'b1, 0, 0, spacing);
      wait_drain();
      check_spacing(mark, spacing);
    end
    read_counters();
    case_end();

    // back to back from one worker with n = 1: the second gets the first's row by unicast
    case_begin("same_worker_n1");
    set_job(2, 1'b1, 1, 16'h0202);
    for (int spacing = 2; spacing <= 8; spacing += 2) begin
      int mark;
      wait_drain();
      mark = accept_edges.size();
      send_spaced(2, 104 + spacing / 2, 1'b0, 0, 0, 16);
      send_spaced(2, 104 + spacing / 2, 1'b0, 0, 0, spacing);
      send_spaced(2, 104 + spacing / 2, 1'b1, 0, 0, spacing);
      send_spaced(2, 104 + spacing / 2, 1'b1, 0, 0, spacing);
      send_spaced(2, 104 + spacing / 2, 1'b0, 0, 0, spacing);
      wait_drain();
      check_spacing(mark, spacing);
    end
    read_counters();
    case_end();

    // Packets to one copy 2 to 10 cycles apart take the row and state from
    // every bypass source and from memory just after its write, up to
    // RMW_DEPTH 4. Completions between them mark the other copy stale while
    // an older packet to it is still in the pipeline.
    case_begin("copy_spacing");
    set_job(2, 1'b1, 1, 16'h0202);
    set_job(8, 1'b1, 3, 16'h0808);
    for (int spacing = 2; spacing <= 10; spacing += 2) begin
      int mark;
      int slot;
      slot = 108 + spacing / 2;
      wait_drain();
      mark = accept_edges.size();
      send_spaced(2, slot, 1'b0, 0, 0, 16);
      send_spaced(2, slot, 1'b0, 0, 0, spacing);
      send_spaced(8, slot, 1'b1, 0, 2, spacing);
      send_spaced(8, slot, 1'b1, 1, 2, spacing);
      send_spaced(8, slot, 1'b1, 2, 2, spacing);
      send_spaced(8, slot, 1'b0, 1, 2, spacing);
      send_spaced(8, slot, 1'b1, 0, 0, spacing);
      send_spaced(8, slot, 1'b0, 1, 0, spacing);
      send_spaced(8, slot, 1'b0, 0, 2, spacing);
      send_spaced(8, slot, 1'b1, 1, 0, spacing);
      send_spaced(8, slot, 1'b0, 2, 2, spacing);
      send_spaced(8, slot, 1'b1, 2, 1, spacing);
      send_spaced(8, slot, 1'b1, 2, 1, spacing);
      send_spaced(8, slot, 1'b1, 0, 1, spacing);
      wait_drain();
      check_spacing(mark, spacing);
    end
    read_counters();
    case_end();

    // every copy of every slot opens, answers and goes stale, twice
    case_begin("every_copy");
    set_job(2, 1'b1, 1, 16'h0202);
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < SLOTS; s++) begin
        source.send_packet(2, s, 1'(pass), 0, source.make_payload(1));
        source.send_packet(2, s, 1'(pass), 0, source.make_payload(1));
        source.send_packet(2, s, 1'(1 - pass), 0, source.make_payload(1));
        source.send_packet(2, s, 1'(1 - pass), 0, source.make_payload(1));
        source.send_packet(2, s, 1'(pass), 0, source.make_payload(1));
      end
    wait_drain();
    read_counters();
    case_end();

    // random traffic on a few copies
    case_begin("random_slots");
    set_job(2, 1'b1, 1, 16'h0202);
    set_job(4, 1'b1, 2, 16'h0404);
    set_job(6, 1'b1, 4, 16'h0606);
    set_job(12, 1'b1, 3, 16'h1212);
    for (int p = 0; p < 300; p++) begin
      int job;
      int workers;
      case (source.random_range(0, 4))
        0:       begin job = 2;  workers = 1; end
        1:       begin job = 4;  workers = 2; end
        2:       begin job = 6;  workers = 4; end
        3:       begin job = 12; workers = 3; end
        default: begin job = 9;  workers = 2; end
      endcase
      source.send_packet(job, 72 + source.random_range(0, 5), 1'(source.random_range(0, 1)),
                  source.chance(8) ? source.random_range(0, 31) : source.random_range(0, workers - 1),
                  source.make_payload(source.random_range(0, 2)), source.chance(70) ? 0 : source.random_range(1, 2),
                  source.chance(80) ? 0 : source.random_range(1, 2));
    end
    wait_drain();
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Ingress framing
  // ==========================================================================
  task automatic run_ingress();
    longint waits;
    bit [15:0] data;

    source.clear_versions();

    // bubbles of 0, 1 and 2 cycles between packets and between beats (review R5)
    case_begin("bubbles");
    set_job(1, 1'b1, 2, 16'h0101);
    waits = seen_phase_waits;
    for (int p = 0; p < 72; p++) begin
      int slot;
      slot = 80 + (p / 2) % 4;
      source.send_packet(1, slot, source.next_version[slot][0], p % 2, source.make_payload(1), p % 3, (p / 3) % 3);
      if (p % 2 == 1)
        source.next_version[slot] ^= 1;
    end
    wait_drain();
    if (seen_phase_waits == waits)
      fail("no second beat waited for its phase");
    read_counters();
    case_end();

    // one-beat and overlong packets between good ones (review R5)
    case_begin("malformed");
    set_job(1, 1'b1, 2, 16'h0101);
    source.send_packet(1, 84, 1'b0, 0, source.make_payload(1));
    source.push_beat(source.random_wide(), make_header(1, 84, 1'b0, 1), 1'b1, 0);
    source.send_packet(1, 84, 1'b0, 1, source.make_payload(1));
    source.push_beat(source.random_wide(), make_header(1, 85, 1'b0, 0), 1'b0, 0);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b0, 0);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b1, 0);
    source.send_packet(1, 85, 1'b0, 0, source.make_payload(1));
    source.push_beat(source.random_wide(), make_header(1, 85, 1'b0, 1), 1'b0, 1);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b0, 0);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b0, 2);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b0, 1);
    source.push_beat(source.random_wide(), source.random_wide(), 1'b1, 0);
    source.push_beat(source.random_wide(), make_header(1, 85, 1'b0, 1), 1'b1, 0);
    source.push_beat(source.random_wide(), make_header(1, 85, 1'b0, 1), 1'b1, 0);
    source.send_packet(1, 85, 1'b0, 1, source.make_payload(1));
    source.send_packet(1, 85, 1'b0, 1, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // beats shown while in_ready is low, then withdrawn
    case_begin("withdrawn_beats");
    set_job(2, 1'b1, 1, 16'h0202);
    tm_configure(12, 16, 0);
    parser_withdraw = 1'b1;
    for (int p = 0; p < 60; p++)
      source.send_packet(2, 86 + p % 4, 1'b0, 0, source.make_payload(0), source.chance(80) ? 0 : 1,
                      source.chance(80) ? 0 : 1);
    wait_drain();
    parser_withdraw = 1'b0;
    tm_configure(3, 3, 0);
    if (seen_credit_limited == 0)
      fail("in_ready never held a waiting first beat");
    read_counters();
    case_end();

    // the second beat of a packet cut by a core reset arrives alone (review R5)
    case_begin("orphan_second_beat");
    source.push_beat(source.random_wide(), make_header(1, 87, 1'b0, 0), 1'b0, 0);
    wait_parser_empty();
    wait_cycles(2);
    core_reset_pulse(3);
    wait_core_running();
    source.push_beat(source.random_wide(), source.random_wide(), 1'b1, 0);
    wait_drain();
    set_job(1, 1'b1, 2, 16'h0101);
    source.send_packet(1, 87, 1'b0, 0, source.make_payload(1));
    source.send_packet(1, 87, 1'b0, 1, source.make_payload(1));
    wait_drain();
    reg_check(REG_ERRORS, 16'h0001);
    read_counters();
    case_end();

    // ERRORS stops at 16'hFFFF
    case_begin("counter_limit");
    for (int p = 0; p < 65540; p++)
      source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, 0);
    wait_drain();
    reg_check(REG_ERRORS, 16'hffff);
    reg_write(REG_CONTROL, 16'h0001);
    reg_check(REG_ERRORS, 16'h0000);
    case_end();
  endtask

  // ==========================================================================
  // Egress credits
  // ==========================================================================
  task automatic run_credits();
    int  first;
    real rate;
    int  latencies [3];
    latencies = '{1, 4, 8};

    // L + 8 credits give exactly full rate, one credit less does not (review R6)
    foreach (latencies[i]) begin
      for (int less = 0; less < 2; less++) begin
        int latency;
        int grant;
        latency = latencies[i];
        grant   = latency + GRANT_MARGIN - less;
        case_begin($sformatf("grant_L%0d_%0d", latency, grant));
        set_job(1, 1'b1, 1, 16'h0101);
        tm_configure(latency, latency, EGRESS_CREDITS - grant);
        first = accept_edges.size();
        for (int p = 0; p < 80; p++)
          source.send_packet(1, 90 + p % 8, 1'b0, 0, source.make_payload(0));
        wait_drain();
        rate = cycles_per_packet(first + 24);
        $display("  latency %0d, grant %0d: %.3f cycles per packet", latency, grant, rate);
        if (less == 0 && (rate < 1.999 || rate > 2.001))
          fail($sformatf("grant %0d = L + %0d gives %.3f cycles per packet, not 2.0",
                         grant, GRANT_MARGIN, rate));
        if (less == 1 && rate <= 2.001)
          fail($sformatf("grant %0d = L + %0d still gives full rate (%.3f)", grant,
                         GRANT_MARGIN - 1, rate));
        tm_restore();
        case_end();
      end
    end

    // packets without results return their credits at the decision
    for (int grant = NO_RESULT_GRANT; grant >= NO_RESULT_GRANT - 1; grant--) begin
      case_begin($sformatf("no_result_grant_%0d", grant));
      set_job(1, 1'b1, 1, 16'h0101);
      // results first, so that the traffic manager keeps its held-back credits
      tm_configure(3, 3, EGRESS_CREDITS - grant);
      for (int p = 0; p < (EGRESS_CREDITS - grant + 1) / 2; p++)
        source.send_packet(1, 95, 1'b0, 0, source.make_payload(0));
      wait_drain();
      first = accept_edges.size();
      for (int p = 0; p < 60; p++)
        source.send_packet(13, 95, 1'b0, 0, source.make_payload(0));
      wait_drain();
      rate = cycles_per_packet(first + 10);
      $display("  no results, grant %0d: %.3f cycles per packet", grant, rate);
      if (grant == NO_RESULT_GRANT && (rate < 1.999 || rate > 2.001))
        fail($sformatf("%0d credits give %.3f cycles per packet without results", grant, rate));
      if (grant < NO_RESULT_GRANT && rate <= 2.001)
        fail($sformatf("%0d credits still give full rate without results", grant));
      tm_restore();
      case_end();
    end

    // credits held by the traffic manager, seen in STATUS
    case_begin("credits_spent_status");
    set_job(1, 1'b1, 1, 16'h0101);
    tm_hold_all = 1'b1;
    for (int p = 0; p < 12; p++)
      source.send_packet(1, 96, 1'b0, 0, source.make_payload(0));
    wait_cycles(80);
    reg_check(REG_STATUS, 16'h0000);
    tm_hold_all = 1'b0;
    wait_drain();
    wait_cycles(30);
    reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
    case_end();

    // random return latency and a mix of results and drops
    case_begin("random_latency");
    set_job(1, 1'b1, 1, 16'h0101);
    set_job(2, 1'b1, 2, 16'h0202);
    tm_configure(1, 12, 0);
    for (int p = 0; p < 240; p++)
      source.send_packet(source.random_range(0, 1) ? 1 : (source.chance(50) ? 2 : 13), 97 + source.random_range(0, 2),
                  1'(source.random_range(0, 1)), source.random_range(0, 2), source.make_payload(1), source.chance(80) ? 0 : 1);
    wait_cycles(200);
    reg_read(REG_STATUS, data_scratch);
    wait_drain();
    tm_configure(3, 3, 0);
    if (seen_credit_coincide == 0)
      fail("no credit came back in the cycle of a reservation");
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic run_ring();
    bit [1:0]  status;
    bit [15:0] data;
    bit        lost;
    int        id1;
    int        id2;
    longint    busy_mark;

    // frames for other nodes pass with the hop decremented and no effect
    case_begin("hop_counts");
    for (int hop = 1; hop < 16; hop++) begin
      ring_frame(4'(hop), OP_WRITE, REG_JOB_BASE + 8'd7, 16'hbeef, status, data, lost);
      if (status != ST_NONE) fail($sformatf("write with hop %0d found a target", hop));
      ring_frame(4'(hop), OP_READ, REG_INFO, 16'h0000, status, data, lost);
      if (status != ST_NONE) fail($sformatf("read with hop %0d found a target", hop));
      ring_frame(4'(hop), OP_POLL, 8'h00, 16'h1234, status, data, lost);
      if (status != ST_NONE || data != 16'h1234) fail($sformatf("poll with hop %0d changed", hop));
    end
    // a frame that an earlier node answered is not for this one
    for (int s = 1; s < 4; s++) begin
      id1 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd7, 16'hdead, 2'(s));
      ring_wait(id1, status, data, lost);
      if (status != 2'(s)) fail("status of an answered frame changed");
    end
    reg_check(REG_JOB_BASE + 8'd7, 16'h0000);
    // a poll that arrives with hop 0 carries the last read's high byte, answered or not
    reg_write(REG_JOB_BASE + 8'd7, 16'hc3a5);
    reg_check(REG_JOB_BASE + 8'd7, 16'hc3a5);
    for (int s = 1; s < 4; s++) begin
      id1 = source.ring_send(4'd0, (s == 2) ? OP_RESERVED : OP_POLL, 8'h00, 16'h1234, 2'(s));
      ring_wait(id1, status, data, lost);
      if (status != 2'(s) || data != 16'hc334)
        fail($sformatf("answered poll came back with status %0d data %h", status, data));
    end
    case_end();

    // register map
    case_begin("register_map");
    reg_check(REG_INFO, {8'(EGRESS_CREDITS), 4'd0, 4'(rmw_depth)});
    reg_check(REG_CONTROL, 16'h0000);
    reg_check(REG_RELEASE, 16'h0000);
    reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
    for (int a = REG_PACKETS; a <= REG_UNICASTS; a++)
      reg_check(8'(a), 16'h0000);
    reg_write(REG_INFO, 16'hffff);
    reg_write(REG_STATUS, 16'hffff);
    reg_write(REG_PACKETS, 16'h1234);
    reg_write(8'h09, 16'hffff);
    reg_write(8'h60, 16'hffff);
    reg_write(8'hff, 16'hffff);
    reg_check(REG_INFO, {8'(EGRESS_CREDITS), 4'd0, 4'(rmw_depth)});
    reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
    reg_check(REG_PACKETS, 16'h0000);
    reg_check(8'h09, 16'h0000);
    reg_check(8'h3f, 16'h0000);
    reg_check(8'h60, 16'h0000);
    reg_check(8'h80, 16'h0000);
    reg_check(8'hff, 16'h0000);
    reg_write(REG_JOB_BASE + 8'd30, 16'hffff);
    reg_write(REG_JOB_BASE + 8'd31, 16'hffff);
    reg_check(REG_JOB_BASE + 8'd30, 16'h1f01);
    reg_check(REG_JOB_BASE + 8'd31, 16'hffff);
    reg_write(REG_JOB_BASE + 8'd30, 16'h0000);
    reg_check(REG_JOB_BASE + 8'd30, 16'h0000);
    // op 3 acts as a poll
    ring_frame(4'd0, OP_RESERVED, 8'h00, 16'h0000, status, data, lost);
    if (status != ST_IDLE) fail("reserved op not answered as a poll");
    case_end();

    // back-to-back frames: BUSY and retry
    case_begin("back_to_back");
    busy_mark = seen_busy;
    id1 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd3, 16'h1111);
    id2 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd5, 16'h2222);
    ring_wait(id1, status, data, lost);
    if (status != ST_ACCEPTED) fail("first of two frames not accepted");
    ring_wait(id2, status, data, lost);
    while (status != ST_ACCEPTED) begin
      ring_frame(4'd0, OP_WRITE, REG_JOB_BASE + 8'd5, 16'h2222, status, data, lost);
    end
    poll_idle(data);
    id1 = source.ring_send(4'd0, OP_READ, REG_JOB_BASE + 8'd3, 16'h0000);
    id2 = source.ring_send(4'd0, OP_POLL, 8'h00, 16'h0000);
    ring_wait(id1, status, data, lost);
    ring_wait(id2, status, data, lost);
    if (status != ST_BUSY) fail("poll right after a read was not BUSY");
    poll_idle(data);
    if (data != 16'h1111) fail($sformatf("read returned %h", data));
    id1 = source.ring_send(4'd0, OP_READ, REG_JOB_BASE + 8'd5, 16'h0000);
    id2 = source.ring_send(4'd0, OP_READ, REG_JOB_BASE + 8'd3, 16'h0000);
    ring_wait(id1, status, data, lost);
    ring_wait(id2, status, data, lost);
    poll_idle(data);
    if (data != 16'h2222) fail($sformatf("read returned %h", data));
    // the idle poll keeps the last read's data across a write
    reg_write(REG_JOB_BASE + 8'd9, 16'h9999);
    poll_idle(data);
    if (data != 16'h2222) fail($sformatf("idle poll after a write returned %h", data));
    if (seen_busy == busy_mark) fail("no BUSY was seen");
    case_end();

    // frames cut short by idle, header or reserved words have no effect
    case_begin("abandoned_frames");
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd11});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw(16'h0000);
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd11});
    source.ring_raw({WORD_HEADER, 4'd3, OP_POLL, 8'h00});
    source.ring_raw({WORD_BODY, 6'd0, 8'h12});
    source.ring_raw({WORD_BODY, 6'd0, 8'h34});
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd11});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw({WORD_RESERVED, 6'd0, 8'h55});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd11});
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd11});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw({WORD_HEADER, 4'd0, OP_READ, REG_INFO});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw(16'h0000);
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    source.ring_raw({WORD_BODY, 6'd0, 8'h44});
    // a cut poll still carries the high byte; reserved words pass as they are
    source.ring_raw({WORD_HEADER, 4'd0, OP_POLL, 8'h00});
    source.ring_raw({WORD_BODY, 6'd0, 8'h66});
    source.ring_raw({WORD_RESERVED, 14'h2a5c});
    source.ring_raw({WORD_RESERVED, 14'h15a3});
    source.ring_raw({WORD_HEADER, 4'd0, OP_RESERVED, 8'h00});
    source.ring_raw({WORD_BODY, 6'd0, 8'h77});
    source.ring_raw(16'h0000);
    wait_ring_cycles(30);
    reg_check(REG_JOB_BASE + 8'd11, 16'h0000);
    // a header that cuts a frame starts its own
    source.ring_raw({WORD_HEADER, 4'd0, OP_WRITE, REG_JOB_BASE + 8'd13});
    source.ring_raw({WORD_BODY, 6'd0, 8'h77});
    id1 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd13, 16'h1357);
    ring_wait(id1, status, data, lost);
    if (status != ST_ACCEPTED) fail("frame after a cut frame not accepted");
    poll_idle(data);
    reg_check(REG_JOB_BASE + 8'd13, 16'h1357);
    case_end();

    // reads and writes while packets flow
    case_begin("during_traffic");
    set_job(0, 1'b1, 1, 16'h0a0a);
    set_job(1, 1'b1, 4, 16'h0b0b);
    source.clear_versions();
    for (int p = 0; p < 400; p++) begin
      if (p % 5 == 4)
        source.send_packet(1, 30 + (p / 20) % 4, 1'b0, source.random_range(0, 3), source.make_payload(1));
      else
        source.send_packet(0, p % 6, 1'b0, 0, source.make_payload(0));
    end
    wait_cycles(30);
    reg_read(REG_PACKETS, data);
    reg_read(REG_STATUS, data);
    reg_write(REG_JOB_BASE + 8'd1, 16'ha0a0);
    reg_read(REG_MULTICASTS, data);
    reg_write(REG_JOB_BASE + 8'd10, 16'h0701);
    reg_write(REG_CONTROL, 16'h0001);
    reg_read(REG_PACKETS, data);
    reg_read(REG_UNICASTS, data);
    reg_write(REG_JOB_BASE + 8'd0, 16'h0000);
    reg_read(REG_ERRORS, data);
    reg_write(REG_JOB_BASE + 8'd0, 16'h0001);
    reg_read(REG_DUPLICATES, data);
    wait_drain();
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Slot release
  // ==========================================================================
  task automatic run_release();
    bit [15:0]   data;
    bit [1023:0] old_chunk;

    source.clear_versions();

    // the software order for changing a job, with retransmissions between the steps (review R1)
    case_begin("job_change_order");
    set_job(1, 1'b1, 4, 16'h0101);
    source.send_packet(1, 5, 1'b0, 0, source.make_payload(1));
    source.send_packet(1, 5, 1'b0, 1, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd2, {3'd0, 5'd3, 7'd0, 1'b0});
    source.send_packet(1, 5, 1'b0, 0, source.make_payload(1));
    source.send_packet(1, 5, 1'b0, 1, source.make_payload(1));
    wait_drain();
    release_slot(5);
    source.send_packet(1, 5, 1'b0, 1, source.make_payload(1));
    source.send_packet(2, 5, 1'b0, 0, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd5, 16'h0202);
    reg_write(REG_JOB_BASE + 8'd4, {3'd0, 5'd3, 7'd0, 1'b0});
    source.send_packet(1, 5, 1'b0, 0, source.make_payload(1));
    source.send_packet(2, 5, 1'b0, 0, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd4, {3'd0, 5'd3, 7'd0, 1'b1});
    source.send_packet(1, 5, 1'b0, 1, source.make_payload(1));
    for (int w = 0; w < 4; w++)
      source.send_packet(2, 5, 1'b0, w, source.make_payload(1));
    source.send_packet(2, 5, 1'b0, 2, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // lowering n follows the same order (review R1)
    case_begin("lower_workers");
    set_job(3, 1'b1, 8, 16'h0303);
    for (int w = 0; w < 6; w++)
      source.send_packet(3, 6, 1'b0, w, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd6, {3'd0, 5'd7, 7'd0, 1'b0});
    source.send_packet(3, 6, 1'b0, 6, source.make_payload(1));
    wait_drain();
    release_slot(6);
    source.send_packet(3, 6, 1'b0, 0, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd6, {3'd0, 5'd3, 7'd0, 1'b0});
    source.send_packet(3, 6, 1'b0, 1, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd6, {3'd0, 5'd3, 7'd0, 1'b1});
    for (int w = 0; w < 4; w++)
      source.send_packet(3, 6, 1'b0, w, source.make_payload(1));
    source.send_packet(3, 6, 1'b0, 5, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // a release races full-rate traffic to another slot (review R1)
    case_begin("release_other_slot");
    set_job(0, 1'b1, 1, 16'h0a0a);
    set_job(1, 1'b1, 4, 16'h0101);
    for (int i = 0; i < 4; i++) begin
      source.send_packet(1, 11, 1'b0, 0, source.make_payload(1));
      source.send_packet(1, 11, 1'b0, 1, source.make_payload(1));
      for (int p = 0; p < 60; p++)
        source.send_packet(0, 10, 1'(p % 2), 0, source.make_payload(0));
      wait_cycles(10 + 7 * i);
      release_slot(11);
      wait_drain();
      for (int w = 0; w < 4; w++)
        source.send_packet(1, 11, 1'b0, w, source.make_payload(1));
      wait_drain();
      release_slot(11);
    end
    read_counters();
    case_end();

    // a release of the slot that the traffic uses falls between two packets
    case_begin("release_same_slot");
    set_job(0, 1'b1, 1, 16'h0a0a);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 60; p++)
        source.send_packet(0, 12, 1'b0, 0, source.make_payload(0));
      wait_cycles(15 + 9 * i);
      release_slot(12);
      wait_drain();
    end
    read_counters();
    case_end();

    // release of every slot, alone and with the counters
    case_begin("release_every_slot");
    set_job(0, 1'b1, 1, 16'h0a0a);
    set_job(1, 1'b1, 4, 16'h0101);
    source.send_packet(1, 13, 1'b0, 0, source.make_payload(1));
    source.send_packet(1, 14, 1'b1, 2, source.make_payload(1));
    for (int p = 0; p < 60; p++)
      source.send_packet(0, 15, 1'b0, 0, source.make_payload(0));
    wait_cycles(20);
    reg_write(REG_CONTROL, 16'h0002);
    wait_drain();
    for (int w = 0; w < 4; w++) begin
      source.send_packet(1, 13, 1'b0, w, source.make_payload(1));
      source.send_packet(1, 14, 1'b1, w, source.make_payload(1));
    end
    wait_drain();
    read_counters();
    for (int p = 0; p < 40; p++)
      source.send_packet(0, 15, 1'b0, 0, source.make_payload(0));
    wait_cycles(20);
    reg_write(REG_CONTROL, 16'h0003);
    reg_read(REG_PACKETS, data);
    wait_drain();
    read_counters();
    case_end();

    // Each slot released in turn marks its own two copies stale and no
    // other. Every copy holds an open round when its slot is released, and a
    // duplicate sent after the last release must find every copy open.
    case_begin("release_each_slot");
    set_job(7, 1'b1, 2, 16'h0707);
    reg_write(REG_CONTROL, 16'h0002);
    for (int slot = 0; slot < 128; slot++)
      for (int v = 0; v < 2; v++)
        source.send_packet(7, slot, 1'(v), 0, source.make_payload(1));
    for (int slot = 0; slot < 128; slot++) begin
      for (int v = 0; v < 2; v++)
        source.send_packet(7, slot, 1'(v), 0, source.make_payload(1));
      wait_drain();
      release_slot(slot);
      for (int v = 0; v < 2; v++)
        source.send_packet(7, slot, 1'(v), 1, source.make_payload(1));
    end
    for (int slot = 0; slot < 128; slot++)
      for (int v = 0; v < 2; v++)
        source.send_packet(7, slot, 1'(v), 1, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // A job restarted without a release keeps its open copy, so the new
    // round sums the old chunk and the worker's new chunk is a duplicate.
    case_begin("restart_without_release");
    set_job(5, 1'b1, 3, 16'h0505);
    source.send_packet(5, 22, 1'b0, 0, source.make_payload(1));
    source.send_packet(5, 22, 1'b1, 1, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd10, {3'd0, 5'd2, 7'd0, 1'b0});
    reg_write(REG_JOB_BASE + 8'd11, 16'h0555);
    reg_write(REG_JOB_BASE + 8'd10, {3'd0, 5'd2, 7'd0, 1'b1});
    for (int w = 0; w < 3; w++)
      source.send_packet(5, 22, 1'b0, w, source.make_payload(1));
    source.send_packet(5, 22, 1'b1, 2, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // An enable set while a chunk of the old job is still in flight lets the
    // chunk open the released copy in the new job.
    case_begin("enable_with_chunk_in_flight");
    set_job(6, 1'b1, 2, 16'h0606);
    old_chunk = source.make_payload(1);
    source.send_packet(6, 23, 1'b0, 0, source.make_payload(1));
    wait_drain();
    reg_write(REG_JOB_BASE + 8'd12, {3'd0, 5'd1, 7'd0, 1'b0});
    release_slot(23);
    reg_write(REG_JOB_BASE + 8'd13, 16'h0666);
    reg_write(REG_JOB_BASE + 8'd12, {3'd0, 5'd1, 7'd0, 1'b1});
    source.send_packet(6, 23, 1'b0, 1, old_chunk);
    source.send_packet(6, 23, 1'b0, 0, source.make_payload(1), 4);
    source.send_packet(6, 23, 1'b0, 1, source.make_payload(1));
    wait_drain();
    read_counters();
    case_end();

    // a copy reused after release holds only the new round (review R10)
    case_begin("reuse_after_release");
    set_job(2, 1'b1, 2, 16'h0202);
    source.send_packet(2, 20, 1'b0, 0, source.fill_payload(32'hffffffff));
    wait_drain();
    release_slot(20);
    source.send_packet(2, 20, 1'b0, 0, source.fill_payload(32'h00000001));
    source.send_packet(2, 20, 1'b0, 1, source.fill_payload(32'h00000002), 12);
    source.send_packet(2, 21, 1'b0, 0, source.fill_payload(32'haaaaaaaa));
    source.send_packet(2, 21, 1'b0, 1, source.fill_payload(32'h55555555), 12);
    wait_drain();
    release_slot(21);
    source.send_packet(2, 21, 1'b0, 1, source.fill_payload(32'h00000003), 12);
    source.send_packet(2, 21, 1'b0, 0, source.fill_payload(32'h00000004), 12);
    source.send_packet(2, 21, 1'b0, 0, source.fill_payload(32'h00000005), 12);
    wait_drain();
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  task automatic traffic_mix(int packets);
    for (int p = 0; p < packets; p++) begin
      if (p % 3 == 2)
        source.send_packet(1, 30 + (p / 12) % 4, 1'b0, source.random_range(0, 3), source.make_payload(1), source.chance(80) ? 0 : 1);
      else
        source.send_packet(0, p % 8, 1'(source.random_range(0, 1)), 0, source.make_payload(0), source.chance(80) ? 0 : 1);
    end
  endtask

  task automatic setup_mix();
    set_job(0, 1'b1, 1, 16'h0a0a);
    set_job(1, 1'b1, 4, 16'h0b0b);
  endtask

  task automatic run_core_reset();
    bit [15:0] data;
    int        first;
    int        edge0;
    real       rate;
    int        applied;
    string     lost_offsets;

    source.clear_versions();

    // a core reset alone in mid-traffic; the parser goes on
    case_begin("core_mid_traffic");
    for (int i = 0; i < 3; i++) begin
      setup_mix();
      traffic_mix(120);
      wait_cycles(source.random_range(20, 150));
      core_reset_pulse(3 + source.random_range(0, 4));
      wait_core_running();
      wait_drain();
      read_counters();
    end
    case_end();

    // rst_n falls in the middle of a beat, at several points of the cycle (review R3)
    case_begin("reset_mid_beat");
    for (int i = 0; i < 4; i++) begin
      setup_mix();
      traffic_mix(40);
      wait_cycles(12 + i);
      #(clk_period_ns * (0.1 + 0.2 * real'(i)));
      core_pin_safe();
      rst_n = 1'b0;
      #(3.0 * clk_period_ns);
      core_pin_safe();
      rst_n = 1'b1;
      wait_core_running();
      wait_drain();
    end
    read_counters();
    case_end();

    // the ring passes frames during a core reset, and the access is applied after it
    case_begin("ring_during_core_reset");
    fork
      core_reset_pulse(80);
      begin
        int        id1;
        int        id2;
        bit [1:0]  status;
        bit        lost;
        wait_cycles(8);
        // the second write finds the first still open and must leave no trace
        id1 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd7, 16'h3333);
        id2 = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd9, 16'h4444);
        ring_wait(id1, status, data, lost);
        ring_wait(id2, status, data, lost);
        if (status != ST_BUSY)
          fail("a write during an open access was not refused");
        poll_idle(data);
        reg_read(REG_INFO, data);
      end
    join
    wait_core_running();
    reg_check(REG_JOB_BASE + 8'd7, 16'h3333);
    reg_check(REG_JOB_BASE + 8'd9, 16'h0000);
    case_end();

    // A write that opens during a core reset is taken only after the settle
    // count, so the packets of the first cycles still find the job cleared.
    case_begin("access_after_core_reset");
    first = seen_results;
    fork
      core_reset_pulse(80);
      begin
        wait (rst_n == 1'b0);
        wait_cycles(4);
        reg_write(REG_JOB_BASE + 8'd14, 16'h0001);
      end
      begin
        wait (rst_n == 1'b0);
        for (int p = 0; p < 24; p++)
          source.send_packet(7, 50, 1'b0, 0, source.make_payload(0));
      end
    join
    wait_core_running();
    wait_drain();
    if (seen_results == first)
      fail("the write during the core reset was never applied");
    read_counters();
    case_end();

    // a core reset with every credit spent, then full rate (review R2)
    case_begin("reset_credits_spent");
    setup_mix();
    tm_hold_all = 1'b1;
    for (int p = 0; p < 16; p++)
      source.send_packet(0, 40, 1'b0, 0, source.make_payload(0));
    wait_cycles(60);
    reg_check(REG_STATUS, 16'h0000);
    source.parser_queue.delete();
    core_reset_pulse(3);
    tm_hold_all = 1'b0;
    wait_core_running();
    reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
    setup_mix();
    first = accept_edges.size();
    for (int p = 0; p < 60; p++)
      source.send_packet(0, 41 + p % 4, 1'b0, 0, source.make_payload(0));
    wait_drain();
    rate = cycles_per_packet(first);
    if (rate > 2.0)
      fail($sformatf("%.3f cycles per packet after the reset", rate));
    case_end();

    // a core reset between the two beats of a result, then full rate (review R2)
    case_begin("reset_between_result_beats");
    setup_mix();
    first = accept_edges.size();
    source.send_packet(0, 42, 1'b0, 0, source.make_payload(0));
    while (accept_edges.size() == first)
      @(core_cycle_done);
    edge0 = accept_edges[first];
    while (cycle < edge0 + 2)
      @(core_cycle_done);
    core_reset_now(3);
    wait_core_running();
    if (core_reset_edge != edge0 + 6)
      fail($sformatf("reset reached the logic at edge %0d, not between the result beats", core_reset_edge - edge0));
    setup_mix();
    first = accept_edges.size();
    for (int p = 0; p < 60; p++)
      source.send_packet(0, 43 + p % 4, 1'b0, 0, source.make_payload(0));
    wait_drain();
    rate = cycles_per_packet(first);
    if (rate > 2.0)
      fail($sformatf("%.3f cycles per packet after the reset", rate));
    case_end();

    // a beat waits across the reset and goes in the first cycle after it
    case_begin("beat_after_core_reset");
    for (int i = 0; i < 3; i++) begin
      fork
        core_reset_pulse(3 + i);
        begin
          wait (rst_n == 1'b0);
          for (int p = 0; p < 6; p++)
            source.send_packet(0, 44, 1'b0, 0, source.make_payload(0));
        end
      join
      wait_core_running();
      if (first_transfer_after_reset != core_resume_edge + 1)
        fail($sformatf("first beat after the reset at edge %0d, logic runs from edge %0d",
                       first_transfer_after_reset, core_resume_edge));
      wait_drain();
    end
    read_counters();
    case_end();

    // resets of minimum length during traffic
    case_begin("core_minimum_length");
    for (int i = 0; i < 4; i++) begin
      setup_mix();
      traffic_mix(60);
      wait_cycles(source.random_range(10, 80));
      core_reset_pulse(3);
      wait_core_running();
      wait_drain();
    end
    setup_mix();
    traffic_mix(30);
    wait_drain();
    read_counters();
    case_end();

    // A core reset in each cycle of a register write (review R12). The write
    // lands before the reset, which clears it, after it, or both.
    case_begin("core_reset_in_access");
    applied = 0;
    lost_offsets = "";
    for (int k = 0; k < 40; k++) begin
      int decisions_before;
      int id;
      bit [1:0] status;
      bit lost;
      reg_write(REG_JOB_BASE + 8'd11, 16'h5000 + 16'(k));
      decisions_before = decisions;
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd11, 16'ha000 + 16'(k));
      wait_decision(decisions_before);
      wait_cycles(k);
      core_reset_now(3);
      ring_wait(id, status, data, lost);
      poll_idle(data);
      wait_core_running();
      reg_read(REG_JOB_BASE + 8'd11, data);
      if (data == 16'ha000 + 16'(k))
        applied++;
      else if (data == 16'h0000)
        lost_offsets = {lost_offsets, $sformatf(" %0d", k)};
      else
        fail($sformatf("write cut by a core reset at cycle %0d reads back %h", k, data));
    end
    $display("  write kept in %0d of 40 offsets, cleared by the reset at cycles%s", applied, lost_offsets);
    case_end();
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================
  task automatic run_ring_reset();
    bit [15:0] data;
    bit [1:0]  status;
    bit        lost;
    int        id;
    int        applied;

    source.clear_versions();

    // a ring reset alone leaves traffic running
    case_begin("ring_mid_traffic");
    setup_mix();
    for (int i = 0; i < 3; i++) begin
      traffic_mix(150);
      fork
        begin
          wait_cycles(source.random_range(10, 100));
          ring_reset_pulse(3 + source.random_range(0, 3));
        end
        begin
          for (int r = 0; r < 4; r++)
            reg_read(REG_PACKETS, data);
        end
      join
      wait_ring_running();
      poll_idle(data);
      wait_drain();
      read_counters();
    end
    case_end();

    // a ring reset cuts a write frame at each of its words
    case_begin("ring_reset_mid_frame");
    for (int step = 0; step < 24; step++) begin
      reg_write(REG_JOB_BASE + 8'd13, 16'h6000 + 16'(step));
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd13, 16'hb000 + 16'(step));
      @(ring_cycle_done);
      #(0.7 * real'(step));
      ring_reset_now(3);
      ring_wait(id, status, data, lost);
      wait_ring_running();
      poll_idle(data);
      reg_read(REG_JOB_BASE + 8'd13, data);
    end
    case_end();

    // a frame in the first ring cycle after the reset
    case_begin("frame_after_ring_reset");
    for (int i = 0; i < 3; i++) begin
      ring_reset_pulse(3);
      wait_ring_cycles(2);
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd15, 16'h7100 + 16'(i));
      ring_wait(id, status, data, lost);
      if (status != ST_ACCEPTED)
        fail("frame in the first ring cycle after the reset not accepted");
      if (ring_resume_edge < 0)
        fail("ring logic not running");
      poll_idle(data);
      reg_check(REG_JOB_BASE + 8'd15, 16'h7100 + 16'(i));
      // one cycle earlier the header is dropped and the body words have no effect
      ring_reset_pulse(3);
      wait_ring_cycles(1);
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd15, 16'h7200 + 16'(i));
      ring_wait(id, status, data, lost);
      if (status != ST_NONE || lost)
        fail("frame whose header met the ring reset was answered");
      poll_idle(data);
      reg_check(REG_JOB_BASE + 8'd15, 16'h7100 + 16'(i));
    end
    case_end();

    // the last read's data is cleared, so a poll after a ring reset is IDLE with data zero
    case_begin("poll_after_ring_reset");
    for (int i = 0; i < 3; i++) begin
      reg_read((i == 1) ? REG_JOB_BASE + 8'd15 : REG_INFO, data);
      if (data == 16'h0000)
        fail("the read before the ring reset returned zero");
      ring_reset_pulse(3 + i);
      wait_ring_running();
      ring_frame(4'd0, OP_POLL, 8'h00, 16'h5a5a, status, data, lost);
      if (status != ST_IDLE || data != 16'h0000)
        fail($sformatf("poll after a ring reset: status %0d data %h", status, data));
    end
    case_end();

    // a release abandoned by a ring reset, followed closely by the next one
    case_begin("release_after_abandoned_release");
    set_job(0, 1'b1, 1, 16'h0a0a);
    for (int k = 0; k < 12; k++) begin
      int decisions_before;
      for (int p = 0; p < 40; p++)
        source.send_packet(0, 24 + p % 2, 1'b0, 0, source.make_payload(0));
      wait_cycles(6);
      decisions_before = decisions;
      id = source.ring_send(4'd0, OP_WRITE, REG_RELEASE, 16'd24);
      wait_decision(decisions_before);
      wait_cycles(k);
      ring_reset_now(3);
      ring_wait(id, status, data, lost);
      wait_ring_running();
      release_slot(25);
      wait_drain();
    end
    read_counters();
    case_end();

    // A ring reset cuts a release at each point from its header to its
    // acknowledge under full-rate traffic, and the next release arrives in
    // the first ring cycle after the reset.
    case_begin("release_cut_at_each_offset");
    set_job(0, 1'b1, 1, 16'h0a0a);
    for (int step = 0; step < 50; step++) begin
      int next_id;
      for (int p = 0; p < 40; p++)
        source.send_packet(0, 26 + p % 2, 1'b0, 0, source.make_payload(0));
      wait_cycles(6);
      @(ring_cycle_done);
      id = source.ring_send(4'd0, OP_WRITE, REG_RELEASE, 16'd26);
      #(1.0 + 0.5 * real'(step));
      ring_reset_now(3);
      wait_ring_cycles(2);
      next_id = source.ring_send(4'd0, OP_WRITE, REG_RELEASE, 16'd27);
      ring_wait(id, status, data, lost);
      ring_wait(next_id, status, data, lost);
      if (status != ST_ACCEPTED)
        release_slot(27);
      poll_idle(data);
      wait_drain();
    end
    read_counters();
    case_end();

    // ring resets of minimum length among frames and traffic
    case_begin("ring_minimum_length");
    setup_mix();
    traffic_mix(200);
    for (int i = 0; i < 4; i++) begin
      fork
        ring_reset_pulse(3);
        begin
          reg_write(REG_JOB_BASE + 8'd17, 16'h1100 + 16'(i));
          reg_read(REG_JOB_BASE + 8'd17, data);
        end
      join
      wait_ring_running();
      poll_idle(data);
    end
    wait_drain();
    read_counters();
    case_end();

    // a ring reset in each cycle of a register write (review R12)
    case_begin("ring_reset_in_access");
    applied = 0;
    for (int k = 0; k < 44; k++) begin
      int decisions_before;
      reg_write(REG_JOB_BASE + 8'd19, 16'h5100 + 16'(k));
      decisions_before = decisions;
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd19, 16'ha100 + 16'(k));
      wait_decision(decisions_before);
      wait_cycles(k);
      ring_reset_now(3);
      ring_wait(id, status, data, lost);
      wait_ring_running();
      poll_idle(data);
      reg_read(REG_JOB_BASE + 8'd19, data);
      if (data == 16'ha100 + 16'(k))
        applied++;
    end
    $display("  write applied in %0d of 44 offsets", applied);
    case_end();
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================
  task automatic run_resets();
    bit [15:0] data;
    bit [1:0]  status;
    bit        lost;
    int        id;

    source.clear_versions();

    // together at minimum length from a random state of traffic and ring
    case_begin("both_minimum_length");
    for (int i = 0; i < 6; i++) begin
      setup_mix();
      traffic_mix(source.random_range(40, 120));
      fork
        begin
          wait_cycles(source.random_range(5, 120));
          both_reset_pulse(3, 3);
        end
        begin
          reg_write(REG_JOB_BASE + 8'd20, 16'(source.random_word()));
          reg_read(REG_PACKETS, data);
        end
      join
      wait_core_running();
      wait_ring_running();
      poll_idle(data);
      wait_drain();
      setup_mix();
      traffic_mix(30);
      wait_drain();
      read_counters();
    end
    case_end();

    // in either order, overlapping or apart
    case_begin("both_in_order");
    for (int i = 0; i < 4; i++) begin
      setup_mix();
      traffic_mix(100);
      wait_cycles(20);
      fork
        if (i % 2 == 0) core_reset_pulse(3 + 4 * i);
        else            ring_reset_pulse(3 + i);
        begin
          wait_cycles(source.random_range(0, 12));
          if (i % 2 == 0) ring_reset_pulse(3);
          else            core_reset_pulse(3);
        end
        reg_write(REG_JOB_BASE + 8'd21, 16'(source.random_word()));
      join
      wait_core_running();
      wait_ring_running();
      poll_idle(data);
      wait_drain();
      setup_mix();
      traffic_mix(30);
      wait_drain();
      read_counters();
    end
    case_end();

    // both resets in each cycle of a register write (review R12)
    case_begin("both_in_access");
    for (int k = 0; k < 40; k++) begin
      int decisions_before;
      reg_write(REG_JOB_BASE + 8'd23, 16'h5200 + 16'(k));
      decisions_before = decisions;
      id = source.ring_send(4'd0, OP_WRITE, REG_JOB_BASE + 8'd23, 16'ha200 + 16'(k));
      wait_decision(decisions_before);
      wait_cycles(k);
      both_reset_now(3, 3);
      ring_wait(id, status, data, lost);
      wait_core_running();
      wait_ring_running();
      poll_idle(data);
      reg_read(REG_JOB_BASE + 8'd23, data);
    end
    case_end();
  endtask

  // ==========================================================================
  // Random traffic, register accesses and resets
  // ==========================================================================
  int workers [4];

  task automatic random_setup();
    for (int j = 0; j < 4; j++) begin
      workers[j] = source.chance(30) ? 1 : source.random_range(2, 6);
      set_job(j, source.chance(90), workers[j], 16'(source.random_word()));
    end
  endtask

  task automatic run_random();
    bit [15:0] data;

    source.clear_versions();
    case_begin("random");
    random_setup();
    for (int step = 0; step < 60; step++) begin
      int action;
      action = source.random_range(0, 99);
      if (action < 45) begin
        int count;
        count = source.random_range(10, 40);
        for (int p = 0; p < count; p++) begin
          int job;
          job = source.random_range(0, 4);
          if (source.chance(4))
            source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, source.random_range(0, 2));
          else if (source.chance(3)) begin
            source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b0, 0);
            repeat (source.random_range(1, 3)) source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b0, source.random_range(0, 1));
            source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, 0);
          end else
            source.send_packet(job, 110 + source.random_range(0, 7), 1'(source.random_range(0, 1)),
                        source.random_range(0, (job < 4 ? workers[job] : 2) - (source.chance(90) ? 1 : 0)),
                        source.make_payload(source.random_range(0, 2)), source.chance(75) ? 0 : source.random_range(1, 2),
                        source.chance(85) ? 0 : source.random_range(1, 2));
        end
        wait_cycles(source.random_range(0, 40));
      end else if (action < 65) begin
        bit [7:0] address;
        case (source.random_range(0, 3))
          0:       address = 8'(source.random_range(0, 8));
          1:       address = REG_JOB_BASE + 8'(source.random_range(0, 31));
          2:       address = 8'(source.random_word());
          default: address = REG_STATUS;
        endcase
        reg_read(address, data);
      end else if (action < 75) begin
        int job;
        job = source.random_range(0, 3);
        if (source.chance(50))
          reg_write(REG_JOB_BASE + 8'(2 * job + 1), 16'(source.random_word()));
        else begin
          workers[job] = source.random_range(1, 6);
          reg_write(REG_JOB_BASE + 8'(2 * job), {3'd0, 5'(workers[job] - 1), 7'd0, source.chance(85)});
        end
      end else if (action < 81) begin
        release_slot(110 + source.random_range(0, 7));
      end else if (action < 86) begin
        reg_write(REG_CONTROL, 16'h0001);
        reg_read(REG_PACKETS, data);
      end else if (action < 91) begin
        tm_latency_min = source.random_range(1, 4);
        tm_latency_max = tm_latency_min + source.random_range(0, 6);
      end else if (action < 94) begin
        core_reset_pulse(3 + source.random_range(0, 5));
        wait_core_running();
        random_setup();
      end else if (action < 97) begin
        ring_reset_pulse(3 + source.random_range(0, 2));
        wait_ring_running();
        poll_idle(data);
      end else begin
        both_reset_pulse(3, 3);
        wait_core_running();
        wait_ring_running();
        poll_idle(data);
        random_setup();
      end
    end
    wait_drain();
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Counters at their limit
  // ==========================================================================
  task automatic run_counters();
    bit [1023:0] payload;
    bit [15:0]   data;

    // A rule error and a malformed packet counted in one cycle count two.
    // One-beat packets right behind each dropped packet cover its decision.
    case_begin("two_errors_one_cycle");
    reg_write(REG_CONTROL, 16'h0001);
    for (int i = 0; i < 4; i++) begin
      source.send_packet(9, 51, 1'b0, 0, source.make_payload(1), 8);
      for (int m = 0; m < 6; m++)
        source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1,
                         (m == 0) ? i : 0);
    end
    wait_drain();
    reg_check(REG_ERRORS, 16'd28);
    reg_check(REG_PACKETS, 16'd4);
    case_end();

    // A clear in the same cycle as an event leaves the counter at zero.
    // One-beat packets on every cycle make ERRORS count at every edge while
    // the clear lands, and packets at full rate move the other counters.
    case_begin("clear_with_events");
    set_job(1, 1'b1, 1, 16'h0101);
    set_job(4, 1'b1, 2, 16'h0404);
    for (int trial = 0; trial < 4; trial++) begin
      for (int m = 0; m < 300; m++)
        source.push_beat(source.random_wide(), {source.random_word(), source.random_word()}, 1'b1, 0);
      wait_cycles(30 + 5 * trial);
      reg_write(REG_CONTROL, 16'h0001);
      wait_drain();
      reg_read(REG_ERRORS, data);
      if (data == 16'h0000 || data >= 16'd300)
        fail($sformatf("ERRORS reads %0d after a clear inside 300 malformed packets", data));
      for (int p = 0; p < 160; p++)
        case (p % 4)
          0:       source.send_packet(1, 52, 1'b0, 0, source.make_payload(1));
          1:       source.send_packet(4, 53, 1'b0, 0, source.make_payload(1));
          2:       source.send_packet(9, 54, 1'b0, 0, source.make_payload(1));
          default: source.send_packet(1, 55, 1'(p % 8 == 3), 0, source.make_payload(1));
        endcase
      wait_cycles(40 + 3 * trial);
      reg_write(REG_CONTROL, 16'h0001);
      wait_drain();
      read_counters();
    end
    case_end();

    case_begin("counter_limits");
    set_job(1, 1'b1, 1, 16'h0101);
    reg_write(REG_CONTROL, 16'h0001);
    payload = source.make_payload(1);

    // one multicast, then unicasts of the complete copy
    for (int p = 0; p < 65540; p++)
      source.send_packet(1, 50, 1'b0, 0, payload);
    wait_drain();
    reg_check(REG_PACKETS, 16'hffff);
    reg_check(REG_UNICASTS, 16'hffff);
    reg_check(REG_MULTICASTS, 16'h0001);

    reg_write(REG_CONTROL, 16'h0001);
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // A reset in each cycle of the register handshake
  // ==========================================================================
  // The request of a frame queued just after a ring edge rises at the third
  // ring edge after it. Each sweep moves the reset pin in steps shorter than
  // either clock period, from before the frame arrives to past the end of the
  // handshake, so that the synchronized reset meets every cycle of the access
  // on both sides of the crossing. The frame is queued a few ring cycles
  // after the sweep's reference edge, so that the pin can fall before it.
  localparam int HANDSHAKE_STEPS = 40;

  function automatic real request_rise_ns();
    return 3.0 * RING_PERIOD_NS - DRIVE_NS;
  endfunction

  function automatic int sweep_lead(real pin_to_reset_ns);
    return 3 + int'($ceil(pin_to_reset_ns / RING_PERIOD_NS));
  endfunction

  // from the reference edge, a pin whose reset reaches the logic two ring
  // cycles before the request rises, then later in equal steps
  function automatic real sweep_delay_ns(int step, real pin_to_reset_ns, real span_ns);
    return real'(sweep_lead(pin_to_reset_ns)) * RING_PERIOD_NS + request_rise_ns() - pin_to_reset_ns
           - 2.0 * RING_PERIOD_NS + span_ns * real'(step) / real'(HANDSHAKE_STEPS);
  endfunction

  task automatic send_access_after_lead(int lead, bit read, bit [7:0] address, bit [15:0] data, output int id);
    wait_ring_cycles(lead);
    if (read)
      id = source.ring_send(4'd0, OP_READ, address, 16'h0000);
    else
      id = source.ring_send(4'd0, OP_WRITE, address, data);
  endtask

  task automatic core_reset_in_handshake(bit read);
    bit [1:0]  status;
    bit [15:0] data;
    bit        lost;
    bit [7:0]  address;
    bit [15:0] value;
    int        id;
    int        kept;
    int        cleared;
    real       pin_to_reset;
    real       span;

    address      = REG_JOB_BASE + 8'd25;
    pin_to_reset = 3.5 * clk_period_ns;
    span         = 8.0 * RING_PERIOD_NS + 6.0 * clk_period_ns;
    kept         = 0;
    cleared      = 0;
    for (int step = 0; step < HANDSHAKE_STEPS; step++) begin
      value = 16'h5300 + 16'(step);
      reg_write(address, value);
      @(ring_cycle_done);
      fork
        send_access_after_lead(sweep_lead(pin_to_reset), read, address, 16'ha300 + 16'(step), id);
        begin
          #(sweep_delay_ns(step, pin_to_reset, span));
          core_pin_safe();
          rst_n = 1'b0;
          #(3.0 * clk_period_ns);
          core_pin_safe();
          rst_n = 1'b1;
        end
      join
      ring_wait(id, status, data, lost);
      poll_idle(data);
      wait_core_running();

      // a read gives the value before the reset or the cleared one
      if (read) begin
        if (status == ST_ACCEPTED && data != value && data != 16'h0000)
          fail($sformatf("read cut by a core reset at step %0d returned %h", step, data));
      end
      reg_read(address, data);
      if (!read) begin
        if (data == 16'ha300 + 16'(step))
          kept++;
        else if (data == 16'h0000)
          cleared++;
        else
          fail($sformatf("write cut by a core reset at step %0d reads back %h", step, data));
      end
    end
    if (!read) begin
      $display("  write kept in %0d of %0d steps, cleared in %0d", kept, HANDSHAKE_STEPS, cleared);
      if (kept == 0 || cleared == 0)
        fail("the sweep did not reach both sides of the write");
    end
  endtask

  task automatic ring_reset_in_handshake(bit read);
    bit [1:0]  status;
    bit [1:0]  next_status;
    bit [15:0] data;
    bit        lost;
    bit [7:0]  address;
    bit [7:0]  next_address;
    bit [15:0] value;
    bit [15:0] next_value;
    int        id;
    int        next_id;
    int        applied;
    int        abandoned;
    real       pin_to_reset;
    real       span;

    address      = REG_JOB_BASE + 8'd27;
    next_address = REG_JOB_BASE + 8'd29;
    pin_to_reset = 3.5 * RING_PERIOD_NS;
    span         = 10.0 * RING_PERIOD_NS + 4.0 * clk_period_ns;
    applied      = 0;
    abandoned    = 0;
    for (int step = 0; step < HANDSHAKE_STEPS; step++) begin
      value      = 16'h5400 + 16'(step);
      next_value = 16'ha500 + 16'(step);
      reg_write(address, value);
      if (read)
        reg_read(REG_INFO, data);
      @(ring_cycle_done);
      fork
        send_access_after_lead(sweep_lead(pin_to_reset), read, address, 16'ha400 + 16'(step), id);
        begin
          #(sweep_delay_ns(step, pin_to_reset, span));
          ring_reset_now(3);
        end
      join

      // The next access comes in the first ring cycle after the reset. A late
      // acknowledge of the cut access must not answer it.
      wait_ring_cycles(2);
      if (read)
        next_id = source.ring_send(4'd0, OP_READ, REG_INFO, 16'h0000);
      else
        next_id = source.ring_send(4'd0, OP_WRITE, next_address, next_value);
      ring_wait(id, status, data, lost);
      ring_wait(next_id, next_status, data, lost);
      wait_ring_running();

      // the last read's data is gone unless the next read has replaced it
      poll_idle(data);
      if (read && next_status == ST_ACCEPTED) begin
        if (data != {8'(EGRESS_CREDITS), 4'd0, 4'(rmw_depth)})
          fail($sformatf("read after a ring reset at step %0d returned %h", step, data));
      end else if (data != 16'h0000) begin
        fail($sformatf("idle poll after a ring reset at step %0d returned %h", step, data));
      end
      if (!read) begin
        if (next_status != ST_ACCEPTED)
          reg_write(next_address, next_value);
        reg_check(next_address, next_value);
      end

      reg_read(address, data);
      if (!read) begin
        if (data == 16'ha400 + 16'(step))
          applied++;
        else if (data == value)
          abandoned++;
        else
          fail($sformatf("write cut by a ring reset at step %0d reads back %h", step, data));
      end else if (data != value) begin
        fail($sformatf("register %h reads %h after a read cut by a ring reset", address, data));
      end
    end
    if (!read) begin
      $display("  write applied in %0d of %0d steps, abandoned in %0d", applied, HANDSHAKE_STEPS, abandoned);
      if (applied == 0 || abandoned == 0)
        fail("the sweep did not reach both sides of the write");
    end
  endtask

  task automatic run_handshake();
    case_begin("core_reset_in_handshake_write");
    core_reset_in_handshake(1'b0);
    case_end();

    case_begin("core_reset_in_handshake_read");
    core_reset_in_handshake(1'b1);
    case_end();

    case_begin("ring_reset_in_handshake_write");
    ring_reset_in_handshake(1'b0);
    case_end();

    case_begin("ring_reset_in_handshake_read");
    ring_reset_in_handshake(1'b1);
    case_end();
  endtask

  // ==========================================================================
  // Release stall at the slow end of the core clock range
  // ==========================================================================
  // A ring reset abandons a release that the core has raised, while full-rate
  // traffic keeps the release waiting for a free packet slot. The next
  // release arrives in the first ring cycle after the reset. With the core
  // clock near the ring clock it is captured while the first release still
  // waits, and stalls behind it. The second release must land once, before
  // the poll sees it done; the first may land once or not at all.
  localparam int STALL_STEPS = 96;

  task automatic run_ring_stall();
    bit [1:0]  status;
    bit [15:0] data;
    bit        lost;
    int        id;
    int        next_id;
    int        accepted;
    real       delay;

    source.clear_versions();
    case_begin("release_stall");
    set_job(0, 1'b1, 1, 16'h0a0a);
    accepted = 0;
    for (int step = 0; step < STALL_STEPS; step++) begin
      for (int p = 0; p < 32; p++)
        source.send_packet(0, 62 + p % 2, 1'b0, 0, source.make_payload(0));
      wait_cycles(4 + step % 2);
      @(ring_cycle_done);
      id = source.ring_send(4'd0, OP_WRITE, REG_RELEASE, 16'd62);

      // the pin falls from 2.5 ring cycles before the request to 4.5 after it
      delay = request_rise_ns() - 2.5 * RING_PERIOD_NS + 7.0 * RING_PERIOD_NS * real'(step / 2) / real'(STALL_STEPS / 2);
      #(delay);
      ring_reset_now(3);
      wait_ring_cycles(2);
      next_id = source.ring_send(4'd0, OP_WRITE, REG_RELEASE, 16'd63);
      ring_wait(id, status, data, lost);
      ring_wait(next_id, status, data, lost);
      if (status == ST_ACCEPTED)
        accepted++;
      else
        release_slot(63);
      poll_idle(data);

      // packets after the poll see the second release
      source.send_packet(0, 63, 1'b0, 0, source.make_payload(0));
      source.send_packet(0, 63, 1'b1, 0, source.make_payload(0));
      source.send_packet(0, 62, 1'b0, 0, source.make_payload(0));
      wait_drain();
    end
    $display("  release after the reset accepted at once in %0d of %0d steps", accepted, STALL_STEPS);
    if (accepted == 0)
      fail("no release arrived in the first ring cycle after the reset");
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // Power-up reset from a random state
  // ==========================================================================
  // The run sets every register and macro word to a random value at time 0
  // (+verilator+rand+reset+2). Outputs are registers, so an all-zero start
  // shows that the option was lost.
  bit start_random;

  task automatic run_random_start();
    source.clear_versions();
    case_begin("random_start");
    if (!start_random)
      fail("the slice did not start from a random state; the run needs +verilator+rand+reset+2");

    // every register reads its reset value
    reg_check(REG_STATUS, 16'(EGRESS_CREDITS));
    for (int a = REG_PACKETS; a <= REG_UNICASTS; a++)
      reg_check(8'(a), 16'h0000);
    for (int a = 0; a < 32; a++)
      reg_check(REG_JOB_BASE + 8'(a), 16'h0000);

    // every copy is stale, so a packet of a one-worker job returns its own payload
    set_job(0, 1'b1, 1, 16'h0a0a);
    for (int slot = 0; slot < SLOTS; slot++) begin
      source.send_packet(0, slot, 1'b0, 0, source.make_payload(0));
      source.send_packet(0, slot, 1'b1, 0, source.make_payload(2));
    end
    wait_drain();
    read_counters();
    case_end();
  endtask

  // ==========================================================================
  // RMW_DEPTH as the slice reports it
  // ==========================================================================
  task automatic read_info();
    bit [15:0] data;
    case_begin("info");
    reg_read(REG_INFO, data);
    if (data[15:8] != 8'(EGRESS_CREDITS) || data[7:4] != 4'd0 ||
        data[3:0] < 4'(RMW_DEPTH_MIN) || data[3:0] > 4'(RMW_DEPTH_MAX))
      fail($sformatf("INFO reads %h", data));
    else
      agg_ref_model::rmw_depth = int'(data[3:0]);
    $display("  INFO %h, RMW_DEPTH %0d", data, rmw_depth);
    case_end();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "slots":        run_slots();
      "ingress":      run_ingress();
      "credits":      run_credits();
      "ring":         run_ring();
      "release":      run_release();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "resets":       run_resets();
      "random":       run_random();
      "counters":     run_counters();
      "handshake":    run_handshake();
      "ring_stall":   run_ring_stall();
      "random_start": run_random_start();
      default: begin
        case_begin("unknown");
        fail($sformatf("unknown test %s", test_name));
        case_end();
      end
    endcase
  endtask

  // A run may name several tests, separated by commas. Each later test
  // starts from both resets at their minimum length and takes the run's seed
  // plus its place in the list, as it would in a run of its own.
  task automatic run_tests();
    string      names[$];
    int         start;
    agg_source  next;

    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      if (i > 0) begin
        tm_configure(3, 3, 0);
        tm_hold_all     = 1'b0;
        parser_withdraw = 1'b0;
        both_reset_pulse(3, 3);
        wait_core_running();
        wait_ring_running();
        wait_ring_cycles(2);
        next            = new(seed + i);
        next.next_frame = source.next_frame;
        next.frames     = source.frames;
        source          = next;
      end
      test_name = names[i];
      run_test();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int clk_ps;

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    in_valid   = 1'b0;
    in_data    = '0;
    in_last    = 1'b0;
    in_header  = '0;
    out_credit = 1'b0;
    ring_in    = '0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    source = new(seed);

    clk_ps        = int'(period_ns * 1000.0);
    clk_high_ns   = real'(clk_ps / 2) / 1000.0;
    clk_low_ns    = real'(clk_ps - clk_ps / 2) / 1000.0;
    clk_period_ns = real'(clk_ps) / 1000.0;

    // the ring clock's phase against clk differs from seed to seed
    ring_phase_ns = 1.357 + 0.311 * real'(seed % 7);

    scoreboard = new();
    init_state();

    // the state that the slice starts from, seen at its register outputs
    start_random = ring_out != 16'h0000 || out_data != '0 || out_desc != '0 || scan_out != 8'h00;
    clocks_ready = 1'b1;

    // both resets at their minimum length from power-up
    fork
      begin
        #(3.0 * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(3.0 * RING_PERIOD_NS);
        ring_rst_n = 1'b1;
      end
    join
    wait_core_running();
    wait_ring_running();
    wait_ring_cycles(2);

    read_info();
    run_tests();

    wait_cycles(20);
    finish_run();
  end

  function automatic void init_state();
    cycle = 0;
    sync1 = 1'b0; sync2 = 1'b0; sync3 = 1'b0; sync3_before = 1'b0;
    logic_reset_last = 1'b1;
    core_resume_edge = -1;
    core_reset_edge = 0;
    core_checking = 1'b0;
    framing = FRAME_FIRST;
    held_header = '0;
    held_beat = '0;
    held_first_edge = 0;
    phase_known = 1'b0;
    phase = 0;
    parser_withdraw = 1'b0;
    beat_transferred = 1'b0;
    scan_noise = 8'h5a;
    first_transfer_after_reset = -1;
    tm_configure(3, 3, 0);
    tm_hold_all = 1'b0;
    tm_reset();
    seen_beats_in = 0; seen_packets = 0; seen_malformed = 0; seen_results = 0;
    seen_multicasts = 0; seen_unicasts = 0; seen_saturated = 0; seen_phase_waits = 0;
    seen_credit_limited = 0; seen_credit_coincide = 0;
    ring_cycle = 0;
    ring_sync1 = 1'b0; ring_sync2 = 1'b0; ring_sync3 = 1'b0; ring_sync3_before = 1'b0;
    ring_resume_edge = -1;
    ring_checking = 1'b0;
    drive_frame = 0; drive_position = -1;
    return_frame = 0; return_position = -1;
    next_command = 0;
    command_finished = 0;
    node_position = 0; node_hop_zero = 1'b0; node_op = OP_POLL; node_address = '0; node_body1 = '0;
    ring_expect_none();
    body1_returned = '0;
    access_idle_sure = 1'b1;
    access_sure_until = -1;
    decisions = 0;
    seen_accepted = 0; seen_busy = 0; seen_idle = 0; seen_no_target = 0;
    cases_run = 0;
    last_clk_posedge = 0.0;
    last_ring_posedge = 0.0;
    ring_pre_in = '0; ring_pre_out = '0; ring_post_out = '0;
  endfunction

  task automatic finish_run();
    string failed;
    failed = "";
    foreach (failed_cases[i])
      failed = {failed, " ", failed_cases[i]};
    $display("SUMMARY test %s seed %0d: %0d checks, %0d cases, %0d ingress beats, %0d packets, %0d malformed, %0d results (%0d multicast, %0d unicast, %0d saturated), %0d ring frames (%0d accepted, %0d busy, %0d idle, %0d for other nodes), %0d histories at most, %0d errors",
             test_list, seed, scoreboard.checks, cases_run, seen_beats_in, seen_packets, seen_malformed,
             seen_results, seen_multicasts, seen_unicasts, seen_saturated, source.frames, seen_accepted,
             seen_busy, seen_idle, seen_no_target, scoreboard.max_histories, scoreboard.errors);
    if (failed_cases.size() > 0)
      $display("FAILED CASES:%s", failed);
    if (scoreboard.errors == 0 && failed_cases.size() == 0 && cases_run > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_ready);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    scoreboard.fail($sformatf("watchdog after %.0f us", watchdog_us));
    failed_cases.push_back({case_name, " (watchdog)"});
    finish_run();
  end

endmodule
