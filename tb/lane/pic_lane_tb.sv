module pic_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_lane_ref_model_pkg::*;
  import pic_lane_tb_pkg::*;
  import pic_lane_tests_pkg::*;

  logic         clk_core = 1'b0;
  logic         rst_n;

  logic         lookup_req_valid;
  logic [9:0]   lookup_req_index;
  logic         lookup_rsp_valid;
  logic [111:0] lookup_rsp_entry;
  logic [2:0]   lookup_rsp_flags;

  logic         slice_valid;
  logic [31:0]  slice_bits;
  logic [4:0]   slice_block;
  logic [9:0]   slice_adjacency;
  logic [9:0]   slice_replacement;
  logic [1:0]   slice_op;
  logic         slice_last;
  logic         slice_credit;
  logic         lane_done;
  logic         lane_uncorrectable;

  logic         table_req_valid;
  logic [1:0]   table_req_op;
  logic [9:0]   table_req_index;
  logic [127:0] table_req_data;
  logic         table_rsp_valid;
  logic [127:0] table_rsp_data;

  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  pic_lane dut (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .lookup_req_valid   (lookup_req_valid),
    .lookup_req_index   (lookup_req_index),
    .lookup_rsp_valid   (lookup_rsp_valid),
    .lookup_rsp_entry   (lookup_rsp_entry),
    .lookup_rsp_flags   (lookup_rsp_flags),
    .slice_valid        (slice_valid),
    .slice_bits         (slice_bits),
    .slice_block        (slice_block),
    .slice_adjacency    (slice_adjacency),
    .slice_replacement  (slice_replacement),
    .slice_op           (slice_op),
    .slice_last         (slice_last),
    .slice_credit       (slice_credit),
    .lane_done          (lane_done),
    .lane_uncorrectable (lane_uncorrectable),
    .table_req_valid    (table_req_valid),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid),
    .table_rsp_data     (table_rsp_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // clock

  initial begin
    real period_ns;
    realtime high;
    realtime low;
    clk_core = 1'b0;
    period_ns = 0.8333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    core_period = period_ns * 1.0ns;
    high = core_period / 2.0;
    low = core_period - high;
    #(low);
    // delays that round to nothing in a simulator given no time precision would stop the clock at time 0
    if ($realtime == 0.0) begin
      $display("BENCH FAIL the bench's clock delays round to zero, check the time precision");
      $finish;
    end
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(low);
    end
  end

  // drivers, a half cycle ahead of the edge that samples them

  function automatic int choose_lookup();
    int index;
    if (lookup_queue.size() != 0) begin
      return lookup_queue.pop_front();
    end
    if (lookup_mode == MODE_IDLE) begin
      return -1;
    end
    if (lookup_rate < 100 && random_below(100) >= lookup_rate) begin
      return -1;
    end
    // with a period, the first lookup_gap cycles of every lookup_period leave the bank open
    if (lookup_period != 0 && (core_cycle + 1) % lookup_period < lookup_gap) begin
      return -1;
    end
    case (lookup_mode)
      MODE_RANDOM: begin
        index = lookup_low + random_below(lookup_high - lookup_low + 1);
      end
      MODE_BANK: begin
        index = 4 * (lookup_low / 4 + random_below((lookup_high - lookup_low) / 4 + 1)) + lookup_bank;
      end
      MODE_SWEEP: begin
        index = lookup_next;
        lookup_next = (lookup_next >= lookup_high) ? lookup_low : lookup_next + 1;
      end
      default: begin
        if (lookup_list.size() == 0) begin
          return -1;
        end
        index = lookup_list[lookup_next % lookup_list.size()];
        lookup_next++;
      end
    endcase
    return index;
  endfunction

  // a credit returned at the next edge may be spent on a slice sampled at that edge
  function automatic int credits_at_next_edge();
    if (credit_tight && credit_predicted.size() != 0 && credit_predicted[0] == core_cycle + 1) begin
      return credits + 1;
    end
    return credits;
  endfunction

  function automatic bit slice_may_go();
    if (!running || reset_n !== 1'b1 || slice_queue.size() == 0 || credits_at_next_edge() <= 0)
    begin
      return 1'b0;
    end
    // the first slice of an event waits for lane_done of the one before, or only for its slice_last when
    // the bench sends one event ahead
    if (slice_queue[0].first && open_events > (slice_ahead ? 1 : 0)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // one request at a time, the next one at the earliest at the edge that samples the response; group
  // writes only between events
  function automatic bit table_may_go();
    if (!running || reset_n !== 1'b1 || table_queue.size() == 0) begin
      return 1'b0;
    end
    if (table_busy && !(table_tight && table_expect == core_cycle + 1)) begin
      return 1'b0;
    end
    if ((table_queue[0].operation == TABLE_WRITE_GROUP || table_queue[0].operation == TABLE_WRITE_RAW)
        && (open_events != 0 || (slice_queue.size() != 0 && !slice_queue[0].first))) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    int index;
    slice_t slice;
    table_request_t request;
    if (running) begin
      rst_n = reset_n;

      index = choose_lookup();
      lookup_req_valid = index >= 0;
      lookup_req_index = (index >= 0) ? index[9:0] : 10'(random32());

      // the table first, so that a group write goes out at the same edge as an event's first slice
      if (table_may_go()) begin
        request = table_queue.pop_front();
        table_req_valid = 1'b1;
        table_req_op = request.operation;
        table_req_index = request.index;
        table_req_data = request.data;
      end else begin
        table_req_valid = drive_in_reset && reset_n !== 1'b1 ? random32() % 2 : 1'b0;
        table_req_op = 2'(random32());
        table_req_index = 10'(random32());
        table_req_data = random128();
      end

      if (slice_may_go()) begin
        slice = slice_queue.pop_front();
        slice_valid = 1'b1;
        slice_bits = slice.bits;
        slice_block = slice.block;
        slice_adjacency = slice.adjacency;
        slice_replacement = slice.replacement;
        slice_op = slice.operation;
        slice_last = slice.last;
        credits--;
        if (slice.first) begin
          open_events++;
        end
      end else begin
        // inputs sampled in reset are ignored, which the bench tests by offering junk
        slice_valid = drive_in_reset && reset_n !== 1'b1 ? random32() % 2 : 1'b0;
        slice_bits = random32();
        slice_block = 5'(random32());
        slice_adjacency = 10'(random32());
        slice_replacement = 10'(random32());
        slice_op = 2'(random32());
        slice_last = random32() % 2;
      end
    end
  end

  // monitors

  function automatic bit known_control();
    return !$isunknown({lookup_rsp_valid, slice_credit, lane_done, table_rsp_valid, lane_uncorrectable});
  endfunction

  // rst_n sampled low at edge r: the lane drops its events, its table request, the lookups sampled from r-4
  // on and its counters, and the bench, like the top, starts again with full credits and empty queues
  function automatic void reset_edge_seen();
    int index;
    int floor;
    if (model.events.size() != 0) begin
      note($sformatf("%0d events dropped by the reset, the current one after %0d slices", model.events.size(),
                     model.events[0].slices));
    end
    model.drop_events(core_cycle);
    if (table_busy) begin
      index = int'(table_active.index);
      if (table_active.operation == TABLE_WRITE_GROUP || table_active.operation == TABLE_WRITE_RAW) begin
        model.release_write(index, core_cycle);
        floor = model.commit_floor[index] > table_version ? model.commit_floor[index] : table_prior;
        model.mark_unresolved(index, floor);
      end
      note($sformatf("table request %0d on index %0d dropped by the reset", table_active.operation, index));
    end
    slice_queue.delete();
    table_queue.delete();
    table_busy = 1'b0;
    table_issue = -1;
    table_expect = -1;
    table_read_deadline = -1;
    forward_index = -1;
    open_events = 0;
    credits = CREDITS;
    slices_sent = 0;
    slice_cycles.delete();
    credits_returned = 0;
    credit_predicted.delete();
    credit_target = 0;
    credit_deadline = -1;
    uncorrectable_held = 1'b0;
    model.clear_counters();
    resets++;
  endfunction

  // a counter read at edge n counts the lookups answered before its response and the rewrites of every event
  // done by edge n, and of an event still open at n some of its rewrites
  function automatic void counter_answer(input int number);
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    value = table_rsp_data[31:0];
    low = model.counter[number];
    high = model.counter[number] + model.slack[number];
    foreach (model.events[e]) begin
      if (model.events[e].serial >= table_event_mark) begin
        low = low - 32'(model.events[e].counted[number]);
        high = high - 32'(model.events[e].counted[number] + model.events[e].slack[number]);
      end else if (!table_counter_exact) begin
        low = low - 32'(model.events[e].counted[number]);
      end
    end
    if ($isunknown(table_rsp_data)) begin
      fail($sformatf("counter %0d reads unknown bits %h", number, table_rsp_data));
    end else if (table_rsp_data[127:32] !== '0) begin
      fail($sformatf("counter %0d read has bits 127:32 %h, expected zero", number, table_rsp_data[127:32]));
    end else if (value < low || value > high) begin
      fail($sformatf("counter %0d reads %0d, expected %0d%s", number, value, low,
                     high != low ? $sformatf(" to %0d", high) : ""));
    end
  endfunction

  function automatic void table_edge();
    string message;
    int index;
    longint latency;
    bit write;
    if (table_rsp_valid !== 1'b1) begin
      return;
    end
    if (!table_busy || table_issue >= core_cycle) begin
      fail("table_rsp_valid with no table request outstanding");
      return;
    end
    index = int'(table_active.index);
    latency = core_cycle - table_issue;
    write = table_active.operation == TABLE_WRITE_GROUP || table_active.operation == TABLE_WRITE_RAW;
    case (table_active.operation)
      TABLE_READ_GROUP: begin
        if ($isunknown(table_rsp_data) && model.written[index]) begin
          fail($sformatf("table read of %0d returned unknown bits %h", index, table_rsp_data));
        end
        message = model.check_raw_read(index, table_floor, table_rsp_data);
        if (message != "") begin
          fail($sformatf("table read of %0d taken at cycle %0d: %s", index, table_issue, message));
        end
      end
      TABLE_READ_COUNTER: begin
        counter_answer(index % 4);
      end
      default: begin
        model.release_write(index, core_cycle);
        if (table_between) begin
          foreach (write_watch[n]) begin
            if (write_watch[n].cycle <= core_cycle - 4 && !write_watch[n].forwarded) begin
              fail($sformatf("lookup of %0d taken at cycle %0d, while its write waited, not forwarded", index,
                             write_watch[n].cycle));
            end
          end
          forward_index = index;
          forward_from = table_issue;
          forward_until = core_cycle - 4;
        end
      end
    endcase

    // response times
    if (table_active.operation == TABLE_READ_COUNTER) begin
      if (latency != COUNTER_LATENCY) begin
        fail($sformatf("counter read taken at cycle %0d answered after %0d edges, expected %0d", table_issue,
                       latency, COUNTER_LATENCY));
      end
    end else if (table_between) begin
      if (table_opening < 0 || core_cycle != table_opening + 3) begin
        fail($sformatf("%s of %0d taken at cycle %0d answered after %0d edges, expected %0d (bank %0d free after cycle %0d)",
                       write ? "write" : "read", index, table_issue, latency,
                       table_opening < 0 ? -1 : table_opening + 3 - table_issue, index % 4, table_opening));
      end
    end else if (latency < (write ? WRITE_LATENCY : READ_LATENCY)) begin
      fail($sformatf("%s of %0d taken at cycle %0d answered after %0d edges, fewer than %0d",
                     write ? "write" : "read", index, table_issue, latency, write ? WRITE_LATENCY : READ_LATENCY));
    end
    table_rsp_log.push_back(core_cycle);
    table_rsp_value = table_rsp_data;
    table_answers++;
    table_busy = 1'b0;
    table_issue = -1;
    table_expect = -1;
    table_read_deadline = -1;
    write_watch.delete();
  endfunction

  // a request between events waits only for lookups of its bank
  function automatic void table_timing_edge();
    longint from;
    if (!table_busy || table_active.operation == TABLE_READ_COUNTER) begin
      return;
    end
    if (table_between && table_opening < 0) begin
      from = table_issue + ((table_active.operation == TABLE_READ_GROUP) ? 0 : 1);
      table_opening = first_opening(int'(table_active.index) % 4, from, core_cycle);
    end
    if (table_between && table_opening >= 0 && core_cycle > table_opening + 3) begin
      fail($sformatf("request %0d on %0d taken at cycle %0d not answered by cycle %0d", table_active.operation,
                     table_active.index, table_issue, table_opening + 3));
      table_between = 1'b0;
    end
    if (table_read_deadline >= 0 && core_cycle > table_read_deadline) begin
      fail($sformatf("read of %0d taken at cycle %0d not answered by the edge after lane_done", table_active.index,
                     table_issue));
      table_read_deadline = -1;
    end
  endfunction

  function automatic void done_edge();
    pic_lane_event item;
    if (lane_done !== 1'b1) begin
      if (lane_uncorrectable !== uncorrectable_held) begin
        fail($sformatf("lane_uncorrectable changed to %b between lane_done pulses", lane_uncorrectable));
        uncorrectable_held = lane_uncorrectable;
      end
      return;
    end
    if (model.events.size() == 0 || !model.events[0].last_taken) begin
      fail("lane_done with no event whose last slice has been taken");
      return;
    end
    item = model.events[0];
    if (core_cycle < item.last_cycle + EMPTY_DONE_LATENCY) begin
      fail($sformatf("lane_done %0d edges after the last slice, fewer than %0d", core_cycle - item.last_cycle,
                     EMPTY_DONE_LATENCY));
    end
    if (lane_uncorrectable !== item.uncorrectable) begin
      fail($sformatf("lane_uncorrectable is %b for event %0d, expected %b", lane_uncorrectable, item.serial,
                     item.uncorrectable));
    end
    // every group must reach its SRAM, which needs an edge of its bank that no lookup takes
    for (int b = 0; b < 4; b++) begin
      if (item.marked_at[b] >= 0 && bank_openings(b, item.marked_at[b], core_cycle - 2) == 0) begin
        fail($sformatf("lane_done for event %0d while lookups took every cycle of bank %0d since its last group there was marked at cycle %0d",
                       item.serial, b, item.marked_at[b]));
      end
    end
    if (verbose) begin
      note($sformatf("lane_done for event %0d: %0d slices, %0d marks of %0d groups, counts %0d %0d %0d, slack %0d",
                     item.serial, item.slices, item.groups.size(), item.marked.size(), item.counted[0],
                     item.counted[1], item.counted[2], item.slack[1]));
    end
    uncorrectable_held = lane_uncorrectable;
    done_cycle = core_cycle;
    void'(model.finish_event(core_cycle));
    events_done++;
    open_events--;
    credit_target = credit_target + item.slices;
    credit_deadline = core_cycle + CREDIT_SLACK;

    if (table_busy && table_active.operation == TABLE_READ_GROUP && model.events.size() == 0
        && bank_openings(int'(table_active.index) % 4, table_issue, core_cycle) == core_cycle - table_issue + 1) begin
      table_read_deadline = core_cycle + 1;
    end
  endfunction

  function automatic void credit_edge();
    longint early;
    if (slice_credit === 1'b1) begin
      credits_returned++;
      credits++;
      credit_cycles.push_back(core_cycle);
      early = 0;
      foreach (slice_cycles[n]) begin
        if (slice_cycles[n] <= core_cycle - EMPTY_CREDIT_LATENCY) begin
          early++;
        end
      end
      if (credits_returned > early) begin
        fail($sformatf("slice_credit pulse %0d since the reset, but only %0d slices were sampled %0d edges before",
                       credits_returned, early, EMPTY_CREDIT_LATENCY));
      end
      if (credit_tight && credit_predicted.size() != 0) begin
        if (credit_predicted[0] != core_cycle) begin
          fail($sformatf("slice_credit for an all-zero slice at cycle %0d, expected at %0d", core_cycle,
                         credit_predicted[0]));
        end
        void'(credit_predicted.pop_front());
      end
    end else if (credit_tight && credit_predicted.size() != 0 && credit_predicted[0] == core_cycle) begin
      fail($sformatf("no slice_credit at cycle %0d for an all-zero slice", core_cycle));
      void'(credit_predicted.pop_front());
    end
    if (credit_deadline >= 0 && core_cycle >= credit_deadline) begin
      if (credits_returned < credit_target) begin
        fail($sformatf("%0d of the %0d slices of events done by cycle %0d still uncredited", credit_target
                       - credits_returned, credit_target, done_cycle));
      end
      credit_deadline = -1;
    end
  endfunction

  function automatic void lookup_edge();
    lookup_record_t record;
    string message;
    bit forwarded;
    while (lookup_pending.size() != 0 && lookup_pending[0].cycle + LOOKUP_LATENCY < core_cycle) begin
      record = lookup_pending.pop_front();
      if (record.lost) begin
        lookup_lost++;
      end else begin
        fail($sformatf("lookup of %0d taken at cycle %0d got no response", record.index, record.cycle));
      end
    end

    if (lookup_rsp_valid === 1'b1) begin
      if (lookup_pending.size() == 0 || lookup_pending[0].cycle + LOOKUP_LATENCY != core_cycle) begin
        fail($sformatf("lookup response with no request taken %0d edges before", LOOKUP_LATENCY));
      end else begin
        record = lookup_pending.pop_front();
        lookup_responses++;
        forwarded = lookup_rsp_flags[FLAG_FORWARDED] === 1'b1;
        response_cycle = core_cycle;
        response_index = record.index;
        response_entry = lookup_rsp_entry;
        response_flags = lookup_rsp_flags;
        if (record.lost) begin
          fail($sformatf("lookup of %0d taken at cycle %0d answered, but the reset at cycle %0d drops it",
                         record.index, record.cycle, reset_edge));
        end
        if ($isunknown({lookup_rsp_entry, lookup_rsp_flags}) && model.written[int'(record.index)]) begin
          fail($sformatf("lookup of %0d answered with unknown bits, flags %b", record.index, lookup_rsp_flags));
        end
        message = model.check_lookup(int'(record.index), record.floor, record.ceiling, lookup_rsp_entry,
                                     lookup_rsp_flags);
        if (message != "") begin
          fail($sformatf("lookup of %0d taken at cycle %0d: %s", record.index, record.cycle, message));
        end
        if (forwarded) begin
          lookup_forwarded++;
          if (!model.may_forward(int'(record.index), record.pending, record.cycle)) begin
            fail($sformatf("lookup of %0d taken at cycle %0d forwarded from the write buffer with no write of it pending",
                           record.index, record.cycle));
          end
          if (record.cycle == release_edge) begin
            fail($sformatf("lookup of %0d taken in the first cycle after the reset forwarded", record.index));
          end
        end
        if (table_busy && table_between && int'(table_active.index) == int'(record.index)
            && table_active.operation != TABLE_READ_GROUP && table_active.operation != TABLE_READ_COUNTER
            && record.cycle >= table_issue) begin
          write_watch.push_back('{record.cycle, forwarded});
        end
        if (int'(record.index) == forward_index && record.cycle >= forward_from && record.cycle <= forward_until
            && !forwarded) begin
          fail($sformatf("lookup of %0d taken at cycle %0d, while its write waited, not forwarded", record.index,
                         record.cycle));
        end
        if (trace_lookups) begin
          lookup_trace.push_back('{record.cycle, record.index, lookup_rsp_entry, lookup_rsp_flags});
        end
        if (int'(record.index) == watch_index && forwarded) begin
          watch_forwarded++;
        end
        model.count_lookup(lookup_rsp_flags);
      end
    end

    if (lookup_pending.size() != 0 && lookup_pending[0].cycle + LOOKUP_LATENCY == core_cycle) begin
      record = lookup_pending.pop_front();
      if (record.lost) begin
        lookup_lost++;
      end else begin
        fail($sformatf("lookup of %0d taken at cycle %0d got no response", record.index, record.cycle));
      end
    end
  endfunction

  // the inputs that the edge samples, after every output has been judged: a table request first, which
  // lookups at the same edge already see, then lookups, then the slice, which they do not
  function automatic void input_edge();
    lookup_record_t record;
    string message;
    int index;
    bit looked [4];
    for (int b = 0; b < 4; b++) begin
      looked[b] = 1'b0;
    end
    if (lookup_req_valid === 1'b1 && rst_n === 1'b1) begin
      looked[int'(lookup_req_index) % 4] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      bank_gaps[b].push_back(bank_gaps[b][bank_gaps[b].size() - 1] + (looked[b] ? 0 : 1));
    end
    if (rst_n !== 1'b1) begin
      return;
    end

    if (table_req_valid === 1'b1) begin
      if (table_busy) begin
        fail("bench error: a table request while the previous one is outstanding");
      end
      index = int'(table_req_index);
      table_active.operation = table_req_op;
      table_active.index = table_req_index;
      table_active.data = table_req_data;
      table_busy = 1'b1;
      table_issue = core_cycle;
      table_issue_log.push_back(core_cycle);
      table_floor = model.commit_floor[index];
      table_between = model.events.size() == 0;
      table_opening = -1;
      table_read_deadline = -1;
      table_counter_exact = model.events.size() == 0;
      table_event_mark = model.event_serial;
      case (table_req_op)
        TABLE_READ_COUNTER: begin
          table_expect = core_cycle + COUNTER_LATENCY;
        end
        TABLE_READ_GROUP: begin
          table_expect = core_cycle + READ_LATENCY;
        end
        default: begin
          if (model.events.size() != 0) begin
            fail("bench error: a group write during an event");
          end
          table_prior = model.commit_floor[index];
          if (table_req_op == TABLE_WRITE_GROUP) begin
            model.write_group(index, table_req_data[111:0]);
          end else begin
            model.write_group_raw(index, table_req_data);
          end
          model.written[index] = 1'b1;
          model.hold_write(index);
          table_version = model.latest_version(index);
          model.commit_version(index, table_version);
          table_expect = core_cycle + WRITE_LATENCY;
        end
      endcase
    end

    if (lookup_req_valid === 1'b1) begin
      record.cycle = core_cycle;
      record.index = lookup_req_index;
      record.floor = model.commit_floor[int'(lookup_req_index)];
      record.ceiling = model.latest_version(int'(lookup_req_index));
      record.pending = model.pending[int'(lookup_req_index)] != 0;
      record.lost = 1'b0;
      lookup_pending.push_back(record);
      request_cycle = core_cycle;
    end

    if (slice_valid === 1'b1) begin
      message = model.join_event(slice_op, slice_adjacency, slice_replacement, core_cycle);
      if (message != "") begin
        fail(message);
      end else begin
        if (model.events.size() == 1 && model.events[0].slices == 0) begin
          event_first_cycle = core_cycle;
        end
        message = model.take_slice(slice_bits, int'(slice_block), slice_last, core_cycle);
        if (message != "") begin
          fail(message);
        end
      end
      if (verbose) begin
        note($sformatf("slice %h block %0d operation %0d last %b", slice_bits, slice_block, slice_op, slice_last));
      end
      table_between = 1'b0;
      slices_sent++;
      slice_cycles.push_back(core_cycle);
      if (credit_tight && slice_bits == '0) begin
        if (credit_predicted.size() != 0
            && credit_predicted[credit_predicted.size() - 1] >= core_cycle + EMPTY_CREDIT_LATENCY) begin
          credit_predicted.push_back(credit_predicted[credit_predicted.size() - 1] + 1);
        end else begin
          credit_predicted.push_back(core_cycle + EMPTY_CREDIT_LATENCY);
        end
      end
    end
  endfunction

  // a trace of the ports over a window of cycles, for debugging
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk_core) begin
    bit reset_now;
    if (running) begin
      core_cycle++;
      if (core_cycle >= trace_from && core_cycle <= trace_to) begin
        $display("cycle %0d rst_n %b lookup %b %0d rsp %b %b | slice %b %h blk %0d op %0d last %b credit %b done %b unc %b | table %b op %0d %0d rsp %b %h",
                 core_cycle, rst_n, lookup_req_valid, lookup_req_index, lookup_rsp_valid, lookup_rsp_flags,
                 slice_valid, slice_bits, slice_block, slice_op, slice_last, slice_credit, lane_done,
                 lane_uncorrectable, table_req_valid, table_req_op, table_req_index, table_rsp_valid,
                 table_rsp_data[31:0]);
      end
      reset_now = rst_n === 1'b0;
      if (reset_now && !reset_before) begin
        reset_edge = core_cycle;
        for (int n = 0; n < lookup_pending.size(); n++) begin
          if (lookup_pending[n].cycle >= core_cycle - 4) begin
            lookup_pending[n].lost = 1'b1;
          end
        end
      end
      if (!reset_now && reset_before) begin
        release_edge = core_cycle;
      end

      if (armed) begin
        if (!known_control()) begin
          fail($sformatf("control outputs unknown: lookup_rsp_valid %b slice_credit %b lane_done %b lane_uncorrectable %b table_rsp_valid %b",
                         lookup_rsp_valid, slice_credit, lane_done, lane_uncorrectable, table_rsp_valid));
        end
        table_edge();
        done_edge();
        credit_edge();
        lookup_edge();
        table_timing_edge();
      end
      if (reset_now && !reset_before && armed) begin
        reset_edge_seen();
      end
      input_edge();

      if (reset_now) begin
        armed = 1'b1;
      end
      reset_before = reset_now;
    end
  end

  // run

  initial begin
    pic_lane_tests tests;
    longint seed;
    running = 1'b0;
    rst_n = 1'b0;
    lookup_req_valid = 1'b0;
    lookup_req_index = '0;
    slice_valid = 1'b0;
    slice_bits = '0;
    slice_block = '0;
    slice_adjacency = '0;
    slice_replacement = '0;
    slice_op = '0;
    slice_last = 1'b0;
    table_req_valid = 1'b0;
    table_req_op = '0;
    table_req_index = '0;
    table_req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int b = 0; b < 4; b++) begin
      bank_gaps[b].push_back(0);
    end
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("trace_from=%d", trace_from)) begin
    end
    if ($value$plusargs("trace_to=%d", trace_to)) begin
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    tests = new();
    tests.run_test();
  end

  initial begin
    longint limit_us;
    limit_us = 200;
    if ($value$plusargs("watchdog_us=%d", limit_us)) begin
    end
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog: %s still running after %0d us of simulated time", test_name, limit_us);
    $finish;
  end

endmodule
