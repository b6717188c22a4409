// ============================================================================
// agg_scoreboard.sv    scoreboard of the aggregation slice testbench
// ============================================================================

`timescale 1ns/1ps

package agg_scoreboard;

  import agg_ref_model::*;

  localparam int EV_TENTATIVE = 0;
  localparam int EV_OPEN      = 1;
  localparam int EV_CLOSING   = 2;

  // A register write reaches the core through synchronizers, so its exact
  // edge is unknown. The scoreboard keeps one history for every place in the
  // packet order where the write may have landed and drops a history as soon
  // as the ports contradict it.
  localparam int FINALIZE_DELAY   = 12;
  localparam int ABANDON_DELAY    = 60;
  localparam int READ_LOOKBACK    = 12;
  localparam int CORE_SETTLE      = 15;
  localparam int MAX_HISTORIES    = 200;
  localparam int PRINTED_PER_CASE = 3;

  typedef struct {
    reg_event_t e;
    int         state;
    int         closed_at;
    int         finalize_at;
    bit         optional;
  } open_event_t;

  typedef struct {
    int          edge0;
    int          first_edge;
    bit          malformed;
    bit [63:0]   header;
    bit [1023:0] payload;
  } queued_packet_t;

  class agg_scoreboard;

    agg_ref_state   histories[$];
    open_event_t    events[$];
    queued_packet_t queued[$];
    int             next_event_id;
    int             access_ids[$];
    bit [1:0]       access_op;
    int             access_cycle;

    // open register read: 0 none, 1 decided, 2 accepted
    int             read_state;
    bit [7:0]       read_address;
    int             read_cycle;
    bit [7:0]       decided_address;
    int             decided_cycle;
    bit             last_read_known;
    bit [15:0]      last_read;

    int             release_until;
    int             access_edge;
    int             cycle;
    int             errors;
    int             case_errors;
    longint         checks;
    int             forks;
    int             max_histories;
    string          case_name;

    function new();
      agg_ref_state fresh;
      fresh = new();
      histories.push_back(fresh);
      next_event_id   = 1;
      read_state      = 0;
      last_read_known = 0;
      last_read       = '0;
      release_until   = -1;
      access_edge     = 0;
      cycle           = 0;
      errors          = 0;
      case_errors     = 0;
      checks          = 0;
      forks           = 0;
      max_histories   = 1;
      case_name       = "start";
      access_op       = OP_POLL;
      access_cycle    = 0;
      read_address    = '0;
      read_cycle      = 0;
      decided_address = '0;
      decided_cycle   = 0;
    endfunction

    function void fail(string message);
      errors++;
      case_errors++;
      if (case_errors <= PRINTED_PER_CASE)
        $display("ERROR cycle %0d [%s] %s", cycle, case_name, message);
    endfunction

    function void begin_case(string name);
      case_name   = name;
      case_errors = 0;
    endfunction

    // a clean state after both resets, when a failed case has left the histories wrong
    function void resync();
      agg_ref_state fresh;
      fresh = new();
      histories.delete();
      histories.push_back(fresh);
      events.delete();
      queued.delete();
      access_ids.delete();
      read_state      = 0;
      last_read_known = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Histories
    // ------------------------------------------------------------------------
    function void dedupe();
      for (int i = 0; i < histories.size(); i++)
        for (int j = histories.size() - 1; j > i; j--)
          if (histories[i].same_as(histories[j])) begin
            histories[i].merge_reads(histories[j]);
            histories.delete(j);
          end
      if (histories.size() > max_histories)
        max_histories = histories.size();
      if (histories.size() > MAX_HISTORIES) begin
        fail($sformatf("testbench limit: %0d open histories", histories.size()));
        while (histories.size() > MAX_HISTORIES)
          void'(histories.pop_back());
      end
    endfunction

    function bit older_pending(agg_ref_state h, int id);
      foreach (h.pending[i])
        if (h.pending[i] < id) return 1;
      return 0;
    endfunction

    // the write may land before the next packet
    function void split(open_event_t ev);
      int count;
      count = histories.size();
      for (int i = 0; i < count; i++)
        if (histories[i].is_pending(ev.e.id) && !older_pending(histories[i], ev.e.id)) begin
          agg_ref_state other;
          other = histories[i].copy();
          other.apply(ev.e);
          histories.push_back(other);
          forks++;
        end
    endfunction

    // the write has landed by now, or for an abandoned access, never will
    function void resolve(int index);
      open_event_t ev;
      int count;
      ev    = events[index];
      count = histories.size();
      for (int i = 0; i < count; i++)
        if (histories[i].is_pending(ev.e.id)) begin
          if (ev.optional) begin
            agg_ref_state other;
            other = histories[i].copy();
            other.apply(ev.e);
            histories.push_back(other);
            histories[i].drop_pending(ev.e.id);
          end else begin
            histories[i].apply(ev.e);
          end
        end
      if (ev.e.kind == EV_RELEASE || ev.e.kind == EV_RELEASE_ALL)
        release_until = cycle + 4;
      events.delete(index);
      dedupe();
    endfunction

    function void cancel(int id);
      agg_ref_state keep[$];
      foreach (histories[i])
        if (histories[i].is_pending(id)) begin
          histories[i].drop_pending(id);
          keep.push_back(histories[i]);
        end
      histories = keep;
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i].e.id == id) events.delete(i);
      dedupe();
    endfunction

    // A packet whose second beat comes before the core takes accesses again
    // after a core reset cannot see one.
    function void fork_point(int first_edge, int edge0);
      int i;
      i = 0;
      while (i < events.size()) begin
        if (events[i].state == EV_CLOSING && first_edge > events[i].closed_at + 1) begin
          resolve(i);
        end else begin
          if (edge0 >= access_edge)
            split(events[i]);
          i++;
        end
      end
    endfunction

    function bit release_possible();
      foreach (events[i])
        if (events[i].e.kind == EV_RELEASE || events[i].e.kind == EV_RELEASE_ALL) return 1;
      return cycle <= release_until;
    endfunction

    // A write whose access has returned to idle has landed in the slice,
    // though its place among the packets is still open. A read taken after
    // it may therefore show it. With a slow core the read can come before
    // the write is resolved, and a core reset then drops the write.
    function void collect_landed(agg_ref_state h);
      bit [15:0] value;
      bit        landed;
      value  = '0;
      landed = 1'b0;
      if (read_address >= REG_JOB_BASE && read_address < REG_JOB_BASE + 8'(2 * JOBS))
        value = h.job_register(read_address);
      foreach (events[i])
        if (events[i].state == EV_CLOSING && h.is_pending(events[i].e.id)) begin
          reg_event_t e;
          e = events[i].e;
          if (h.is_counter(read_address) && e.kind == EV_CLEAR) begin
            landed = 1'b1;
            value  = '0;
          end else if (read_address >= REG_JOB_BASE && int'(read_address - REG_JOB_BASE) / 2 == e.index) begin
            if (read_address[0] && e.kind == EV_JOB_GROUP) begin
              landed = 1'b1;
              value  = e.value;
            end else if (!read_address[0] && e.kind == EV_JOB_CONFIG) begin
              landed      = 1'b1;
              value       = '0;
              value[0]    = e.value[0];
              value[12:8] = e.value[12:8];
            end
          end
        end
      if (landed)
        h.add_read_value(value);
    endfunction

    // ------------------------------------------------------------------------
    // Checks at an edge, on the values sampled just before it
    // ------------------------------------------------------------------------
    function string describe(bit valid, bit [511:0] data, bit [63:0] desc, bit last);
      return $sformatf("valid %0d last %0d desc %h lanes %h %h ... %h", valid, last, desc,
                       data[31:0], data[63:32], data[511:480]);
    endfunction

    function void check_egress(bit valid, bit [511:0] data, bit [63:0] desc, bit last);
      agg_ref_state keep[$];
      bit           expected;
      bit           match;
      checks++;
      foreach (histories[i]) begin
        while (histories[i].scheduled.size() > 0 && histories[i].scheduled[0].edge_index < cycle)
          void'(histories[i].scheduled.pop_front());
        expected = histories[i].scheduled.size() > 0 &&
                   histories[i].scheduled[0].edge_index == cycle;
        if (expected)
          match = valid && data == histories[i].scheduled[0].data &&
                  desc == histories[i].scheduled[0].desc && last == histories[i].scheduled[0].last;
        else
          match = !valid && data == '0 && desc == '0 && !last;
        if (match) begin
          if (expected) void'(histories[i].scheduled.pop_front());
          keep.push_back(histories[i]);
        end
      end
      if (keep.size() == 0) begin
        if (histories[0].scheduled.size() > 0 && histories[0].scheduled[0].edge_index == cycle) begin
          egress_beat_t beat;
          string        lane;
          beat = histories[0].scheduled[0];
          lane = "";
          for (int i = 15; i >= 0; i--)
            if (data[32*i +: 32] != beat.data[32*i +: 32])
              lane = $sformatf(", first lane that differs %0d: expected %h, seen %h",
                               i + (beat.last ? 16 : 0), beat.data[32*i +: 32], data[32*i +: 32]);
          fail($sformatf("egress: expected %s, seen %s%s", describe(1'b1, beat.data, beat.desc, beat.last),
                         describe(valid, data, desc, last), lane));
        end else begin
          fail($sformatf("egress: expected no beat, seen %s", describe(valid, data, desc, last)));
        end
        foreach (histories[i])
          while (histories[i].scheduled.size() > 0 && histories[i].scheduled[0].edge_index <= cycle)
            void'(histories[i].scheduled.pop_front());
      end else begin
        histories = keep;
      end
    endfunction

    // in_ready for a first beat, from the credits after the previous edge
    function void check_first_ready(bit ready);
      agg_ref_state keep[$];
      bit           hold;
      checks++;
      hold = release_possible();
      foreach (histories[i])
        if (ready ? histories[i].credits_high() >= 2 : (histories[i].credits_low() < 2 || hold))
          keep.push_back(histories[i]);
      if (keep.size() == 0)
        fail($sformatf("in_ready %0d for a first beat with %0d to %0d credits free", ready,
                       histories[0].credits_low(), histories[0].credits_high()));
      else
        histories = keep;
    endfunction

    // ------------------------------------------------------------------------
    // Core events
    // ------------------------------------------------------------------------
    // A write open when the core reset arrives may land before the reset,
    // which then clears it, after the reset, or both. It becomes optional.
    // One that opens while the core is in reset lands after it.
    function void core_reset(bit first_edge);
      agg_ref_state merged;
      merged = new();
      foreach (histories[i])
        merged.merge_reads(histories[i]);
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].state == EV_CLOSING)
          events.delete(i);
        else if (first_edge)
          events[i].optional = 1'b1;
      end
      foreach (events[i])
        merged.pending.push_back(events[i].e.id);
      histories.delete();
      histories.push_back(merged);
      queued.delete();
      access_edge = 1 << 30;
    endfunction

    // the core side waits out its settle count before it takes an access
    function void core_resumed(int edge_index);
      access_edge = edge_index + CORE_SETTLE;
    endfunction

    function void credit_returned();
      foreach (histories[i])
        histories[i].return_credit();
    endfunction

    function void first_beat();
      foreach (histories[i])
        histories[i].reserve();
    endfunction

    function void packet_ended(int first_edge, bit [63:0] header, bit [1023:0] payload);
      queued_packet_t q;
      q.edge0      = cycle;
      q.first_edge = first_edge;
      q.malformed  = 1'b0;
      q.header     = header;
      q.payload    = payload;
      queued.push_back(q);
    endfunction

    // a malformed packet is known at the beat that breaks the framing
    function void malformed_started(int first_edge, bit ended);
      queued_packet_t q;
      q.edge0      = cycle;
      q.first_edge = first_edge;
      q.malformed  = 1'b1;
      q.header     = '0;
      q.payload    = '0;
      queued.push_back(q);
      foreach (histories[i])
        histories[i].malformed_reserved(ended ? cycle + MALFORMED_FREE_WINDOW : -1);
    endfunction

    function void malformed_ended();
      foreach (histories[i])
        histories[i].malformed_ended(cycle + MALFORMED_FREE_WINDOW);
    endfunction

    function void decide();
      while (queued.size() > 0 && queued[0].edge0 + DECISION_EDGE <= cycle) begin
        queued_packet_t q;
        q = queued.pop_front();
        fork_point(q.first_edge, q.edge0);
        foreach (histories[i])
          if (q.malformed)
            histories[i].malformed_counted();
          else
            histories[i].process(q.header, q.payload, q.edge0);
        if (histories.size() > 1)
          dedupe();
      end
    endfunction

    function void settle();
      bit release_open;
      release_open = release_possible();
      foreach (histories[i]) begin
        histories[i].settle_credits(cycle);
        histories[i].record_history(cycle);
        if (read_state == 2) begin
          histories[i].collect(read_address, release_open);
          collect_landed(histories[i]);
        end
      end
      for (int i = events.size() - 1; i >= 0; i--)
        if (events[i].finalize_at >= 0 && cycle >= events[i].finalize_at) begin
          resolve(i);
          i = events.size();
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses, as the ring node decides and answers them
    // ------------------------------------------------------------------------
    function void access_decided(bit [1:0] op, bit [7:0] address, bit [15:0] data);
      reg_event_t decoded[$];
      open_event_t ev;
      access_op    = op;
      access_cycle = cycle;
      access_ids.delete();
      if (op == OP_WRITE) begin
        decode_write(address, data, next_event_id, decoded);
        foreach (decoded[i]) begin
          ev.e           = decoded[i];
          ev.state       = EV_TENTATIVE;
          ev.closed_at   = -1;
          ev.finalize_at = -1;
          ev.optional    = 1'b0;
          events.push_back(ev);
          access_ids.push_back(decoded[i].id);
          foreach (histories[h])
            histories[h].pending.push_back(decoded[i].id);
          next_event_id = decoded[i].id + 1;
        end
      end else if (op == OP_READ) begin
        decided_address = address;
        decided_cycle   = cycle;
        if (read_state != 2)
          read_state = 1;
      end
    endfunction

    // an earlier access has returned to idle when a new one is accepted
    function void earlier_closed();
      foreach (events[i])
        if (events[i].state == EV_OPEN) begin
          events[i].state       = EV_CLOSING;
          events[i].closed_at   = access_cycle;
          events[i].finalize_at = access_cycle + FINALIZE_DELAY;
        end
    endfunction

    function void access_status(bit [1:0] status, bit lost);
      if (access_op == OP_WRITE) begin
        if (lost) begin
          foreach (events[i])
            if (events[i].state == EV_TENTATIVE) begin
              events[i].state       = EV_OPEN;
              events[i].optional    = 1'b1;
              events[i].finalize_at = cycle + ABANDON_DELAY;
            end
        end else if (status == ST_ACCEPTED) begin
          earlier_closed();
          foreach (events[i])
            if (events[i].state == EV_TENTATIVE)
              events[i].state = EV_OPEN;
          read_state = 0;
        end else begin
          foreach (access_ids[k])
            cancel(access_ids[k]);
        end
      end else if (access_op == OP_READ) begin
        if (lost) begin
          read_state      = 0;
          last_read_known = 0;
        end else if (status == ST_ACCEPTED) begin
          earlier_closed();
          read_state      = 2;
          read_address    = decided_address;
          read_cycle      = decided_cycle;
          last_read_known = 0;
          foreach (histories[i]) begin
            histories[i].read_values.delete();
            histories[i].collect_history(read_address, read_cycle - READ_LOOKBACK, release_possible());
            histories[i].collect(read_address, release_possible());
            collect_landed(histories[i]);
          end
        end else if (read_state == 1) begin
          read_state = 0;
        end
      end
    endfunction

    function void access_idle(int decided_cycle, bit [15:0] data);
      agg_ref_state keep[$];
      foreach (events[i])
        if (events[i].state != EV_CLOSING) begin
          events[i].state       = EV_CLOSING;
          events[i].closed_at   = decided_cycle;
          events[i].finalize_at = decided_cycle + FINALIZE_DELAY;
        end
      checks++;
      if (read_state == 2) begin
        foreach (histories[i])
          if (histories[i].read_allows(data))
            keep.push_back(histories[i]);
        if (keep.size() == 0) begin
          string seen;
          seen = "";
          foreach (histories[0].read_values[v])
            if (v < 8) seen = {seen, $sformatf(" %h", histories[0].read_values[v])};
          fail($sformatf("read of %h returned %h, expected one of%s", read_address, data, seen));
        end else begin
          histories = keep;
        end
        foreach (histories[i])
          histories[i].read_values.delete();
        read_state      = 0;
        last_read       = data;
        last_read_known = 1'b1;
      end else if (last_read_known) begin
        if (data != last_read)
          fail($sformatf("idle poll returned %h, last read was %h", data, last_read));
      end else begin
        last_read       = data;
        last_read_known = 1'b1;
      end
    endfunction

    // A ring reset abandons the open access, which may still land once, and
    // clears the last read's data.
    function void ring_reset();
      foreach (events[i])
        if (events[i].state != EV_CLOSING) begin
          events[i].optional = 1'b1;
          if (events[i].finalize_at < 0 || events[i].finalize_at < cycle + ABANDON_DELAY)
            events[i].finalize_at = cycle + ABANDON_DELAY;
        end
      read_state      = 0;
      last_read       = '0;
      last_read_known = 1'b1;
    endfunction

    // the data a poll carries, when no read can change it
    function bit poll_data(output bit [15:0] value);
      value = last_read;
      return read_state == 0 && last_read_known;
    endfunction

    function bit access_settled();
      return events.size() == 0 && read_state == 0;
    endfunction

  endclass

endpackage
