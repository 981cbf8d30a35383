package pic_tb_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_ref_model_pkg::*;
  import pic_tb_pkg::*;

  // the tests are class methods, which the simulator compiles once each instead of inlining every call
  class pic_tb_tests;

    task apb_run(input apb_request_t request, output apb_request_t result);
      int ticket;
      ticket = apb_issued;
      apb_requests.push_back(request);
      apb_issued++;
      wait (apb_served > ticket);
      result = apb_results.pop_front();
    endtask

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
      apb_request_t request;
      request = '0;
      request.kind = KIND_ACCESS;
      request.write = write;
      request.address = address;
      request.data = write_data;
      apb_run(request, request);
      read_data = request.data;
      error = request.error;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
      logic [31:0] unused;
      logic error;
      apb_access(1'b1, address, value, unused, error);
      if (error !== expect_error) begin
        fail($sformatf("write of %h to %h: pslverr %b, expected %b", value, address, error, expect_error));
      end
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
      logic error;
      apb_access(1'b0, address, 32'h0, value, error);
      if (error !== expect_error) begin
        fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
      end
    endtask

    // data words that differ from what the registers are known to hold
    task set_data(input logic [255:0] words, input int count);
      apb_request_t request;
      request = '0;
      request.kind = KIND_DATA;
      request.words = words;
      request.count = count[3:0];
      apb_run(request, request);
      if (request.error !== 1'b0) begin
        fail("a DATA write was refused");
      end
    endtask

    task get_data(output logic [255:0] words, input int count);
      apb_request_t request;
      request = '0;
      request.kind = KIND_READ;
      request.count = count[3:0];
      apb_run(request, request);
      words = request.words;
      if (request.error !== 1'b0) begin
        fail("a DATA read was refused");
      end
    endtask

    task start_command(input int table_number, input bit write, input bit raw, input int index);
      apb_request_t request;
      request = '0;
      request.kind = KIND_START;
      request.command = command_word(table_number, write, raw, index);
      apb_run(request, request);
      if (request.error !== 1'b0) begin
        fail($sformatf("COMMAND write %h refused", request.command));
      end
    endtask

    task wait_command(output logic [31:0] status);
      apb_request_t request;
      request = '0;
      request.kind = KIND_WAIT;
      apb_run(request, request);
      status = request.data;
    endtask

    task table_command(input int table_number, input bit write, input bit raw, input int index,
                                 output logic [31:0] status);
      start_command(table_number, write, raw, index);
      wait_command(status);
    endtask

    task expect_done(input logic [31:0] status, input string what);
      if (status[3:0] !== 4'b0010) begin
        fail($sformatf("%s ended with status %b, expected done", what, status[3:0]));
      end
    endtask

    // table access

    task group_write(input int group, input logic [111:0] data);
      logic [31:0] status;
      set_data({144'h0, data}, 4);
      model.write_group(group, data);
      table_command(TABLE_GROUP, 1'b1, 1'b0, group, status);
      expect_done(status, $sformatf("write of group %0d", group));
      model.commit_group(group);
    endtask

    task group_write_raw(input int group, input logic [127:0] codeword);
      logic [31:0] status;
      set_data({128'h0, codeword}, 4);
      model.write_group_raw(group, codeword);
      table_command(TABLE_GROUP, 1'b1, 1'b1, group, status);
      expect_done(status, $sformatf("raw write of group %0d", group));
      model.commit_group(group);
    endtask

    task group_read(input int group);
      logic [31:0] status;
      logic [255:0] value;
      string message;
      table_command(TABLE_GROUP, 1'b0, 1'b0, group, status);
      expect_done(status, $sformatf("read of group %0d", group));
      get_data(value, 4);
      message = model.check_raw_read(group, value[127:0]);
      if (message != "") begin
        fail($sformatf("read of group %0d: %s", group, message));
      end
    endtask

    task summary_write(input int adjacency, input logic [63:0] value);
      logic [31:0] status;
      set_data({192'h0, value}, 2);
      table_command(TABLE_SUMMARY, 1'b1, 1'b0, adjacency, status);
      expect_done(status, $sformatf("write of summary %0d", adjacency));
      model.write_summary(adjacency, value);
    endtask

    task summary_read(input int adjacency);
      logic [31:0] status;
      logic [255:0] value;
      table_command(TABLE_SUMMARY, 1'b0, 1'b0, adjacency, status);
      expect_done(status, $sformatf("read of summary %0d", adjacency));
      get_data(value, 2);
      if (model.summary_known[adjacency] && value[63:0] !== model.summary[adjacency]) begin
        fail($sformatf("summary %0d reads %h, expected %h", adjacency, value[63:0], model.summary[adjacency]));
      end
    endtask

    task leaf_write(input int number, input logic [255:0] value);
      logic [31:0] status;
      set_data(value, 8);
      table_command(TABLE_LEAF, 1'b1, 1'b0, number, status);
      expect_done(status, $sformatf("write of leaf %0d", number));
      model.write_leaf(number, value);
    endtask

    task leaf_read(input int number);
      logic [31:0] status;
      logic [255:0] value;
      table_command(TABLE_LEAF, 1'b0, 1'b0, number, status);
      expect_done(status, $sformatf("read of leaf %0d", number));
      get_data(value, 8);
      if (model.leaf_known[number] && value !== model.leaf[number]) begin
        fail($sformatf("leaf %0d reads %h, expected %h", number, value, model.leaf[number]));
      end
    endtask

    task counter_read(input int index, output logic [31:0] value);
      logic [31:0] status;
      logic [255:0] words;
      table_command(TABLE_COUNTER, 1'b0, 1'b0, index, status);
      expect_done(status, $sformatf("read of counter %0d", index));
      get_data(words, 1);
      value = words[31:0];
    endtask

    // every counter against the model, or taken as the new base where a reset left it undetermined
    task check_counters();
      logic [31:0] value;
      for (int i = 0; i < 36; i++) begin
        counter_read(i, value);
        if (!model.counters_known) begin
          model.set_counter(i, value);
        end else if (value !== model.counter_value(i)) begin
          fail($sformatf("counter %0d reads %0d, expected %0d", i, value, model.counter_value(i)));
        end
      end
      model.counters_known = 1'b1;
    endtask

    // waits

    task wait_core(input int cycles);
      longint target;
      target = core_cycle + cycles;
      wait (core_cycle >= target);
    endtask

    task wait_pclk(input int edges);
      longint target;
      target = pclk_cycle + edges;
      wait (pclk_cycle >= target);
    endtask

    task wait_evt(input int edges);
      longint target;
      target = evt_edge_count + edges;
      wait (evt_edge_count >= target);
    endtask

    // a COMMAND write in whose access phase rst_core_n rises (KIND_RELEASE) or falls (KIND_RESET)
    task core_edge_in_access(input int kind, input logic [31:0] command, output logic ready, output logic error);
      apb_request_t request;
      request = '0;
      request.kind = kind[2:0];
      request.command = command;
      apb_run(request, request);
      ready = request.data[0];
      error = request.error;
      command_count++;
    endtask

    task wait_events(input int limit);
      int waited;
      waited = 0;
      while ((event_queue.size() != 0 || model.outstanding.size() != 0) && waited < limit) begin
        wait_core(1);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%0d events not accepted and %0d not completed after %0d cycles", event_queue.size(),
                       model.outstanding.size(), limit));
      end
    endtask

    task wait_lookups();
      bit busy;
      int waited;
      waited = 0;
      do begin
        wait_core(1);
        busy = 1'b0;
        for (int p = 0; p < 8; p++) begin
          if (lookup_queue[p].size() != 0 || lookup_pending[p].size() != 0) begin
            busy = 1'b1;
          end
        end
        waited++;
      end while (busy && waited < 20000);
      if (busy) begin
        fail("lookups still pending after 20000 cycles");
      end
    endtask

    task lookups_idle();
      for (int p = 0; p < 8; p++) begin
        lookup_mode[p] = MODE_IDLE;
      end
      wait_lookups();
    endtask

    task lookups_random(input int rate, input int low, input int high);
      for (int p = 0; p < 8; p++) begin
        lookup_mode[p] = MODE_RANDOM;
        lookup_rate[p] = rate;
        lookup_low[p] = low;
        lookup_high[p] = high;
      end
    endtask

    // one lookup of every group and a wait for all of them
    task sweep_all();
      for (int p = 0; p < 8; p++) begin
        for (int x = 0; x < 1024; x++) begin
          lookup_queue[p].push_back(x);
        end
      end
      wait_lookups();
    endtask

    task lookup_groups(input int groups[$]);
      foreach (groups[n]) begin
        lookup_queue[pic_ref_model::group_lane(groups[n])].push_back(pic_ref_model::group_local(groups[n]));
      end
      wait_lookups();
    endtask

    // settles every group left undetermined by a lost write
    task resolve_groups();
      int groups[$];
      for (int g = 0; g < 8192; g++) begin
        if (model.unresolved[g]) begin
          groups.push_back(g);
        end
      end
      lookup_groups(groups);
      foreach (groups[n]) begin
        model.resolve_group(groups[n]);
      end
      if (groups.size() != 0) begin
        note($sformatf("%0d groups settled by lookups after the reset", groups.size()));
      end
    endtask

    // events

    task send_event(input int adjacency, input int replacement, input int operation);
      event_queue.push_back(event_word(adjacency, replacement, operation));
    endtask

    // event-to-completion time of the last accepted event, in clk_core cycles
    task run_event(input int adjacency, input int replacement, input int operation, output longint cycles);
      send_event(adjacency, replacement, operation);
      wait_events(200000);
      cycles = -1;
      if (last_accepted != null && completion_cycle.exists(last_accepted.serial)) begin
        cycles = completion_cycle[last_accepted.serial] - accept_cycle[last_accepted.serial];
      end
    endtask

    // reset and start

    task start_bench();
      core_cycle = 0;
      fab_cycle = 0;
      pclk_cycle = 0;
      core_reset_n = 1'b0;
      evt_reset_n = 1'b0;
      apb_reset_n = 1'b0;
      for (int p = 0; p < 8; p++) begin
        request_cycle[p] = -1;
        response_cycle[p] = -1;
        lookup_mode[p] = MODE_IDLE;
        lookup_rate[p] = 0;
        lookup_low[p] = 0;
        lookup_high[p] = 1023;
        lookup_bank[p] = 0;
        lookup_next[p] = 0;
        lookup_gap[p] = 0;
        lookup_period[p] = 32;
        lookup_spread[p] = 0;
        lookup_countdown[p] = 0;
      end
      desc_random = 1'b1;
      desc_value = '0;
      cpl_ready_percent = 100;
      next_tag = 8'd1;
      completion_shown = 1'b0;
      completion_held = '0;
      accepted_events = 0;
      completed_events = 0;
      lookup_responses = 0;
      lookup_forwarded = 0;
      lookup_lost = 0;
      watch_group = -1;
      watch_forwarded = 0;
      taken_completions = 0;
      evt_edge_count = 0;
      core_reset_active = 1'b0;
      core_fall_cycle = -1;
      core_fall_evt_edge = -1;
      core_rise_evt_edge = -1;
      ready_low_cycle = -1;
      ready_high_cycle = -1;
      evt_reset_active = 1'b0;
      evt_fall_edge = -1;
      evt_rise_edge = -1;
      apb_fall_edge = -1;
      apb_reset_active = 1'b0;
      quiet_after = 0;
      table_write_active = 1'b0;
      command_count = 0;
      last_accepted = null;
      for (int w = 0; w < 8; w++) begin
        data_shadow[w] = '0;
        data_shadow_valid[w] = 1'b0;
      end
      core_reset_seen = 1'b0;
      evt_reset_seen = 1'b0;
      apb_reset_seen = 1'b0;
      core_armed = 1'b0;
      evt_armed = 1'b0;
      apb_armed = 1'b0;
      model = new();
      running = 1'b1;

      #100ns;
      wait_core(1);
      #0.4ns;
      core_reset_n = 1'b1;
      evt_reset_n = 1'b1;
      #3.1ns;
      apb_reset_n = 1'b1;
      wait_core(RELEASE_SETTLE);
      started = 1'b1;
      check_reset_outputs();
    endtask

    // the module checks the control outputs at its next clk_core edge
    task check_reset_outputs();
      check_outputs = 1'b1;
      wait (!check_outputs);
    endtask

    task finish_bench();
      lookups_idle();
      wait_events(100000);
      wait_core(20);
      resolve_groups();
      sweep_all();
      note($sformatf("%0d events accepted, %0d completed, %0d completions taken, %0d lookup responses, %0d forwarded, %0d lost in resets, %0d clk_core cycles",
                     accepted_events, completed_events, taken_completions, lookup_responses, lookup_forwarded,
                     lookup_lost, core_cycle));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
      end
      $finish;
    endtask

    // tests

    // checks shared by the tests

    task check_id();
      logic [31:0] value;
      apb_read(REG_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      end
    endtask

    // the entry that a lookup of one group returns now, checked against an expectation written out by hand
    task expect_entry(input int group, input logic [111:0] expected, input string what);
      int port;
      int local_index;
      bit seen;
      port = pic_ref_model::group_lane(group);
      local_index = pic_ref_model::group_local(group);
      wait_lookups();
      response_cycle[port] = -1;
      lookup_queue[port].push_back(local_index);
      wait_lookups();
      seen = response_cycle[port] >= 0;
      if (seen && response_entry[port] !== expected) begin
        fail($sformatf("%s: group %0d entry %h, expected %h", what, group, response_entry[port], expected));
      end
      if (!seen) begin
        fail($sformatf("%s: no response for group %0d", what, group));
      end
    endtask

    // groups marked by events still queued or outstanding
    function void busy_groups(ref bit marked [8192]);
      int groups[$];
      for (int g = 0; g < 8192; g++) begin
        marked[g] = 1'b0;
      end
      foreach (model.outstanding[n]) begin
        foreach (model.outstanding[n].groups[k]) begin
          marked[model.outstanding[n].groups[k]] = 1'b1;
        end
      end
      foreach (event_queue[n]) begin
        model.event_groups(event_queue[n], groups);
        foreach (groups[k]) begin
          marked[groups[k]] = 1'b1;
        end
      end
    endfunction

    // a table write that lookups on its bank keep in the write buffer, then let drain
    task held_write(input int group, input logic [127:0] codeword, input bit raw, input int hold_cycles);
      int port;
      int local_index;
      logic [31:0] status;
      port = pic_ref_model::group_lane(group);
      local_index = pic_ref_model::group_local(group);
      lookup_list[port].delete();
      for (int k = 1; k < 4; k++) begin
        lookup_list[port].push_back(local_index);
        lookup_list[port].push_back((local_index + 4 * k) % 1024);
      end
      lookup_next[port] = 0;
      lookup_rate[port] = 100;
      lookup_mode[port] = MODE_LIST;
      wait_core(20);
      set_data({128'h0, codeword}, 4);
      if (raw) begin
        model.write_group_raw(group, codeword);
      end else begin
        model.write_group(group, codeword[111:0]);
      end
      watch_group = group;
      watch_forwarded = 0;
      start_command(TABLE_GROUP, 1'b1, raw, group);
      wait_core(hold_cycles);
      apb_read(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("write of group %0d reported %b while lookups held its bank", group, status[3:0]));
      end
      if (watch_forwarded == 0) begin
        fail($sformatf("no lookup of group %0d was forwarded from the write buffer while its bank was held", group));
      end
      lookup_mode[port] = MODE_IDLE;
      wait_command(status);
      expect_done(status, $sformatf("held write of group %0d", group));
      model.commit_group(group);
      watch_group = -1;
      wait_lookups();
    endtask

    // setup of index tables and groups

    task write_groups(input int count, input int block_low, input int block_count, input int adjacency_low,
                                input int adjacency_count);
      int group;
      for (int n = 0; n < count; n++) begin
        group = 256 * (block_low + random_below(block_count)) + random_below(256);
        group_write(group, random_group(adjacency_low, adjacency_count));
      end
    endtask

    task start_tables();
      start_bench();
      check_id();
      sweep_all();
    endtask

    // the throughput run

    task measure_lookup(output longint cycles);
      longint request_edge;
      cycles = -1;
      lookups_idle();
      request_cycle[3] = -1;
      response_cycle[3] = -1;
      lookup_queue[3].push_back(17);
      wait_core(20);
      if (request_cycle[3] >= 0 && response_cycle[3] >= 0) begin
        cycles = response_cycle[3] - request_cycle[3];
      end
    endtask

    task measure_desc(output longint cycles);
      longint target;
      cycles = -1;
      desc_value = random_desc();
      desc_random = 1'b0;
      desc_marker = ~desc_value;
      target = fab_cycle + 6;
      wait (fab_cycle >= target);
      desc_value = desc_marker;
      target = fab_cycle + 10;
      wait (fab_cycle >= target);
      if (desc_marker_in >= 0 && desc_marker_out >= 0) begin
        cycles = desc_marker_out - desc_marker_in;
      end
      desc_random = 1'b1;
    endtask

    task test_workload();
      longint four_leaves;
      longint all_leaves;
      longint lookup_cycles;
      longint desc_cycles;
      real leaf_cycles;
      logic [255:0] ones;
      start_tables();

      write_groups(48, 0, 4, 100, 4);
      ones = '1;
      for (int n = 0; n < 32; n++) begin
        leaf_write(n, ones);
      end
      summary_write(100, summary_word(32'h0000_000F, 0, 1'b1));
      summary_write(101, summary_word(32'hFFFF_FFFF, 0, 1'b1));
      summary_write(102, summary_word(32'hFFFF_FFFF, 0, 1'b1));

      // throughput with lookups idle
      run_event(100, 200, OP_REPLACE, four_leaves);
      run_event(101, 201, OP_DEACTIVATE, all_leaves);
      leaf_cycles = real'(all_leaves - four_leaves) / 28.0;
      note($sformatf("4 leaves in %0d cycles, 32 leaves in %0d cycles", four_leaves, all_leaves));
      if (four_leaves <= 0 || all_leaves <= four_leaves) begin
        fail("event times could not be measured");
      end
      if (all_leaves - four_leaves == 28 * ((all_leaves - four_leaves) / 28)) begin
        $display("FIGURE leaf_cycles %0d", (all_leaves - four_leaves) / 28);
      end else begin
        $display("FIGURE leaf_cycles %0.2f", leaf_cycles);
      end
      $display("FIGURE rewrite_pipelines %0d", REWRITE_PIPELINES);
      if (leaf_cycles * REWRITE_PIPELINES > 64.0) begin
        fail($sformatf("a full leaf takes %0.2f cycles, more than 64/L", leaf_cycles));
      end

      measure_lookup(lookup_cycles);
      $display("FIGURE lookup_cycles %0d", lookup_cycles);
      if (lookup_cycles != 5) begin
        fail($sformatf("lookup takes %0d cycles pin to pin, expected 5", lookup_cycles));
      end

      measure_desc(desc_cycles);
      $display("FIGURE desc_cycles %0d", desc_cycles);
      if (desc_cycles != 2) begin
        fail($sformatf("descriptor bus takes %0d cycles, expected 2", desc_cycles));
      end

      // activity: every port at full rate during long rewrites
      lookups_random(100, 0, 1023);
      send_event(102, 300, OP_REPLACE);
      send_event(101, 202, OP_REACTIVATE);
      wait_events(100000);
      lookups_idle();
      check_counters();
      finish_bench();
    endtask

    // random events and table writes

    // members drawn mostly from the adjacencies 61k + 10 that the random run names
    function logic [111:0] spread_group();
      logic [111:0] data;
      data = random_group(0, 1);
      for (int m = 0; m < 8; m++) begin
        if (random_below(3) != 0) begin
          data[10*m +: 10] = 61 * random_below(16) + 10;
        end
      end
      return data;
    endfunction

    task test_random();
      int adjacency;
      int rounds;
      int burst;
      int group;
      int operation;
      bit marked [8192];
      logic [63:0] value;
      logic [31:0] status;
      start_tables();

      // sixteen adjacencies spread over the four summary memories, with groups over blocks 0 to 7, one with an invalid summary and one with an empty mask
      for (int a = 0; a < 16; a++) begin
        logic [31:0] mask;
        mask = 32'h0;
        mask[random_below(8)] = 1'b1;
        mask[random_below(8)] = 1'b1;
        if (a == 14) begin
          mask = 32'h0;
        end
        value = summary_word(mask, 64 + 4 * a, a != 15);
        summary_write(61 * a + 10, value);
        for (int k = 0; k < 2; k++) begin
          leaf_write(64 + 4 * a + k, random_leaf(10 + random_below(40)));
        end
      end
      for (int n = 0; n < 40; n++) begin
        group_write(256 * random_below(8) + random_below(256), spread_group());
      end
      for (int n = 0; n < 6; n++) begin
        group = 256 * random_below(8) + random_below(256);
        group_write_raw(group, flip_bits(encode(spread_group()), random_below(128),
                                         random_below(2) ? random_below(128) : -1));
      end

      rounds = 10;
      if ($value$plusargs("rounds=%d", rounds)) begin
      end
      for (int round = 0; round < rounds; round++) begin
        lookups_random(20 + random_below(81), 0, 255);
        cpl_ready_percent = 30 + random_below(71);

        // events, with group writes beside them that cannot meet them
        burst = 1 + random_below(6);
        for (int n = 0; n < burst; n++) begin
          adjacency = 61 * random_below(16) + 10;
          operation = random_below(3);
          if (random_below(12) == 0) begin
            operation = 3;
          end
          send_event(adjacency, 61 * random_below(16) + 10, operation);
        end
        for (int n = 0; n < 2; n++) begin
          busy_groups(marked);
          group = 256 * random_below(8) + random_below(256);
          if (!marked[group]) begin
            group_write(group, spread_group());
          end
        end
        wait_events(60000);

        // table changes and reads between events
        case (random_below(4))
          0: begin
            group = 256 * random_below(8) + random_below(256);
            group_write_raw(group, flip_bits(encode(spread_group()), random_below(128), -1));
          end
          1: begin
            adjacency = random_below(16);
            leaf_write(64 + 4 * adjacency + random_below(2), random_leaf(5 + random_below(60)));
          end
          2: begin
            adjacency = random_below(14);
            value = model.summary[61 * adjacency + 10];
            value[7:0] = random32();
            value[42:32] = 64 + 4 * adjacency;
            value[31:8] = '0;
            for (int k = 0; k < 8 && $countones(value[7:0]) > 2; k++) begin
              value[7:0] = value[7:0] & (value[7:0] - 8'd1);
            end
            summary_write(61 * adjacency + 10, value);
          end
          default: begin
            group_write(256 * random_below(8) + random_below(256), spread_group());
          end
        endcase
        group_read(256 * random_below(8) + random_below(256));
        summary_read(61 * random_below(16) + 10);
        leaf_read(64 + 4 * random_below(16) + random_below(2));
      end
      lookups_idle();
      check_counters();
      finish_bench();
    endtask

    // lookups racing rewrites

    task test_races();
      logic [255:0] lane_zero;
      logic [255:0] lane_one;
      int marked[$];
      int bank_two[$];
      longint cycles;
      start_tables();

      write_groups(24, 0, 4, 40, 4);
      for (int n = 0; n < 4; n++) begin
        leaf_write(300 + n, random_leaf(60));
      end
      summary_write(40, summary_word(32'h0000_000F, 300, 1'b1));
      leaf_write(304, '1);
      summary_write(41, summary_word(32'h0000_0001, 304, 1'b1));

      // a sequential sweep on every port during a walk of four leaves
      for (int p = 0; p < 8; p++) begin
        lookup_mode[p] = MODE_SWEEP;
        lookup_rate[p] = 100;
        lookup_low[p] = 0;
        lookup_high[p] = 127;
        lookup_next[p] = p;
      end
      send_event(40, 42, OP_REPLACE);
      wait_events(40000);
      wait_core(300);

      // a full-rate stream on bank 1 of lane 0 holds the event, a half-rate one lets it finish
      lookups_random(50, 0, 31);
      lookup_mode[0] = MODE_BANK;
      lookup_bank[0] = 1;
      lookup_rate[0] = 100;
      send_event(41, 43, OP_REACTIVATE);
      wait_core(800);
      if (model.outstanding.size() == 0) begin
        fail("event completed while lookups took every cycle of a bank it rewrites");
      end
      lookup_rate[0] = 50;
      wait_events(40000);
      wait_core(200);

      // the last slice is empty in most lanes while lookups hold one bank of lane 0
      for (int i = 0; i < 256; i++) begin
        lane_zero[i] = i % 8 == 0;
        lane_one[i] = i == 9;
      end
      for (int n = 0; n < 32; n++) begin
        group_write(256 * 4 + 8 * n, random_group(44, 2));
      end
      group_write(256 * 5 + 9, random_group(44, 2));
      leaf_write(310, lane_zero);
      leaf_write(311, lane_one);
      summary_write(44, summary_word(32'h0000_0030, 310, 1'b1));
      lookups_idle();
      for (int n = 0; n < 32; n++) begin
        marked.push_back(32 * 4 + n);
        if (n % 4 == 2) begin
          bank_two.push_back(32 * 4 + n);
        end
      end
      lookup_list[0] = bank_two;
      lookup_next[0] = 0;
      lookup_rate[0] = 100;
      lookup_mode[0] = MODE_LIST;
      lookup_list[1].delete();
      lookup_list[1].push_back(32 * 5 + 1);
      lookup_next[1] = 0;
      lookup_rate[1] = 30;
      lookup_mode[1] = MODE_LIST;
      send_event(44, 45, OP_REPLACE);
      wait_core(500);
      if (model.outstanding.size() == 0) begin
        fail("event completed while lookups took every cycle of a bank holding its groups");
      end
      lookup_list[0] = marked;
      wait_events(40000);
      wait_core(300);
      lookups_idle();

      // every lane holds one bank while a full leaf rewrites its groups, so that several write-backs wait in
      // each buffer and lookups of them are forwarded
      write_groups(16, 6, 1, 47, 1);
      leaf_write(312, '1);
      summary_write(47, summary_word(32'h0000_0040, 312, 1'b1));
      for (int round = 0; round < 4; round++) begin
        for (int p = 0; p < 8; p++) begin
          lookup_list[p].delete();
          for (int j = (p + round) % 4; j < 32; j += 4) begin
            lookup_list[p].push_back(32 * 6 + j);
          end
          lookup_next[p] = 0;
          lookup_rate[p] = 100;
          lookup_gap[p] = 0;
          lookup_mode[p] = MODE_LIST;
        end
        send_event(47, 48 + round, round % 2 == 0 ? OP_REPLACE : OP_DEACTIVATE);
        wait_core(300);
        if (model.outstanding.size() == 0) begin
          fail("event completed while every lane held a bank that it rewrites");
        end

        // short openings let groups be read, and their write-backs then wait in the buffer
        for (int p = 0; p < 8; p++) begin
          lookup_gap[p] = 3 + p % 4;
        end
        wait_events(40000);
        for (int p = 0; p < 8; p++) begin
          lookup_gap[p] = 0;
        end
        wait_events(40000);
        lookups_idle();
        for (int p = 0; p < 8; p++) begin
          for (int j = 0; j < 32; j++) begin
            lookup_queue[p].push_back(32 * 6 + j);
          end
        end
        wait_lookups();
      end

      // every group of lane 0 and 1 in blocks 4 and 5 once more, after the completion
      for (int x = 128; x < 192; x++) begin
        lookup_queue[0].push_back(x);
        lookup_queue[1].push_back(x);
      end
      wait_lookups();
      run_event(44, 46, OP_DEACTIVATE, cycles);
      check_counters();
      finish_bench();
    endtask

    // error injection

    task test_errors();
      int group;
      logic [111:0] data;
      logic [127:0] clean;
      logic [255:0] marks;
      longint cycles;
      int groups[$];
      int flipped;
      start_tables();

      // held in the write buffer by lookups on the bank, then drained
      group = 8 * 6;
      group_write(group, random_group(60, 2));
      data = random_group(60, 2);
      clean = encode(data);
      held_write(group, flip_bits(clean, 13, -1), 1'b1, 150);
      lookup_groups('{group});
      held_write(group, flip_bits(encode(random_group(60, 2)), 40, 97), 1'b1, 150);
      lookup_groups('{group});
      held_write(group + 8 * 4, flip_bits(encode(random_group(60, 2)), 120, -1), 1'b1, 150);
      held_write(group + 8 * 8, flip_bits(encode(random_group(60, 2)), 58, 126), 1'b1, 150);
      held_write(group + 8 * 12, flip_bits(encode(random_group(60, 2)), 70, 125), 1'b1, 150);
      held_write(group + 8 * 16, encode(random_group(60, 2)), 1'b0, 150);
      lookup_groups('{group, group + 32, group + 64, group + 96, group + 128});
      for (int n = 0; n < 6; n++) begin
        group_read(group + 32 * n);
      end

      // rewrites of corrected and uncorrectable groups, in every lane and both halves
      marks = '0;
      for (int n = 0; n < 96; n++) begin
        int i;
        int first;
        i = n;
        marks[i] = 1'b1;
        first = random_below(55);
        case ((n / 8 + n / 64) % 8)
          0: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), first, first + 1));
          1: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), 64 + first, 64 + first + 1));
          2: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), first, -1));
          3: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), 120 + random_below(8), -1));
          4: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), first, 56 + random_below(8)));
          5: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), 64 + first, -1));
          6: group_write(256 * 2 + i, random_group(60, 2));
          default: group_write_raw(256 * 2 + i, flip_bits(encode(random_group(60, 2)), random_below(56),
                                                          64 + random_below(56)));
        endcase
      end
      leaf_write(700, marks);
      summary_write(60, summary_word(32'h0000_0004, 700, 1'b1));
      lookups_random(60, 64, 75);
      run_event(60, 61, OP_REPLACE, cycles);
      for (int i = 0; i < 96; i++) begin
        if (marks[i]) begin
          groups.push_back(256 * 2 + i);
        end
      end
      lookups_idle();
      lookup_groups(groups);
      foreach (groups[n]) begin
        if (n < 6) begin
          group_read(groups[n]);
        end
      end
      run_event(60, 62, OP_DEACTIVATE, cycles);

      // each check bit flipped in both halves, in every bank of lane 0 and in one group a bank elsewhere, so
      // that the four banks, each read by another pipeline, bring every check bit to every decoder
      marks = '0;
      groups.delete();
      for (int j = 0; j < 32; j++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (lane == 0 || j / 4 == lane) begin
            marks[8 * j + lane] = 1'b1;
            groups.push_back(256 * 3 + 8 * j + lane);
          end
        end
      end
      leaf_write(701, marks);
      foreach (groups[n]) begin
        flipped = 56 + (groups[n] / 32) % 8;
        group_write_raw(groups[n], flip_bits(encode(random_group(63, 2)), flipped, flipped + 64));
      end
      summary_write(63, summary_word(32'h0000_0008, 701, 1'b1));
      run_event(63, 64, OP_REPLACE, cycles);
      lookup_groups(groups);
      group_read(groups[0]);
      group_read(groups[groups.size() - 1]);
      check_counters();
      finish_bench();
    endtask

    // operations, matching and rejection

    task test_operations();
      logic [111:0] data;
      logic [111:0] expected;
      logic [255:0] marks;
      longint cycles;
      int first;
      int disabled;
      int unused;
      int twice;
      start_tables();

      first = 256 * 0 + 3;
      disabled = 256 * 0 + 12;
      unused = 256 * 0 + 21;
      twice = 256 * 0 + 30;

      // member 3 uses adjacency 50 with every slot active
      data = random_group(51, 5);
      data[39:30] = 10'd50;
      data[87:80] = 8'hFF;
      data[95:88] = 8'hFF;
      group_write(first, data);

      // member 1 names adjacency 50 but its slot is not enabled
      expected = random_group(51, 5);
      expected[19:10] = 10'd50;
      expected[95:88] = 8'hFD;
      expected[87:80] = 8'h0F;
      group_write(disabled, expected);

      // unused slots at zero never match adjacency 0
      group_write(unused, 112'h0);
      data = random_group(51, 5);
      data[9:0] = 10'd50;
      data[79:70] = 10'd50;
      data[95:88] = 8'h81;
      data[87:80] = 8'h00;
      group_write(twice, data);

      marks = '0;
      marks[3] = 1'b1;
      marks[12] = 1'b1;
      marks[21] = 1'b1;
      marks[30] = 1'b1;
      for (int i = 40; i < 256; i += 7) begin
        marks[i] = 1'b1;
      end
      leaf_write(400, marks);
      summary_write(50, summary_word(32'h0000_0001, 400, 1'b1));
      summary_write(0, summary_word(32'h0000_0001, 400, 1'b1));
      summary_write(60, summary_word(32'h0000_0001, 400, 1'b1));

      // operation 0 then operation 1 on the same adjacency
      run_event(50, 60, OP_DEACTIVATE, cycles);
      data = model.latest(first).entry;
      if (data[83] !== 1'b0) begin
        fail("operation 0 left member 3 active");
      end
      run_event(50, 60, OP_REPLACE, cycles);
      expected = data;
      expected[39:30] = 10'd60;
      expected[83] = 1'b1;
      expect_entry(first, expected, "operation 1 after operation 0");
      run_event(0, 61, OP_REPLACE, cycles);
      expect_entry(unused, 112'h0, "unused slots after an event on adjacency 0");

      // operation 2 brings back a member that operation 0 cleared
      run_event(60, 0, OP_DEACTIVATE, cycles);
      run_event(60, 0, OP_REACTIVATE, cycles);
      expect_entry(first, expected, "operation 2 after operation 0");

      // operation 3 is rejected and changes nothing
      run_event(60, 70, OP_INVALID, cycles);
      run_event(50, 70, OP_INVALID, cycles);
      expect_entry(first, expected, "after operation 3");

      // leaf ranges at the end of the leaf store
      for (int n = 2040; n < 2048; n++) begin
        leaf_write(n, random_leaf(20));
      end
      summary_write(70, summary_word(32'h0000_01FF, 2040, 1'b1));
      summary_write(71, summary_word(32'h0000_00FF, 2040, 1'b1));
      summary_write(72, summary_word(32'h8000_00FF, 2041, 1'b1));
      run_event(70, 71, OP_REPLACE, cycles);
      run_event(71, 72, OP_DEACTIVATE, cycles);
      run_event(72, 73, OP_REPLACE, cycles);

      // an invalid summary or an empty mask walks nothing
      summary_write(80, summary_word(32'h0000_000F, 300, 1'b0));
      summary_write(81, summary_word(32'h0000_0000, 300, 1'b1));
      run_event(80, 1, OP_REPLACE, cycles);
      run_event(81, 1, OP_DEACTIVATE, cycles);
      run_event(80, 1, OP_INVALID, cycles);
      for (int n = 0; n < 6; n++) begin
        send_event(n % 2 ? 70 : 50, n, OP_INVALID);
      end
      wait_events(20000);
      check_counters();
      finish_bench();
    endtask

    // completion back-pressure

    task test_backpressure();
      int taken;
      start_tables();
      write_groups(24, 0, 2, 90, 3);
      for (int n = 0; n < 3; n++) begin
        leaf_write(800 + n, random_leaf(30));
        summary_write(90 + n, summary_word(32'h1 << n, 800 + n, 1'b1));
      end
      lookups_random(40, 0, 63);
      wait_core(10);
      if (evt_ready_seen !== 1'b1) begin
        fail("evt_ready is low with no event held");
      end

      // completions refused until the block stops taking events
      cpl_ready_percent = 0;
      for (int n = 0; n < 16; n++) begin
        send_event(90 + n % 3, 93, n % 3);
      end
      wait_core(3000);
      taken = accepted_events;
      if (evt_ready_seen !== 1'b0) begin
        fail("evt_ready high with completions refused and events waiting");
      end
      wait_core(1000);
      if (accepted_events != taken) begin
        fail("an event was taken while every completion was refused");
      end
      note($sformatf("%0d events taken with completions refused", taken));

      // long stretches of cpl_ready low and short ones high
      for (int stretch = 0; stretch < 5; stretch++) begin
        cpl_ready_percent = 100;
        wait_core(2 + random_below(30));
        cpl_ready_percent = 0;
        wait_core(300 + random_below(900));
      end
      cpl_ready_percent = 35;
      for (int n = 0; n < 20; n++) begin
        send_event(90 + random_below(3), 93, random_below(3));
      end
      wait_events(80000);
      cpl_ready_percent = 100;
      lookups_idle();
      check_counters();
      finish_bench();
    endtask

    // every summary and leaf that the bench has written, read back
    task read_back_index();
      for (int a = 0; a < 1024; a++) begin
        if (model.summary_known[a]) begin
          summary_read(a);
        end
      end
      for (int n = 0; n < 2048; n++) begin
        if (model.leaf_known[n]) begin
          leaf_read(n);
        end
      end
    endtask

    // apb errors and register behaviour

    task test_apb();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] words [8];
      logic [11:0] unmapped [6];
      logic error;
      int group;
      start_tables();

      check_id();
      apb_read(12'h001, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID at offset 0x001 reads %h", value));
      end

      // refused transfers
      apb_write(REG_ID, 32'h1234_5678, 1'b1);
      apb_write(REG_STATUS, 32'hF, 1'b1);
      check_id();
      unmapped = '{12'h00C, 12'h010, 12'h01C, 12'h040, 12'h400, 12'hFFC};
      foreach (unmapped[n]) begin
        apb_write(unmapped[n], random32(), 1'b1);
        apb_read(unmapped[n], value, 1'b1);
        if (value !== 32'h0) begin
          fail($sformatf("unmapped offset %h reads %h", unmapped[n], value));
        end
      end

      // data and command registers read back
      for (int w = 0; w < 8; w++) begin
        words[w] = random32();
        apb_write(REG_DATA + 12'(4 * w), words[w]);
        data_shadow[w] = words[w];
        data_shadow_valid[w] = 1'b1;
      end
      for (int w = 0; w < 8; w++) begin
        apb_read(REG_DATA + 12'(4 * w), value);
        if (value !== words[w]) begin
          fail($sformatf("DATA%0d reads %h, expected %h", w, value, words[w]));
        end
      end
      summary_write(5, {words[1], words[0]});
      apb_read(REG_COMMAND, value);
      if (value !== command_word(TABLE_SUMMARY, 1'b1, 1'b0, 5)) begin
        fail($sformatf("COMMAND reads %h", value));
      end
      summary_read(5);

      // commands refused with STATUS.error
      table_command(TABLE_SUMMARY, 1'b0, 1'b0, 1024, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("summary 1024 ended with status %b, expected error", status[3:0]));
      end
      table_command(TABLE_LEAF, 1'b1, 1'b0, 2048, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("leaf 2048 ended with status %b, expected error", status[3:0]));
      end
      table_command(TABLE_COUNTER, 1'b0, 1'b0, 36, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("counter 36 ended with status %b, expected error", status[3:0]));
      end
      table_command(TABLE_COUNTER, 1'b1, 1'b0, 3, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("counter write ended with status %b, expected error", status[3:0]));
      end
      group_read(8191);
      summary_read(1023);
      leaf_read(2047);

      // a group in every bank of every lane, and index entries whose addresses differ in one bit each
      for (int lane = 0; lane < 8; lane++) begin
        for (int bank = 0; bank < 4; bank++) begin
          group = 8 * (4 * random_below(256) + bank) + lane;
          group_write(group, random_group(1, 8));
          group_read(group);
        end
      end
      for (int memory = 0; memory < 4; memory++) begin
        summary_write(256 * memory, summary_word(random32(), random_below(2048), random_below(2)));
        for (int k = 0; k < 8; k++) begin
          summary_write(256 * memory + (1 << k), summary_word(random32(), random_below(2048), random_below(2)));
        end
      end
      leaf_write(0, random_leaf(50));
      for (int k = 0; k < 11; k++) begin
        leaf_write(1 << k, random_leaf(50));
      end
      read_back_index();

      // a command and data writes while a group write is held busy
      group = 8 * 9;
      group_write(group, random_group(1, 8));
      lookup_list[1].delete();
      lookup_list[1].push_back(1);
      lookup_list[1].push_back(5);
      lookup_next[1] = 0;
      lookup_rate[1] = 100;
      lookup_mode[1] = MODE_LIST;
      wait_core(10);
      set_data({128'h0, random32(), random32(), random32(), random32()}, 4);
      model.write_group_raw(group, {data_shadow[3], data_shadow[2], data_shadow[1], data_shadow[0]});
      start_command(TABLE_GROUP, 1'b1, 1'b1, group);
      apb_read(REG_STATUS, status);
      if (status[3:0] !== 4'b0001) begin
        fail($sformatf("STATUS is %b right after a command was written, expected busy", status[3:0]));
      end
      apb_write(REG_COMMAND, command_word(TABLE_SUMMARY, 1'b1, 1'b0, 6), 1'b1);
      apb_write(REG_DATA, ~data_shadow[0], 1'b1);
      apb_read(REG_DATA, value);
      if (value !== data_shadow[0]) begin
        fail("a DATA write refused while busy changed DATA0");
      end
      apb_read(REG_COMMAND, value);
      if (value !== command_word(TABLE_GROUP, 1'b1, 1'b1, group)) begin
        fail($sformatf("COMMAND reads %h after a refused write", value));
      end
      lookup_mode[1] = MODE_IDLE;
      wait_command(status);
      expect_done(status, "held raw write");
      model.commit_group(group);
      lookup_groups('{group});
      group_read(group);
      if (model.summary_known[6]) begin
        fail("bench error: summary 6 written");
      end
      check_counters();
      finish_bench();
    endtask

    // resets

    task reset_tables();
      for (int b = 0; b < 4; b++) begin
        leaf_write(500 + b, random_leaf(40));
        summary_write(16 + b, summary_word(32'h1 << b, 500 + b, 1'b1));
      end
      leaf_write(531, random_leaf(40));
      summary_write(31, summary_word(32'h8000_0000, 531, 1'b1));
      write_groups(16, 0, 4, 16, 4);
      write_groups(6, 31, 1, 28, 4);
    endtask

    // the last command before the reset writes a group, and DATA is changed after it without a command
    task odd_commands(output int group, output logic [111:0] written);
      group = 256 * 30 + 8 * random_below(32) + 2;
      written = random_group(16, 4);
      group_write(group, written);
      if (command_count % 2 == 0) begin
        group_write(group, written);
      end
      set_data({128'h0, ~data_shadow[3], ~data_shadow[2], ~data_shadow[1], ~data_shadow[0]}, 4);
      note($sformatf("%0d commands before the reset", command_count));
    endtask

    task reset_traffic();
      lookups_random(100, 0, 127);
      lookup_mode[7] = MODE_RANDOM;
      lookup_low[7] = 992;
      lookup_high[7] = 1023;
      cpl_ready_percent = 50;
      for (int n = 0; n < 8; n++) begin
        send_event(16 + random_below(4), 16 + random_below(4), random_below(3));
      end
    endtask

    // events on block 31 that leave the same result however many of them run
    task hold_events_block31();
      event_queue.delete();
      for (int n = 0; n < 4; n++) begin
        send_event(31, 5, OP_REACTIVATE);
      end
    endtask

    task drop_lost_events();
      pic_ref_event item;
      for (int n = model.outstanding.size() - 1; n >= 0; n--) begin
        item = model.outstanding[n];
        if (item.maybe_dropped) begin
          note($sformatf("event with tag %0d was lost in the reset", item.data[31:24]));
          model.drop_event(item);
          model.outstanding.delete(n);
        end
      end
    endtask

    task after_reset(input int group, input logic [111:0] written);
      wait_events(60000);
      lookups_idle();
      resolve_groups();
      expect_entry(group, written, "last written group after the reset");
      check_counters();
      for (int n = 0; n < 4; n++) begin
        send_event(16 + n, 17, OP_REPLACE);
      end
      wait_events(60000);
      lookups_random(100, 0, 127);
      wait_core(200);
      lookups_idle();
      check_counters();
    endtask

    // a core reset of the given length, with the port windows the monitors check
    task core_reset_pulse(input int cycles);
      wait_core(1);
      #0.2ns;
      core_reset_fall();
      wait_core(cycles);
      #0.3ns;
      core_reset_release();
      wait (!core_reset_active);
      wait_pclk(3);
    endtask

    task core_reset_release();
      core_reset_n = 1'b1;
      core_rise_evt_edge = evt_edge_count;
      model.clear_counters();
      drop_lost_events();
    endtask

    // work that was reported finished just before a core reset is still there after it
    task finished_then_reset();
      int group;
      logic [255:0] marks;
      longint cycles;
      int completed;
      group = 256 * 29 + 8;
      group_write(group, random_group(900, 1));
      marks = '0;
      marks[8] = 1'b1;
      leaf_write(1000, marks);
      summary_write(900, summary_word(32'h2000_0000, 1000, 1'b1));

      // an event whose only write-back is held by lookups on its bank, reset in the cycle after cpl_valid
      lookup_list[0].delete();
      lookup_list[0].push_back(929);
      lookup_list[0].push_back(933);
      lookup_next[0] = 0;
      lookup_rate[0] = 100;
      lookup_mode[0] = MODE_LIST;
      completed = completed_events;
      send_event(900, 901, OP_REPLACE);
      wait_core(400);
      if (completed_events != completed) begin
        fail("event completed while lookups held the bank of its only group");
      end
      lookup_mode[0] = MODE_IDLE;
      while (completed_events == completed) begin
        wait_core(1);
      end
      core_reset_pulse(60);
      group_read(group);
      lookup_groups('{group});

      // a table write held in the write buffer, reset in the cycle after STATUS shows done
      note("model counterexample 'table write done before its SRAM write': a held group write, then a core reset");
      held_write(group + 16, encode(random_group(900, 1)), 1'b0, 300);
      core_reset_pulse(60);
      group_read(group + 16);
      lookup_groups('{group + 16});
    endtask

    task test_reset_core();
      int group;
      logic [111:0] written;
      int pending_group;
      int port;
      logic [111:0] data;
      logic [127:0] padded;
      logic [31:0] status;
      logic ready;
      logic error;
      start_tables();
      finished_then_reset();
      reset_tables();
      odd_commands(group, written);
      reset_traffic();
      wait_core(300 + random_below(300));

      // a group write waiting behind the events when the reset comes
      pending_group = 256 * 3 + 8 * random_below(32) + 5;
      port = pic_ref_model::group_lane(pending_group);
      lookup_list[port].delete();
      lookup_list[port].push_back(pic_ref_model::group_local(pending_group));
      lookup_list[port].push_back(pic_ref_model::group_local(pending_group) + 4);
      lookup_next[port] = 0;
      lookup_rate[port] = 100;
      lookup_mode[port] = MODE_LIST;
      data = random_group(16, 4);
      padded = {16'h0, data};
      model.write_group(pending_group, data);
      set_data({128'h0, padded}, 4);
      start_command(TABLE_GROUP, 1'b1, 1'b0, pending_group);
      wait_core(100);
      apb_write(REG_DATA, random32(), 1'b1);

      wait_core(1);
      #0.2ns;
      core_reset_fall();
      hold_events_block31();
      #60ns;
      apb_read(REG_STATUS, status);
      if (status[3:0] !== 4'b0100) begin
        fail($sformatf("STATUS is %b in the core reset, expected aborted", status[3:0]));
      end
      table_write_active = 1'b0;
      model.mark_unresolved(pending_group);
      lookup_mode[port] = MODE_RANDOM;
      set_data({random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()}, 4);
      apb_write(REG_COMMAND, command_word(TABLE_GROUP, 1'b0, 1'b0, 3), 1'b1);
      apb_read(REG_STATUS, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("STATUS is %b after a command in the core reset, expected error", status[3:0]));
      end

      // release just before an access phase ends, so that the access ends at the first pclk edge after it
      core_edge_in_access(KIND_RELEASE, command_word(TABLE_GROUP, 1'b0, 1'b0, 3), ready, error);
      model.clear_counters();
      drop_lost_events();
      if (ready !== 1'b1 || error !== 1'b1) begin
        fail($sformatf("COMMAND write in the first pclk cycle after the core reset: pready %b pslverr %b", ready,
                       error));
      end
      apb_read(REG_STATUS, status);
      if (status[3:0] !== 4'b1000) begin
        fail($sformatf("STATUS is %b after a command in the first cycle, expected error", status[3:0]));
      end

      // a command three pclk edges after evt_ready rises is taken
      wait (!core_reset_active);
      wait_pclk(3);
      group_read(pending_group);
      after_reset(group, written);
      finish_bench();
    endtask

    task test_reset_evt();
      int group;
      logic [111:0] written;
      start_tables();
      reset_tables();
      odd_commands(group, written);
      reset_traffic();
      cpl_ready_percent = 20;
      wait_core(400 + random_below(300));

      wait_core(1);
      #0.3ns;
      evt_reset_n = 1'b0;
      evt_reset_active = 1'b1;
      evt_fall_edge = evt_edge_count;
      foreach (model.outstanding[n]) begin
        model.outstanding[n].maybe_dropped = 1'b1;
      end
      hold_events_block31();
      wait_core(12);
      drop_lost_events();
      completion_shown = 1'b0;
      model.counters_known = 1'b0;
      quiet_after = core_cycle + 100000;
      #50ns;
      wait_evt(1);
      #0.1ns;
      evt_reset_n = 1'b1;
      evt_rise_edge = evt_edge_count;
      drop_lost_events();
      cpl_ready_percent = 100;
      group_read(group);
      wait_events(60000);
      quiet_after = core_cycle + 2000;
      wait_core(2000);
      after_reset(group, written);
      finish_bench();
    endtask

    task test_reset_apb();
      int group;
      logic [111:0] written;
      int held_group;
      int port;
      logic [111:0] data;
      logic [127:0] padded;
      logic [31:0] status;
      logic [31:0] value;
      logic [31:0] first_word;
      start_tables();
      reset_tables();
      odd_commands(group, written);
      reset_traffic();
      wait_events(60000);

      // a group write held by lookups on its bank when presetn falls
      held_group = 256 * 2 + 8 * 7 + 3;
      port = pic_ref_model::group_lane(held_group);
      lookup_list[port].delete();
      lookup_list[port].push_back(pic_ref_model::group_local(held_group));
      lookup_list[port].push_back(pic_ref_model::group_local(held_group) + 4);
      lookup_next[port] = 0;
      lookup_rate[port] = 100;
      lookup_mode[port] = MODE_LIST;
      data = random_group(16, 4);
      padded = {16'h0, data};
      model.write_group(held_group, data);
      set_data({128'h0, padded}, 4);
      start_command(TABLE_GROUP, 1'b1, 1'b0, held_group);
      wait_core(300);

      wait_pclk(1);
      #1ns;
      apb_reset_n = 1'b0;
      apb_reset_active = 1'b1;
      apb_fall_edge = pclk_cycle;
      wait_pclk(6);
      #1ns;
      apb_reset_n = 1'b1;

      // a transfer started in the first cycle waits for pready and then completes
      first_word = random32();
      apb_write(REG_DATA, first_word);
      apb_reset_active = 1'b0;
      apb_read(REG_DATA, value);
      if (value !== first_word) begin
        fail($sformatf("DATA0 reads %h after a write in the first cycle after presetn, expected %h", value,
                       first_word));
      end
      data_shadow[0] = first_word;
      apb_read(REG_STATUS, status);
      if (status[3:1] !== 3'b000) begin
        fail($sformatf("STATUS is %b after presetn", status[3:0]));
      end
      if (status[STATUS_BUSY] === 1'b1) begin
        apb_write(REG_COMMAND, command_word(TABLE_GROUP, 1'b0, 1'b0, 0), 1'b1);
      end

      // once the bank is free the command runs to its end, if the core had taken it
      lookup_mode[port] = MODE_IDLE;
      wait_command(status);
      if (status[3:0] !== 4'b0000) begin
        fail($sformatf("STATUS is %b once the held command ended, expected 0", status[3:0]));
      end
      model.mark_unresolved(held_group);
      wait_core(50);
      after_reset(group, written);

      // presetn in the pclk cycle after a COMMAND write: the command runs once or not at all, and nothing else
      note("model counterexample 'command registers cleared by presetn': presetn right after a COMMAND write");
      held_group = 256 * 28 + 8 * random_below(32) + 6;
      data = random_group(16, 4);
      model.write_group(held_group, data);
      set_data({144'h0, data}, 4);
      start_command(TABLE_GROUP, 1'b1, 1'b0, held_group);
      #1ns;
      apb_reset_n = 1'b0;
      apb_reset_active = 1'b1;
      apb_fall_edge = pclk_cycle;
      wait_pclk(5);
      #1ns;
      apb_reset_n = 1'b1;
      set_data({144'h0, random_group(16, 4)}, 1);
      apb_reset_active = 1'b0;
      wait_command(status);
      if (status[3:0] !== 4'b0000) begin
        fail($sformatf("STATUS is %b after presetn cut a command short, expected 0", status[3:0]));
      end
      model.mark_unresolved(held_group);
      finish_bench();
    endtask

    // counterexamples of the protocol models

    // from the middle of a four-leaf event on, a lookup takes the bank that one pipeline claims first in every
    // cycle, so that the pipeline can only write back the groups it holds in banks it falls back to
    task claim_stream();
      int taken;
      longint idle_cycles;
      longint cycles;
      note("model counterexample 'no fallback bank': lookups on the first-claim bank of one pipeline");
      for (int n = 0; n < 4; n++) begin
        leaf_write(1500 + n, '1);
      end
      summary_write(700, summary_word(32'h0000_00F0, 1500, 1'b1));
      run_event(700, 701, OP_REPLACE, idle_cycles);
      for (int phase = 0; phase < 4; phase++) begin
        taken = accepted_events;
        send_event(700, 702 + phase, phase % 2 == 0 ? OP_REPLACE : OP_REACTIVATE);
        wait (accepted_events > taken);
        wait_core(20 + 8 * phase);
        lookup_mode[0] = MODE_CLAIM;
        lookup_bank[0] = phase;
        lookup_rate[0] = 100;
        lookup_gap[0] = 0;
        wait_events(3 * int'(idle_cycles));
        lookups_idle();
        wait_events(40000);
        cycles = -1;
        if (completion_cycle.exists(last_accepted.serial)) begin
          cycles = completion_cycle[last_accepted.serial] - accept_cycle[last_accepted.serial];
        end
        note($sformatf("phase %0d: %0d cycles, %0d with lookups idle", phase, cycles, idle_cycles));

        // the stream takes a quarter of the bank cycles, which may slow the rewrites by a third at most
        if (cycles < 0 || 3 * cycles > 4 * idle_cycles + 24) begin
          fail($sformatf("four-leaf event took %0d cycles with a lookup on one pipeline's first claim, %0d with lookups idle",
                         cycles, idle_cycles));
        end
      end
    endtask

    // a table write held in the buffer by a lookup of its own group in every cycle
    task forward_every_cycle();
      int group;
      int port;
      logic [111:0] data;
      logic [31:0] status;
      logic [255:0] words;
      string message;
      note("model counterexample 'lookup without buffer forwarding': a lookup of the written group in every cycle");
      group = 8 * (4 * random_below(256) + random_below(4)) + 3;
      port = pic_ref_model::group_lane(group);
      group_write(group, random_group(30, 4));
      lookup_list[port].delete();
      lookup_list[port].push_back(pic_ref_model::group_local(group));
      lookup_next[port] = 0;
      lookup_rate[port] = 100;
      lookup_gap[port] = 0;
      lookup_mode[port] = MODE_LIST;
      wait_core(20);

      // a table read waits while lookups take every cycle of its bank
      start_command(TABLE_GROUP, 1'b0, 1'b0, group);
      wait_core(100);
      apb_read(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("read of group %0d reported %b while lookups of it held its bank", group, status[3:0]));
      end
      lookup_mode[port] = MODE_IDLE;
      wait_command(status);
      expect_done(status, $sformatf("read of group %0d held by its own lookups", group));
      get_data(words, 4);
      message = model.check_raw_read(group, words[127:0]);
      if (message != "") begin
        fail($sformatf("held read of group %0d: %s", group, message));
      end
      lookup_mode[port] = MODE_LIST;
      wait_core(20);

      data = random_group(30, 4);
      set_data({144'h0, data}, 4);
      model.write_group(group, data);
      watch_group = group;
      watch_forwarded = 0;
      watch_direct = 0;
      start_command(TABLE_GROUP, 1'b1, 1'b0, group);
      wait_core(300);
      apb_read(REG_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("write of group %0d reported %b while lookups of it held its bank", group, status[3:0]));
      end
      if (watch_forwarded == 0) begin
        fail($sformatf("no lookup of group %0d returned its new entry forwarded while the write was held", group));
      end
      if (watch_direct != 0) begin
        fail($sformatf("%0d lookups of group %0d returned the new entry without the forwarded flag while the write was held",
                       watch_direct, group));
      end
      note($sformatf("%0d lookups forwarded while the write was held", watch_forwarded));
      lookup_mode[port] = MODE_IDLE;
      wait_command(status);
      expect_done(status, $sformatf("write of group %0d held by its own lookups", group));
      model.commit_group(group);
      watch_group = -1;
      wait_lookups();
      group_read(group);
    endtask

    // one group in every lane, and in each round one lane reads its group in a short opening of a lookup
    // stream on its bank, whose write-back then waits in the buffer while the stream holds the bank. The other
    // lanes finish at once, so that the completion waits for the held lane alone.
    task held_write_backs();
      int groups[$];
      int slot;
      int completed;
      int taken;
      int lane;
      logic [255:0] marks;
      note("model counterexample 'lane_done without the drain condition': a held write-back in each lane in turn, then a core reset after the completion");
      marks = '0;
      for (int p = 0; p < 8; p++) begin
        slot = random_below(32);
        groups.push_back(256 * 11 + 8 * slot + p);
        marks[8 * slot + p] = 1'b1;
      end
      leaf_write(1510, marks);
      foreach (groups[n]) begin
        group_write(groups[n], random_group(720, 1));
      end
      summary_write(720, summary_word(32'h0000_0800, 1510, 1'b1));
      summary_write(721, summary_word(32'h0000_0800, 1510, 1'b1));
      for (int round = 0; round < 8; round++) begin
        lane = round;
        lookup_list[lane].delete();
        lookup_list[lane].push_back(groups[lane] / 8);
        lookup_list[lane].push_back((groups[lane] / 8 + 4) % 1024);
        lookup_next[lane] = 0;
        lookup_rate[lane] = 100;
        lookup_gap[lane] = 0;
        lookup_mode[lane] = MODE_LIST;
        wait_core(20);
        completed = completed_events;
        taken = accepted_events;
        send_event(round == 0 ? 720 : 721, 721, round == 0 ? OP_REPLACE : round % 2 == 1 ? OP_DEACTIVATE : OP_REACTIVATE);
        wait (accepted_events > taken);
        wait_core(60);
        lookup_mode[lane] = MODE_IDLE;
        wait_core(3);
        lookup_mode[lane] = MODE_LIST;
        wait_core(150);
        if (completed_events != completed) begin
          fail($sformatf("event completed while lookups held the write-back of its group in lane %0d", lane));
        end
        lookup_mode[lane] = MODE_IDLE;
        while (completed_events == completed) begin
          wait_core(1);
        end
      end
      core_reset_pulse(RESET_CYCLES);
      lookup_groups(groups);
      foreach (groups[n]) begin
        group_read(groups[n]);
      end
    endtask

    // Each bank in turn is held by lookups with a one-cycle opening every five cycles, or five or six in
    // lane 0. A group read in an opening finishes while the bank is taken, and an opening drains the buffer
    // only when its claimant owns the lowest entry, so the buffer fills up. Lane 0 has sixteen groups in each
    // bank, which keeps its buffers full with reads still pending, and the other lanes have three.
    task buffer_fill();
      int count;
      logic [111:0] data;
      logic [511:0] marks;
      note("write buffers filled with reads pending, each bank in turn");
      data = random_group(734, 4);
      for (int m = 0; m < 4; m++) begin
        data[10*m +: 10] = 10'(730 + m);
      end
      data[87:80] = 8'hFF;
      data[95:88] = 8'hFF;

      // groups that differ in the backup pointer alone, so that each write changes one DATA register
      marks = '0;
      for (int j = 0; j < 64; j++) begin
        for (int lane = 0; lane < 8; lane++) begin
          marks[8 * j + lane] = lane == 0 || j < 12;
        end
      end
      for (int i = 0; i < 512; i++) begin
        if (marks[i]) begin
          group_write(256 * 16 + i, {16'(i), data[95:0]});
        end
      end
      leaf_write(1520, marks[255:0]);
      leaf_write(1521, marks[511:256]);
      for (int m = 0; m < 4; m++) begin
        summary_write(730 + m, summary_word(32'h0003_0000, 1520, 1'b1));
      end

      // four events for each bank, which clear or set the active bit of members 0 to 3 in every group
      for (int round = 0; round < 16; round++) begin
        for (int lane = 0; lane < 8; lane++) begin
          count = lane == 0 ? 64 : 12;
          lookup_list[lane].delete();
          for (int j = (lane + round / 4) % 4; j < count; j += 4) begin
            lookup_list[lane].push_back(32 * 16 + j);
          end
          lookup_next[lane] = 0;
          lookup_rate[lane] = 100;
          lookup_gap[lane] = 0;
          lookup_period[lane] = 4;
          lookup_spread[lane] = lane == 0 ? 2 : 1;
          lookup_countdown[lane] = 0;
          lookup_mode[lane] = MODE_LIST;
        end
        send_event(730 + round % 4, 740, round / 4 % 2 == 0 ? OP_DEACTIVATE : OP_REACTIVATE);
        wait_events(40000);
        lookups_idle();
        for (int lane = 0; lane < 8; lane++) begin
          lookup_period[lane] = 32;
          lookup_spread[lane] = 0;
          for (int j = 0; j < (lane == 0 ? 64 : 12); j++) begin
            lookup_queue[lane].push_back(32 * 16 + j);
          end
        end
        wait_lookups();
      end
    endtask

    // A lookup stream holds one bank of lane 0 and leaves it free every fifth cycle, while an event rewrites
    // eight groups of that bank. The claimant of an opening comes round again four openings later, so the
    // first four groups are read in four openings and their write-backs wait in the buffer. In each of the
    // next four openings the claimant owns the lowest entry and writes it back before it reads, and the
    // buffer is empty when the last four are read. Every lookup of the groups is judged against the
    // openings in which this order puts each read and write-back, with the first read at any opening.
    task drain_order();
      int groups[$];
      logic [111:0] old_entry [8];
      logic [111:0] new_entry [8];
      logic [255:0] marks;
      longint first;
      longint last;
      note("write-back order in a bank held by lookups with an opening every fifth cycle, each bank in turn");
      for (int bank = 0; bank < 4; bank++) begin
        groups.delete();
        marks = '0;
        for (int j = bank; j < 32; j += 4) begin
          marks[8 * j] = 1'b1;
          groups.push_back(256 * 16 + 8 * j);
        end
        leaf_write(1522 + bank, marks);
        summary_write(730, summary_word(32'h0001_0000, 1522 + bank, 1'b1));
        foreach (groups[n]) begin
          old_entry[n] = model.latest(groups[n]).entry;
        end

        lookup_list[0].delete();
        foreach (groups[n]) begin
          lookup_list[0].push_back(pic_ref_model::group_local(groups[n]));
        end
        lookup_next[0] = 0;
        lookup_rate[0] = 100;
        lookup_gap[0] = 1;
        lookup_period[0] = 5;
        lookup_spread[0] = 0;
        lookup_mode[0] = MODE_LIST;
        wait_core(20);
        lookup_trace.delete();
        trace_port = 0;
        first = core_cycle;
        send_event(730, 740, OP_DEACTIVATE);
        wait_events(4000);
        wait_core(40);
        last = core_cycle - 8;
        lookups_idle();
        trace_port = -1;
        lookup_period[0] = 32;
        lookup_gap[0] = 0;
        foreach (groups[n]) begin
          new_entry[n] = model.latest(groups[n]).entry;
        end
        judge_drain_order(groups, old_entry, new_entry, first, last, bank);
      end
    endtask

    function void judge_drain_order(input int groups[$], input logic [111:0] old_entry [8],
                                    input logic [111:0] new_entry [8], input longint first, input longint last,
                                    input int bank);
      bit busy [longint];
      longint openings[$];
      bit found;
      int mismatches;
      int slot;
      longint finish_edge;
      longint drain_edge;
      longint edge_number;
      logic [111:0] expected;
      bit forwarded;
      string reason;
      string first_reason;

      foreach (lookup_trace[n]) begin
        busy[lookup_trace[n].cycle] = 1'b1;
      end
      for (longint c = first; c <= last; c++) begin
        if (!busy.exists(c)) begin
          openings.push_back(c);
        end
      end

      // the request taken at edge c holds the bank at edge c + 1, and its buffer search sees that edge's state
      found = 1'b0;
      for (int o = 0; o + 16 <= openings.size() && !found; o++) begin
        mismatches = 0;
        foreach (lookup_trace[n]) begin
          if (lookup_trace[n].cycle < first || lookup_trace[n].cycle > last) begin
            continue;
          end
          slot = -1;
          foreach (groups[k]) begin
            if (groups[k] == lookup_trace[n].group) begin
              slot = k;
            end
          end
          finish_edge = openings[o + 8 * (slot / 4) + slot % 4] + 1 + 4;
          drain_edge = openings[o + 8 * (slot / 4) + slot % 4 + 4] + 1;
          edge_number = lookup_trace[n].cycle + 1;
          if (edge_number < finish_edge) begin
            expected = old_entry[slot];
            forwarded = 1'b0;
          end else begin
            expected = new_entry[slot];
            forwarded = edge_number < drain_edge;
          end
          if (lookup_trace[n].entry !== expected || lookup_trace[n].flags !== {forwarded, 2'b00}) begin
            mismatches++;
            if (mismatches == 1) begin
              reason = $sformatf("group %0d taken at cycle %0d flags %b, expected the %s entry with flags %b",
                                 lookup_trace[n].group, lookup_trace[n].cycle, lookup_trace[n].flags,
                                 edge_number < finish_edge ? "old" : "new", {forwarded, 2'b00});
            end
          end
        end
        if (mismatches == 0) begin
          found = 1'b1;
          note($sformatf("bank %0d: %0d lookups fit the first read in opening %0d of %0d", bank,
                         lookup_trace.size(), o, openings.size()));
        end else if (o == 0) begin
          first_reason = reason;
        end
      end
      if (!found) begin
        fail($sformatf("lookups of bank %0d of lane 0 fit no order of reads and write-backs in the openings, with the first read in opening 0: %s",
                       bank, first_reason));
      end
    endfunction

    // Each bank of every lane in turn is held by lookups of its eight groups, on the lane's own port, with a
    // free cycle six, then five, cycles after the last, so the claimant of a free cycle is seldom the one of
    // four free cycles before. Every group read in a free cycle finishes while the bank is held and waits in
    // the buffer, and freed entries are given out again lowest first, so a claimant that owns a buffered group
    // need not own the lowest entry. All eight lanes take part in each event and are judged one by one.
    task test_writeback_age();
      int groups [8][$];
      logic [111:0] data;
      logic [111:0] old_entry [8][8];
      logic [111:0] new_entry [8][8];
      logic [255:0] marks;
      longint first;
      longint last;
      start_tables();
      for (int lane = 0; lane < 8; lane++) begin
        for (int j = 0; j < 32; j++) begin
          data = random_group(760, 8);
          data[9:0] = 10'd730;
          data[ACTIVE_LSB +: 8] = 8'hFF;
          data[ENABLE_LSB +: 8] = 8'hFF;
          data[BACKUP_LSB +: 16] = 16'(8 * j + lane);
          group_write(256 * 16 + 8 * j + lane, data);
        end
      end

      for (int bank = 0; bank < 4; bank++) begin
        note($sformatf("bank %0d of every lane held by lookups with a free cycle six, then five, cycles after the last", bank));
        marks = '0;
        for (int lane = 0; lane < 8; lane++) begin
          groups[lane].delete();
          for (int j = bank; j < 32; j += 4) begin
            marks[8 * j + lane] = 1'b1;
            groups[lane].push_back(256 * 16 + 8 * j + lane);
          end
        end
        leaf_write(1522 + bank, marks);
        summary_write(730, summary_word(32'h0001_0000, 1522 + bank, 1'b1));
        for (int lane = 0; lane < 8; lane++) begin
          foreach (groups[lane][n]) begin
            old_entry[lane][n] = model.latest(groups[lane][n]).entry;
          end

          // 72 lookups and 16 free cycles, so that the groups keep their order when the list repeats
          lookup_list[lane].delete();
          for (int n = 0, g = 0; n < 88; n++) begin
            if (n % 11 == 4 || n % 11 == 10) begin
              lookup_list[lane].push_back(-1);
            end else begin
              lookup_list[lane].push_back(pic_ref_model::group_local(groups[lane][g % 8]));
              g++;
            end
          end
          lookup_next[lane] = 0;
          lookup_rate[lane] = 100;
          lookup_gap[lane] = 0;
          lookup_mode[lane] = MODE_LIST;
        end
        wait_core(20);
        lookup_trace.delete();
        trace_port = TRACE_ALL;
        first = core_cycle;
        send_event(730, 740, OP_DEACTIVATE);
        wait_events(4000);
        wait_core(40);
        last = core_cycle - 8;
        lookups_idle();
        trace_port = -1;
        for (int lane = 0; lane < 8; lane++) begin
          foreach (groups[lane][n]) begin
            new_entry[lane][n] = model.latest(groups[lane][n]).entry;
            if (new_entry[lane][n] === old_entry[lane][n]) begin
              fail($sformatf("bench error: the event leaves group %0d unchanged", groups[lane][n]));
            end
          end
          judge_writeback_age(groups[lane], old_entry[lane], new_entry[lane], first, last, bank, lane);
        end
      end
      finish_bench();
    endtask

    // entry that pipeline k writes back, or -1
    function automatic int writeback_entry(input bit held [BANK_BUFFER_ENTRIES], input int owner [BANK_BUFFER_ENTRIES],
                                           input longint age [BANK_BUFFER_ENTRIES], input int k, input bit lowest_only);
      int taken;
      taken = -1;
      foreach (held[e]) begin
        if (lowest_only && held[e]) begin
          return owner[e] == k ? e : -1;
        end
        if (held[e] && owner[e] == k && (taken < 0 || age[e] < age[taken])) begin
          taken = e;
        end
      end
      return taken;
    endfunction

    // Reads and write-backs of a bank's groups in its free cycles from free cycle start on, with pipeline k
    // claiming the bank first when (k + edge + phase) mod 4 is the bank. Free cycles at least five apart let
    // the entry be taken at the read, since the group finishes before the next one. Returns the groups
    // written back, or -1 for closer free cycles. With lowest_only, only the owner of the lowest entry has
    // write-back work, which is the fault that the test looks for. Aside counts the claimants that write back
    // an entry other than the lowest.
    function automatic int bank_order(input longint openings[$], input int start, input int phase, input int bank,
                                      input bit lowest_only, output longint read_edge [8],
                                      output longint drain_edge [8], output int aside, output int aside_free,
                                      output int aside_slot);
      bit held [BANK_BUFFER_ENTRIES];
      int slot [BANK_BUFFER_ENTRIES];
      int owner [BANK_BUFFER_ENTRIES];
      longint age [BANK_BUFFER_ENTRIES];
      longint edge_number;
      longint stamp;
      int claimant;
      int lowest;
      int free_entry;
      int count;
      int next;
      int written;
      int taken;

      foreach (held[e]) begin
        held[e] = 1'b0;
        slot[e] = -1;
        owner[e] = -1;
        age[e] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        read_edge[s] = -1;
        drain_edge[s] = -1;
      end
      aside = 0;
      aside_free = -1;
      aside_slot = -1;
      stamp = 0;
      next = 0;
      written = 0;

      for (int i = start; i < openings.size() && written < 8; i++) begin
        if (i > start && openings[i] - openings[i - 1] < 5) begin
          return -1;
        end
        edge_number = openings[i] + 1;
        claimant = int'((4 + bank - (edge_number + phase) % 4) % 4);
        lowest = -1;
        free_entry = -1;
        count = 0;
        foreach (held[e]) begin
          if (held[e]) begin
            count++;
            if (lowest < 0) begin
              lowest = e;
            end
          end else if (free_entry < 0) begin
            free_entry = e;
          end
        end

        // claimant's write-back, read, then the write-back of the lowest entry
        taken = writeback_entry(held, owner, age, claimant, lowest_only);
        if (taken >= 0 && taken != lowest) begin
          aside++;
          if (aside_free < 0) begin
            aside_free = i;
            aside_slot = slot[taken];
          end
        end
        if (taken < 0 && next < 8 && count < BANK_BUFFER_ENTRIES) begin
          held[free_entry] = 1'b1;
          slot[free_entry] = next;
          owner[free_entry] = claimant;
          age[free_entry] = stamp++;
          read_edge[next] = edge_number;
          next++;
          continue;
        end
        // any other write-back of the bank, by another pipeline or in a cycle that no pipeline takes, is
        // of the lowest entry
        if (taken < 0) begin
          taken = lowest;
        end
        if (taken >= 0) begin
          held[taken] = 1'b0;
          drain_edge[slot[taken]] = edge_number;
          written++;
        end
      end
      return written;
    endfunction

    // lookups that differ from an order of reads and write-backs; the request taken at cycle c holds the bank
    // at edge c + 1
    function automatic int order_mismatches(input int groups[$], input logic [111:0] old_entry [8],
                                            input logic [111:0] new_entry [8], input longint first,
                                            input longint last, input longint read_edge [8],
                                            input longint drain_edge [8], output string reason);
      int mismatches;
      int slot;
      longint edge_number;
      logic [111:0] expected;
      bit renewed;
      bit forwarded;
      mismatches = 0;
      reason = "";
      foreach (lookup_trace[n]) begin
        if (lookup_trace[n].cycle < first || lookup_trace[n].cycle > last) begin
          continue;
        end
        slot = -1;
        foreach (groups[k]) begin
          if (groups[k] == lookup_trace[n].group) begin
            slot = k;
          end
        end
        if (slot < 0) begin
          continue;
        end
        edge_number = lookup_trace[n].cycle + 1;
        renewed = read_edge[slot] >= 0 && edge_number >= read_edge[slot] + 4;
        forwarded = renewed && (drain_edge[slot] < 0 || edge_number < drain_edge[slot]);
        expected = renewed ? new_entry[slot] : old_entry[slot];
        if (lookup_trace[n].entry !== expected || lookup_trace[n].flags !== {forwarded, 2'b00}) begin
          mismatches++;
          if (mismatches == 1) begin
            reason = $sformatf("group %0d taken at cycle %0d returned the %s entry with flags %b, expected the %s entry with flags %b",
                               lookup_trace[n].group, lookup_trace[n].cycle,
                               lookup_trace[n].entry === new_entry[slot] ? "new" :
                               lookup_trace[n].entry === old_entry[slot] ? "old" : "unknown",
                               lookup_trace[n].flags, renewed ? "new" : "old", {forwarded, 2'b00});
          end
        end
      end
      return mismatches;
    endfunction

    // The lookups must fit the specification's order for some first read and rotation, and that order must
    // hold a claimant whose own entry is not the lowest. On a miss, the lowest-entry order names the group
    // that stayed in the buffer.
    function void judge_writeback_age(input int groups[$], input logic [111:0] old_entry [8],
                                      input logic [111:0] new_entry [8], input longint first, input longint last,
                                      input int bank, input int lane);
      bit busy [longint];
      int traced;
      longint openings[$];
      longint read_edge [8];
      longint drain_edge [8];
      longint lowest_read [8];
      longint lowest_drain [8];
      longint held_until;
      int aside;
      int aside_free;
      int aside_slot;
      int unused_free;
      int unused_slot;
      int written;
      int mismatches;
      int fewest;
      int fit_start;
      int fit_phase;
      int fit_aside;
      int best_start;
      int best_phase;
      string reason;
      string best_reason;
      string instead;

      // the cycles that this lane's lookups take; the other lanes' lookups are traced too
      traced = 0;
      foreach (lookup_trace[n]) begin
        foreach (groups[k]) begin
          if (lookup_trace[n].group == groups[k]) begin
            busy[lookup_trace[n].cycle] = 1'b1;
            traced++;
          end
        end
      end
      for (longint c = first; c <= last; c++) begin
        if (!busy.exists(c)) begin
          openings.push_back(c);
        end
      end

      // the specification's order
      fit_start = -1;
      fit_phase = -1;
      fit_aside = 0;
      fewest = -1;
      best_start = -1;
      best_phase = -1;
      best_reason = "no order wrote back all eight groups within the free cycles";
      for (int start = 0; start < openings.size() && fit_start < 0; start++) begin
        for (int phase = 0; phase < 4 && fit_start < 0; phase++) begin
          written = bank_order(openings, start, phase, bank, 1'b0, read_edge, drain_edge, aside, aside_free, aside_slot);
          if (written != 8) begin
            continue;
          end
          mismatches = order_mismatches(groups, old_entry, new_entry, first, last, read_edge, drain_edge, reason);
          if (mismatches == 0) begin
            fit_start = start;
            fit_phase = phase;
            fit_aside = aside;
          end else if (fewest < 0 || mismatches < fewest) begin
            fewest = mismatches;
            best_start = start;
            best_phase = phase;
            best_reason = $sformatf("%0d lookups differ, first %s", mismatches, reason);
          end
        end
      end

      if (fit_start >= 0) begin
        note($sformatf("bank %0d of lane %0d: %0d lookups fit the order with the first read in free cycle %0d of %0d, with %0d write-backs of an entry other than the lowest",
                       bank, lane, traced, fit_start, openings.size(), fit_aside));
        if (fit_aside == 0) begin
          fail($sformatf("bank %0d of lane %0d: no claimant owned a buffered group other than the lowest entry, so the write-back order went untested",
                         bank, lane));
        end
        return;
      end

      // the order of the lowest entry, against which the same lookups are compared to name the held group
      for (int start = 0; start < openings.size(); start++) begin
        for (int phase = 0; phase < 4; phase++) begin
          written = bank_order(openings, start, phase, bank, 1'b1, lowest_read, lowest_drain, aside, unused_free,
                               unused_slot);
          if (written != 8 || order_mismatches(groups, old_entry, new_entry, first, last, lowest_read, lowest_drain,
                                               reason) != 0) begin
            continue;
          end
          void'(bank_order(openings, start, phase, bank, 1'b0, read_edge, drain_edge, aside, aside_free, aside_slot));
          if (aside_free < 0) begin
            continue;
          end
          instead = "wrote back another group";
          for (int s = 0; s < 8; s++) begin
            if (lowest_read[s] == openings[aside_free] + 1) begin
              instead = $sformatf("read group %0d", groups[s]);
            end
          end
          held_until = -1;
          foreach (lookup_trace[n]) begin
            if (lookup_trace[n].group == groups[aside_slot] && lookup_trace[n].flags[FLAG_FORWARDED] === 1'b1) begin
              held_until = lookup_trace[n].cycle;
            end
          end
          fail($sformatf("bank %0d of lane %0d: the claimant of the event's free cycle %0d (cycle %0d) owned buffered group %0d but not the lowest entry and %s instead of writing it back; group %0d was returned forwarded until cycle %0d, %0d cycles after its write-back was due, and was written back at cycle %0d",
                         bank, lane, aside_free - start + 1, openings[aside_free], groups[aside_slot], instead, groups[aside_slot],
                         held_until, held_until + 1 - drain_edge[aside_slot], lowest_drain[aside_slot] - 1));
          return;
        end
      end
      fail($sformatf("lookups of bank %0d of lane %0d fit no order in which a claimant writes back its own oldest buffered group before it reads (first read in free cycle %0d, rotation %0d): %s",
                     bank, lane, best_start, best_phase, best_reason));
    endfunction

    // a raw table write and its complement held in the buffer of every lane, so that every bit of the request
    // register is seen at both values after the cycle that took it
    task held_table_writes();
      int group;
      logic [127:0] codeword;
      note("held raw group writes of a codeword and its complement in every lane");
      for (int lane = 0; lane < 8; lane++) begin
        group = 256 * 12 + 8 * (4 * random_below(8) + lane % 4) + lane;
        codeword = encode(random_group(1, 8));
        held_write(group, codeword, 1'b1, 40);
        held_write(group, ~codeword, 1'b1, 40);
        lookup_groups('{group});
        group_read(group);
      end
    endtask

    // the status that a command may end with when a core reset meets it
    function bit ended(input logic [31:0] status);
      return status[3:0] == 4'b0010 || status[3:0] == 4'b0100 || status[3:0] == 4'b1000;
    endfunction

    task command_resets();
      int group;
      int port;
      logic [111:0] data;
      logic [111:0] stale;
      logic [31:0] status;
      logic [31:0] value;
      logic ready;
      logic error;

      // a core reset of the shortest allowed length while a held group write runs, after an odd number of commands
      note("model counterexample 'request pending at reset exit taken as new': a core reset during a held group write");
      group = 256 * 9 + 8 * random_below(32) + 4;
      port = pic_ref_model::group_lane(group);
      group_write(group, random_group(20, 4));
      if (command_count % 2 == 0) begin
        group_read(group);
      end
      note($sformatf("%0d commands before the held write", command_count));
      lookup_list[port].delete();
      lookup_list[port].push_back(pic_ref_model::group_local(group));
      lookup_list[port].push_back((pic_ref_model::group_local(group) + 4) % 1024);
      lookup_next[port] = 0;
      lookup_rate[port] = 100;
      lookup_mode[port] = MODE_LIST;
      wait_core(20);
      data = random_group(20, 4);
      set_data({144'h0, data}, 4);
      model.write_group(group, data);
      start_command(TABLE_GROUP, 1'b1, 1'b0, group);
      wait_core(100);
      apb_read(REG_STATUS, status);
      if (status[3:0] !== 4'b0001) begin
        fail($sformatf("STATUS is %b with a group write held by lookups, expected busy", status[3:0]));
      end
      wait_core(1);
      #0.2ns;
      core_reset_fall();

      // lookups before the lane's reset may see the write forwarded, so the group is settled only from the release
      fork
        begin
          wait_core(RESET_CYCLES);
          #0.3ns;
          model.mark_unresolved(group);
          core_reset_release();
        end
      join_none

      // a DATA write in the first pclk cycle after STATUS shows the abort
      note("model counterexample 'stale request after an abort': DATA written right after the abort");
      wait_command(status);
      stale = ~data;
      set_data({144'h0, stale}, 4);
      if (status[3:0] !== 4'b0100) begin
        fail($sformatf("held group write met by a core reset ended with status %b, expected aborted", status[3:0]));
      end
      table_write_active = 1'b0;
      wait (core_reset_n === 1'b1 && !core_reset_active);
      wait_pclk(3);
      lookups_idle();
      resolve_groups();
      group_read(group);

      // the next command runs with its own DATA
      data = random_group(20, 4);
      group_write(group, data);
      expect_entry(group, data, "write after the aborted one");

      // rst_core_n falls in the access phase of a COMMAND write, and a second command follows once busy clears
      note("model counterexample 'pclk aborts on its view of the core reset': a core reset in the pclk cycle of a COMMAND write");
      for (int round = 0; round < 4; round++) begin
        group = 256 * 10 + 8 * random_below(32) + round;
        group_write(group, random_group(20, 4));
        data = random_group(20, 4);
        set_data({144'h0, data}, 4);
        model.write_group(group, data);
        wait_core(1 + 5 * round);
        core_edge_in_access(KIND_RESET, command_word(TABLE_GROUP, 1'b1, 1'b0, group), ready, error);
        fork
          begin
            wait_core(RESET_CYCLES);
            #0.3ns;
            core_reset_release();
          end
        join_none
        if (error === 1'b1) begin
          apb_read(REG_STATUS, status);
          if (status[3:0] !== 4'b1000) begin
            fail($sformatf("COMMAND refused at a core reset, STATUS %b, expected error", status[3:0]));
          end
          model.resolve_group(group);
        end else begin
          wait_command(status);
          if (!ended(status)) begin
            fail($sformatf("COMMAND write at a core reset ended with status %b", status[3:0]));
          end
          if (status[3:0] == 4'b0010) begin
            model.commit_group(group);
          end else begin
            model.mark_unresolved(group);
          end
        end
        table_write_active = 1'b0;
        note($sformatf("round %0d: COMMAND at the reset: pslverr %b, status %b", round, error, status[3:0]));

        // the second command, as soon as busy has cleared
        data = random_group(20, 4);
        set_data({144'h0, data}, 4);
        model.write_group(group, data);
        apb_access(1'b1, REG_COMMAND, command_word(TABLE_GROUP, 1'b1, 1'b0, group), value, error);
        command_count++;
        note($sformatf("round %0d: second COMMAND pslverr %b", round, error));
        if (error === 1'b1) begin
          apb_read(REG_STATUS, status);
          if (status[3:0] !== 4'b1000) begin
            fail($sformatf("second COMMAND refused, STATUS %b, expected error", status[3:0]));
          end
          wait (core_reset_n === 1'b1 && !core_reset_active);
          wait_pclk(3);
          start_command(TABLE_GROUP, 1'b1, 1'b0, group);
        end else begin
          table_write_active = 1'b1;
        end
        wait_command(status);
        expect_done(status, "second command after a core reset");
        model.commit_group(group);
        wait (core_reset_n === 1'b1 && !core_reset_active);
        wait_pclk(3);
        group_read(group);
        expect_entry(group, data, "second command after a core reset");
      end
      wait_core(200);
      lookup_groups('{group});
      check_counters();
    endtask

    task test_protocol();
      start_tables();
      claim_stream();
      forward_every_cycle();
      held_write_backs();
      buffer_fill();
      drain_order();
      held_table_writes();
      command_resets();
      finish_bench();
    endtask

    // the reset sequence alone, for the four-state simulation
    task test_xprop();
      start_bench();
      check_reset_outputs();
      wait_core(20);
      check_reset_outputs();
      check_id();
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
      end
      $finish;
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "races": test_races();
        "errors": test_errors();
        "operations": test_operations();
        "backpressure": test_backpressure();
        "apb": test_apb();
        "reset_core": test_reset_core();
        "reset_evt": test_reset_evt();
        "reset_apb": test_reset_apb();
        "protocol": test_protocol();
        "xprop": test_xprop();
        "writeback_age": test_writeback_age();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
    endtask

  endclass

endpackage
