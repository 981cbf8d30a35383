package pic_lane_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_lane_ref_model_pkg::*;
  import pic_lane_tb_pkg::*;

  class pic_lane_tests;

    // waits

    task wait_core(input int cycles);
      longint target;
      target = core_cycle + cycles;
      wait (core_cycle >= target);
    endtask

    task wait_lookups();
      int waited;
      waited = 0;
      do begin
        wait_core(1);
        waited++;
      end while ((lookup_queue.size() != 0 || lookup_pending.size() != 0) && waited < 20000);
      if (waited >= 20000) begin
        fail("lookups still pending after 20000 cycles");
      end
    endtask

    task lookups_idle();
      lookup_mode = MODE_IDLE;
      lookup_period = 0;
      lookup_gap = 0;
      wait_lookups();
    endtask

    task lookups_random(input int rate, input int low, input int high);
      lookup_mode = MODE_RANDOM;
      lookup_rate = rate;
      lookup_low = low;
      lookup_high = high;
    endtask

    // lookups of one bank among the groups low to high
    task lookups_bank(input int bank, input int period, input int gap, input int low = 0, input int high = 1023);
      lookup_low = low;
      lookup_high = high;
      lookup_mode = MODE_BANK;
      lookup_rate = 100;
      lookup_bank = bank;
      lookup_period = period;
      lookup_gap = gap;
    endtask

    task lookups_list(input int indices[$]);
      lookup_list = indices;
      lookup_next = 0;
      lookup_rate = 100;
      lookup_mode = MODE_LIST;
    endtask

    // every slice and table command sent and answered
    task wait_idle(input int limit);
      int waited;
      waited = 0;
      while ((slice_queue.size() != 0 || open_events != 0 || table_queue.size() != 0 || table_busy) && waited < limit) begin
        wait_core(1);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("not idle after %0d cycles: %0d slices queued, open events %0d, %0d table commands queued, one busy %b",
                       limit, slice_queue.size(), open_events, table_queue.size(), table_busy));
      end
    endtask

    // reset and start

    task start_bench();
      model = new();
      running = 1'b1;
      reset_n = 1'b0;
      wait_core(8);
      reset_n = 1'b1;
      wait_core(4);
    endtask

    // table commands

    task table_send(input logic [1:0] operation, input int index, input logic [127:0] data);
      table_request_t request;
      request.operation = operation;
      request.index = index[9:0];
      request.data = data;
      table_queue.push_back(request);
    endtask

    task table_wait();
      int waited;
      waited = 0;
      while ((table_queue.size() != 0 || table_busy) && waited < 20000) begin
        wait_core(1);
        waited++;
      end
      if (waited >= 20000) begin
        fail($sformatf("table command not answered after 20000 cycles: %0d queued, one busy %b (%0d on %0d taken at cycle %0d), %0d events open",
                       table_queue.size(), table_busy, table_active.operation, table_active.index, table_issue,
                       open_events));
      end
    endtask

    // encoded writes carry junk in bits 127:112, which the lane must ignore
    task table_write(input int index, input logic [111:0] data);
      table_send(TABLE_WRITE_GROUP, index, {random32(), data});
      table_wait();
    endtask

    task table_write_raw(input int index, input logic [127:0] codeword);
      table_send(TABLE_WRITE_RAW, index, codeword);
      table_wait();
    endtask

    task table_read(input int index);
      table_send(TABLE_READ_GROUP, index, random128());
      table_wait();
    endtask

    // the counter number is in index bits 1:0, and the other bits are free
    task counter_read(input int number);
      table_send(TABLE_READ_COUNTER, 4 * random_below(256) + number, random128());
      table_wait();
    endtask

    task check_counters();
      lookups_idle();
      wait_idle(100000);
      for (int c = 0; c < 4; c++) begin
        counter_read(c);
      end
    endtask

    // events

    task send_event(input int operation, input int failed, input int replacement, input int blocks[$],
                    input logic [31:0] masks[$]);
      slice_t slice;
      foreach (blocks[n]) begin
        slice.first = n == 0;
        slice.last = n == blocks.size() - 1;
        slice.bits = masks[n];
        slice.block = blocks[n][4:0];
        slice.adjacency = failed[9:0];
        slice.replacement = replacement[9:0];
        slice.operation = operation[1:0];
        slice_queue.push_back(slice);
      end
    endtask

    task wait_done(input longint count, input int limit);
      int waited;
      waited = 0;
      while (events_done < count && waited < limit) begin
        wait_core(1);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("lane_done %0d not seen after %0d cycles", count, limit));
      end
    endtask

    // cycles from the edge that takes the first slice to the edge that samples lane_done
    task run_event(input int operation, input int failed, input int replacement, input int blocks[$],
                   input logic [31:0] masks[$], output longint cycles);
      longint target;
      target = events_done + 1;
      send_event(operation, failed, replacement, blocks, masks);
      wait_done(target, 50000);
      cycles = done_cycle - event_first_cycle;
    endtask

    task full_event(input int operation, input int failed, input int replacement, input int count);
      int blocks[$];
      logic [31:0] masks[$];
      for (int b = 0; b < count; b++) begin
        blocks.push_back(b);
        masks.push_back(32'hFFFF_FFFF);
      end
      send_event(operation, failed, replacement, blocks, masks);
    endtask

    // a lookup of every group, or of the groups a reset left undetermined after a table read settles them

    task sweep();
      for (int x = 0; x < 1024; x++) begin
        lookup_queue.push_back(x);
      end
      wait_lookups();
    endtask

    task resolve();
      int count;
      count = 0;
      for (int x = 0; x < 1024; x++) begin
        if (model.unresolved[x]) begin
          table_read(x);
          model.resolve_group(x);
          count++;
        end
      end
      if (count != 0) begin
        note($sformatf("%0d groups settled by table reads after the reset", count));
      end
    endtask

    task finish_bench();
      lookups_idle();
      wait_idle(100000);
      wait_core(10);
      resolve();
      sweep();
      check_counters();
      note($sformatf("%0d events done, %0d table answers, %0d lookup responses, %0d forwarded, %0d lost in resets, %0d resets, %0d cycles",
                     events_done, table_answers, lookup_responses, lookup_forwarded, lookup_lost, resets, core_cycle));
      if (failures == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
      end
      $finish;
    endtask

    // shared steps

    // every group written, with lookups at full rate over the groups already written
    task write_all_busy(input int adjacency_low, input int adjacency_count);
      for (int chunk = 0; chunk < 8; chunk++) begin
        for (int x = 128 * chunk; x < 128 * chunk + 128; x++) begin
          table_send(TABLE_WRITE_GROUP, x, {random32(), random_group(adjacency_low, adjacency_count)});
        end
        table_wait();
        lookups_random(100, 0, 128 * chunk + 127);
      end
    endtask

    task quiet();
      lookups_idle();
      wait_idle(100000);
    endtask

    task expect_entry(input int index, input logic [111:0] expected, input string what);
      wait_lookups();
      response_cycle = -1;
      lookup_queue.push_back(index);
      wait_lookups();
      if (response_cycle < 0 || int'(response_index) != index) begin
        fail($sformatf("%s: no response for %0d", what, index));
      end else if (response_entry !== expected) begin
        fail($sformatf("%s: group %0d entry %h, expected %h", what, index, response_entry, expected));
      end
    endtask

    task expect_flags(input int index, input logic [2:0] expected, input string what);
      wait_lookups();
      response_cycle = -1;
      lookup_queue.push_back(index);
      wait_lookups();
      if (response_cycle < 0 || response_flags !== expected) begin
        fail($sformatf("%s: group %0d flags %b, expected %b", what, index, response_flags, expected));
      end
    endtask

    task expect_codeword(input int index, input logic [127:0] expected, input string what);
      table_read(index);
      if (table_rsp_value !== expected) begin
        fail($sformatf("%s: group %0d reads %h, expected %h", what, index, table_rsp_value, expected));
      end
    endtask

    // one slice of one block, marking the groups of one bank only
    function logic [31:0] bank_mask(input int bank);
      return 32'h1111_1111 << bank;
    endfunction

    task one_slice_event(input int operation, input int failed, input int replacement, input int block,
                         input logic [31:0] mask);
      int blocks[$];
      logic [31:0] masks[$];
      blocks.push_back(block);
      masks.push_back(mask);
      send_event(operation, failed, replacement, blocks, masks);
    endtask

    // the data of a group, spelled out for checks that must not share the model's code
    function logic [111:0] group_of(input int members[8], input logic [7:0] active, input logic [7:0] enable,
                                    input logic [15:0] backup);
      logic [111:0] data;
      for (int m = 0; m < 8; m++) begin
        data[10*m +: 10] = members[m][9:0];
      end
      data[87:80] = active;
      data[95:88] = enable;
      data[111:96] = backup;
      return data;
    endfunction

    // measurements

    task measure_lookup(output longint cycles);
      lookups_idle();
      lookup_queue.push_back(17);
      wait_lookups();
      cycles = response_cycle - request_cycle;
    endtask

    // the first run gives the lane's power to sign-off and the top: lookups at full rate while every group is
    // rewritten again and again
    task test_workload();
      longint four;
      longint all;
      longint lookup_cycles;
      int blocks[$];
      logic [31:0] masks[$];
      real leaf_cycles;
      start_bench();
      write_all_busy(100, 4);
      lookups_idle();

      // a slice of 32 groups with the lookups idle
      for (int b = 0; b < 4; b++) begin
        blocks.push_back(b);
        masks.push_back(32'hFFFF_FFFF);
      end
      run_event(OP_REPLACE, 100, 200, blocks, masks, four);
      for (int b = 4; b < 32; b++) begin
        blocks.push_back(b);
        masks.push_back(32'hFFFF_FFFF);
      end
      run_event(OP_DEACTIVATE, 101, 201, blocks, masks, all);
      note($sformatf("4 slices in %0d cycles, 32 slices in %0d cycles", four, all));
      leaf_cycles = real'(all - four) / 28.0;
      if (four <= 0 || all <= four) begin
        fail("event times could not be measured");
      end
      if (all - four == 28 * ((all - four) / 28)) begin
        $display("FIGURE leaf_cycles %0d", (all - four) / 28);
      end else begin
        $display("FIGURE leaf_cycles %0.2f", leaf_cycles);
      end
      $display("FIGURE rewrite_pipelines %0d", REWRITE_PIPELINES);
      if (leaf_cycles * REWRITE_PIPELINES > 64.0) begin
        fail($sformatf("a full slice takes %0.2f cycles, more than 64/L", leaf_cycles));
      end

      measure_lookup(lookup_cycles);
      $display("FIGURE lookup_cycles %0d", lookup_cycles);
      if (lookup_cycles != LOOKUP_LATENCY) begin
        fail($sformatf("lookup takes %0d cycles pin to pin, expected %0d", lookup_cycles, LOOKUP_LATENCY));
      end

      lookups_random(100, 0, 1023);
      slice_ahead = 1'b1;
      for (int n = 0; n < 12; n++) begin
        full_event(n % 4, 100 + n % 4, 100 + (n + 1) % 4, 32);
      end
      wait_idle(200000);
      finish_bench();
    endtask

    // response times of the lane timing table, at each phase of the bank claims

    task check_back_to_back(input int count, input int latency, input string what);
      if (table_issue_log.size() != count || table_rsp_log.size() != count) begin
        fail($sformatf("%s: %0d requests and %0d responses, expected %0d", what, table_issue_log.size(),
                       table_rsp_log.size(), count));
        return;
      end
      for (int n = 0; n < count; n++) begin
        if (table_rsp_log[n] != table_issue_log[n] + latency) begin
          fail($sformatf("%s: request %0d answered after %0d edges, expected %0d", what, n,
                         table_rsp_log[n] - table_issue_log[n], latency));
        end
        if (n > 0 && table_issue_log[n] != table_rsp_log[n - 1]) begin
          fail($sformatf("%s: request %0d sampled at cycle %0d, not at the response edge %0d", what, n,
                         table_issue_log[n], table_rsp_log[n - 1]));
        end
      end
    endtask

    task test_timing();
      int index;
      longint cycles;
      logic [111:0] data;
      start_bench();
      write_all_busy(300, 8);
      quiet();

      for (int phase = 0; phase < 4; phase++) begin
        wait_core(phase + 1);

        // table requests, each sampled at the edge of the one before's response
        table_tight = 1'b1;
        table_issue_log.delete();
        table_rsp_log.delete();
        for (int n = 0; n < 6; n++) begin
          table_send(TABLE_READ_COUNTER, 4 * random_below(256) + n % 4, random128());
        end
        table_wait();
        check_back_to_back(6, COUNTER_LATENCY, "counter reads");

        table_issue_log.delete();
        table_rsp_log.delete();
        for (int n = 0; n < 8; n++) begin
          table_send(TABLE_READ_GROUP, 4 * random_below(256) + (n + phase) % 4, random128());
        end
        table_wait();
        check_back_to_back(8, READ_LATENCY, "group reads");

        table_issue_log.delete();
        table_rsp_log.delete();
        for (int n = 0; n < 4; n++) begin
          index = 4 * random_below(256) + n;
          data = random_group(300, 8);
          table_send(TABLE_WRITE_GROUP, index, {random32(), data});
          table_send(TABLE_READ_GROUP, index, random128());
        end
        table_wait();
        table_tight = 1'b0;
        for (int n = 0; n < 4; n++) begin
          if (table_rsp_log.size() == 8 && table_rsp_log[2 * n] != table_issue_log[2 * n] + WRITE_LATENCY) begin
            fail($sformatf("write %0d answered after %0d edges, expected %0d", n,
                           table_rsp_log[2 * n] - table_issue_log[2 * n], WRITE_LATENCY));
          end
        end

        // a read and a write that wait for a lookup stream on their bank
        for (int b = 0; b < 4; b++) begin
          lookups_bank(b, 0, 0);
          wait_core(3);
          table_send(TABLE_READ_GROUP, 4 * random_below(256) + b, random128());
          wait_core(5 + phase);
          lookups_idle();
          table_wait();
          index = 4 * random_below(256) + b;
          lookups_list('{index, index + (index < 512 ? 4 : -4)});
          wait_core(3);
          watch_index = index;
          watch_forwarded = 0;
          table_send(TABLE_WRITE_GROUP, index, {random32(), random_group(300, 8)});
          wait_core(6 + phase);
          lookups_idle();
          table_wait();
          if (watch_forwarded == 0) begin
            fail($sformatf("no lookup of %0d forwarded while lookups held its write", index));
          end
          watch_index = -1;
        end

        // slices with the lookups idle and the lane otherwise empty
        credit_tight = 1'b1;
        credit_cycles.delete();
        run_event(OP_REPLACE, 300, 301, '{phase}, '{32'h0}, cycles);
        if (cycles != EMPTY_DONE_LATENCY) begin
          fail($sformatf("event of one all-zero slice done after %0d edges, expected %0d", cycles,
                         EMPTY_DONE_LATENCY));
        end
        credit_tight = 1'b0;
        wait_core(4);
        for (int b = 0; b < 4; b++) begin
          credit_cycles.delete();
          run_event(OP_REPLACE, 300, 302, '{phase + 4}, '{32'h1 << (b + 4 * phase)}, cycles);
          if (cycles != 8) begin
            fail($sformatf("event of one group in bank %0d done after %0d edges, expected 8", b, cycles));
          end
          wait_core(4);
          if (credit_cycles.size() != 1 || credit_cycles[0] != event_first_cycle + 4) begin
            fail($sformatf("slice of one group in bank %0d credited %0d edges after it, expected 4", b,
                           credit_cycles.size() == 1 ? credit_cycles[0] - event_first_cycle : -1));
          end
        end
        credit_cycles.delete();
        run_event(OP_DEACTIVATE, 300, 0, '{8 + phase}, '{32'hFFFF_FFFF}, cycles);
        if (cycles != 16 + 3) begin
          fail($sformatf("event of one full slice done after %0d edges, expected 19", cycles));
        end
        wait_core(4);
        if (credit_cycles.size() != 1 || credit_cycles[0] != event_first_cycle + 15) begin
          fail($sformatf("full slice credited %0d edges after it, expected 15",
                         credit_cycles.size() == 1 ? credit_cycles[0] - event_first_cycle : -1));
        end
        run_event(OP_REACTIVATE, 300, 0, '{12, 13, 14, 15}, '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'hFFFF_FFFF}, cycles);
        if (cycles != 4 * 16 + 3) begin
          fail($sformatf("event of four full slices done after %0d edges, expected 67", cycles));
        end
        if (slice_cycles.size() >= 4 && slice_cycles[slice_cycles.size() - 1] != slice_cycles[slice_cycles.size() - 4] + 3)
        begin
          fail("four full slices were not sampled on consecutive edges");
        end

        // all-zero slices at every edge, each spending the credit that comes back at its own edge
        credit_tight = 1'b1;
        send_event(OP_REPLACE, 300, 0, '{16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27},
                   '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0});
        wait_idle(1000);
        wait_core(6);
        credit_tight = 1'b0;
        if (slice_cycles.size() >= 12 && slice_cycles[slice_cycles.size() - 1] != slice_cycles[slice_cycles.size() - 12] + 11)
        begin
          fail($sformatf("twelve all-zero slices took %0d edges, expected 11 with credits spent at once",
                         slice_cycles[slice_cycles.size() - 1] - slice_cycles[slice_cycles.size() - 12]));
        end
      end
      finish_bench();
    endtask

    // slice operations, spelled out group by group

    task test_operations();
      int members[8];
      int index;
      int failed;
      int replacement;
      logic [111:0] data;
      logic [111:0] expected;
      logic [127:0] codeword;
      logic [7:0] enable;
      logic [7:0] active;
      int blocks[$];
      logic [31:0] masks[$];
      start_bench();
      write_all_busy(500, 4);
      quiet();

      // each operation on a match in each slot, with the slot enabled or not and another match beside it
      failed = 500;
      replacement = 777;
      for (int operation = 0; operation < 4; operation++) begin
        for (int m = 0; m < 8; m++) begin
          for (int variant = 0; variant < 3; variant++) begin
            index = 256 + 32 * operation + 4 * m + variant;
            for (int k = 0; k < 8; k++) begin
              members[k] = 600 + k;
            end
            members[m] = failed;
            if (variant == 2) begin
              members[(m + 3) % 8] = failed;
            end
            enable = variant == 1 ? ~(8'h1 << m) : 8'hFF;
            active = 8'(random32());
            data = group_of(members, active, enable, 16'(random32()));
            table_write(index, data);
            expected = data;
            for (int k = 0; k < 8; k++) begin
              if (members[k] == failed && enable[k]) begin
                case (operation)
                  0: expected[80 + k] = 1'b0;
                  1: begin
                    expected[10*k +: 10] = replacement[9:0];
                    expected[80 + k] = 1'b1;
                  end
                  2: expected[80 + k] = 1'b1;
                  default: begin
                  end
                endcase
              end
            end
            one_slice_event(operation, failed, replacement, index / 32, 32'h1 << (index % 32));
            wait_idle(1000);
            expect_entry(index, expected, $sformatf("operation %0d on slot %0d, case %0d", operation, m, variant));
          end
        end
      end

      // operation 3 writes a group back unchanged, which repairs a single-bit error
      for (int bit_index = 0; bit_index < 128; bit_index += 9) begin
        index = 400 + bit_index / 9;
        data = random_group(500, 4);
        codeword = encode(data);
        table_write_raw(index, flip_bits(codeword, bit_index, -1));
        one_slice_event(OP_INVALID, 500, 501, index / 32, 32'h1 << (index % 32));
        wait_idle(1000);
        expect_codeword(index, codeword, $sformatf("operation 3 over a flip of bit %0d", bit_index));
      end
      check_counters();

      // a replacement equal to the failed adjacency, and members that only differ from it in one bit
      for (int k = 0; k < 8; k++) begin
        members[k] = 500 ^ (1 << k);
      end
      members[4] = 500;
      data = group_of(members, 8'h00, 8'hFF, 16'hBEEF);
      table_write(450, data);
      one_slice_event(OP_REPLACE, 500, 500, 450 / 32, 32'h1 << (450 % 32));
      wait_idle(1000);
      expected = data;
      expected[84] = 1'b1;
      expect_entry(450, expected, "replacement equal to the failed adjacency");

      // events of blocks out of order, the last block, all-zero slices anywhere, a block marked twice
      blocks = '{31, 3, 17, 0, 31};
      masks = '{32'hF0F0_0001, 32'h0, 32'h8000_0001, 32'h0, 32'h0101_0000};
      send_event(OP_REPLACE, 501, 502, blocks, masks);
      blocks = '{9, 9};
      masks = '{32'hFFFF_FFFF, 32'h0F0F_F00F};
      send_event(OP_DEACTIVATE, 502, 0, blocks, masks);
      blocks = '{20};
      masks = '{32'h0};
      send_event(OP_REACTIVATE, 502, 0, blocks, masks);
      blocks = '{21, 22, 23};
      masks = '{32'h0, 32'h0, 32'h0};
      send_event(OP_REPLACE, 503, 504, blocks, masks);
      wait_idle(5000);
      check_counters();

      // events one ahead: each one's slices follow the last slice of the one before at once
      slice_ahead = 1'b1;
      for (int k = 0; k < 8; k++) begin
        members[k] = 700 + k;
      end
      members[2] = 510;
      members[6] = 510;
      data = group_of(members, 8'hFF, 8'hBF, 16'h1234);
      for (int x = 480; x < 488; x++) begin
        table_write(x, data);
      end
      send_event(OP_REPLACE, 510, 511, '{15}, '{32'h0000_00FF});
      send_event(OP_DEACTIVATE, 511, 0, '{15}, '{32'h0000_00FF});
      send_event(OP_INVALID, 511, 0, '{15, 14}, '{32'h0000_000F, 32'h0});
      send_event(OP_REACTIVATE, 511, 0, '{15}, '{32'h0000_003C});
      send_event(OP_REPLACE, 511, 512, '{15}, '{32'h0});
      wait_idle(5000);
      expected = data;
      expected[20 +: 10] = 10'd511;
      expected[82] = 1'b0;
      expect_entry(480, expected, "replace then deactivate, one event ahead");
      expected[82] = 1'b1;
      expect_entry(482, expected, "replace, deactivate, reactivate");

      // a run of events, each one ahead of the next, with lookups at full rate
      lookups_random(100, 0, 1023);
      for (int n = 0; n < 24; n++) begin
        blocks.delete();
        masks.delete();
        for (int k = 0; k < 1 + random_below(6); k++) begin
          blocks.push_back(random_below(32));
          masks.push_back(random_below(4) == 0 ? 32'h0 : random32() & random32());
        end
        send_event(random_below(4), 500 + random_below(4), 500 + random_below(4), blocks, masks);
      end
      wait_idle(50000);
      slice_ahead = 1'b0;
      finish_bench();
    endtask

    // SEC-DED single and double errors planted through raw writes

    task test_errors();
      logic [111:0] data;
      logic [127:0] codeword;
      logic [127:0] planted;
      int index;
      int groups[$];
      start_bench();
      write_all_busy(800, 4);
      quiet();

      // one flipped bit at every position, in groups 0 to 127
      for (int x = 0; x < 128; x++) begin
        data = random_group(800, 4);
        table_write_raw(x, flip_bits(encode(data), x, -1));
      end
      // two bits in one half, then one in each half, then two in one and one in the other
      for (int x = 128; x < 256; x++) begin
        data = random_group(800, 4);
        codeword = encode(data);
        case (x % 4)
          0: planted = flip_bits(codeword, random_below(64), -1);
          1: planted = flip_bits(codeword, 64 + random_below(64), -1);
          2: planted = flip_bits(codeword, random_below(64), 64 + random_below(64));
          default: planted = flip_bits(codeword, 56 + random_below(8), 120 + random_below(8));
        endcase
        if (x >= 192) begin
          index = random_below(63);
          planted = flip_bits(planted, (x % 2) * 64 + index, (x % 2) * 64 + index + 1);
        end
        table_write_raw(x, planted);
      end
      // codewords of all zeros and all ones, and random words
      table_write_raw(256, '0);
      table_write_raw(257, '1);
      for (int x = 258; x < 288; x++) begin
        table_write_raw(x, random128());
      end

      // spelled-out results for a few
      data = group_of('{1, 2, 3, 4, 5, 6, 7, 8}, 8'h5A, 8'hFF, 16'h0F0F);
      table_write_raw(300, flip_bits(encode(data), 3, -1));
      expect_entry(300, data, "flip of data bit 3");
      expect_flags(300, 3'b001, "flip of data bit 3");
      table_write_raw(301, flip_bits(encode(data), 60, -1));
      expect_entry(301, data, "flip of check bit 4 of half 0");
      expect_flags(301, 3'b001, "flip of a check bit");
      table_write_raw(302, flip_bits(encode(data), 64 + 2, 64 + 40));
      expect_flags(302, 3'b010, "two flips in half 1");
      table_write_raw(303, flip_bits(encode(data), 55, 64));
      expect_entry(303, data, "one flip each side of member 5");
      expect_flags(303, 3'b001, "one flip each side of member 5");

      for (int x = 0; x < 310; x++) begin
        lookup_queue.push_back(x);
        table_read(x);
      end
      wait_lookups();
      check_counters();

      // rewrites over them: the correctable are repaired and the uncorrectable left as stored
      lookups_random(60, 0, 309);
      full_event(OP_REPLACE, 800, 900, 10);
      wait_idle(20000);
      if (!uncorrectable_held) begin
        fail("an event over uncorrectable groups did not raise lane_uncorrectable");
      end
      for (int x = 0; x < 128; x++) begin
        groups.push_back(x);
      end
      quiet();
      for (int x = 0; x < 128; x++) begin
        table_write_raw(x, flip_bits(encode(random_group(800, 4)), (x * 7) % 128, -1));
      end
      lookups_random(60, 0, 127);
      full_event(OP_INVALID, 800, 0, 4);
      wait_idle(20000);
      if (uncorrectable_held) begin
        fail("an event over correctable groups raised lane_uncorrectable");
      end
      quiet();
      for (int x = 0; x < 128; x++) begin
        expect_flags(x, 3'b000, "repaired by operation 3");
      end
      check_counters();

      // a forwarded entry is decoded like any other
      for (int kind = 0; kind < 2; kind++) begin
        index = 600 + 5 * kind;
        data = random_group(800, 4);
        planted = kind == 0 ? flip_bits(encode(data), 17, -1) : flip_bits(encode(data), 17, 18);
        lookups_list('{index, index + 4});
        wait_core(3);
        table_send(TABLE_WRITE_RAW, index, planted);
        wait_core(12);
        if (response_index == index[9:0] && response_flags !== (kind == 0 ? 3'b101 : 3'b110)) begin
          fail($sformatf("forwarded group %0d with %0d flipped bits has flags %b", index, kind + 1,
                         response_flags));
        end
        lookups_idle();
        table_wait();
      end
      finish_bench();
    endtask

    // a bank held by lookups at full rate while the pipelines finish groups into it, and the last free entry

    task test_banks();
      int index;
      int blocks[$];
      logic [31:0] masks[$];
      start_bench();
      write_all_busy(100, 4);
      quiet();

      // four pipelines finish into a bank that lookups take from a few edges into the event
      for (int b = 0; b < 4; b++) begin
        for (int delay = 0; delay < 10; delay += 3) begin
          full_event(OP_REPLACE + (delay % 3), 100 + b, 101 + b, 4);
          wait_core(delay + 2);
          lookups_bank(b, 0, 0, 0, 127);
          wait_core(60);
          if (open_events == 0) begin
            fail($sformatf("event done while lookups held bank %0d", b));
          end
          lookups_random(100, 0, 1023);
          wait_core(20);
          lookups_idle();
          wait_idle(5000);
        end
      end

      // a table write held in the buffer before an event, four rewrites beside it in the last free entries
      for (int b = 0; b < 4; b++) begin
        for (int pause = 1; pause < 9; pause++) begin
          index = 4 * (8 * pause + random_below(8)) + b;
          lookups_bank(b, 0, 0);
          wait_core(2);
          table_send(TABLE_WRITE_GROUP, index, {random32(), random_group(100, 4)});
          wait_core(pause % 3);
          blocks = '{index / 32, 31};
          masks = '{bank_mask(b), bank_mask(b)};
          send_event(OP_REPLACE, 100 + b, 102, blocks, masks);
          wait_core(10);
          lookup_mode = MODE_IDLE;
          wait_core(pause);
          lookups_bank(b, 0, 0, 32 * (index / 32), 32 * (index / 32) + 31);
          wait_core(40);
          lookups_random(100, 0, 1023);
          wait_core(10);
          lookups_idle();
          wait_idle(5000);
        end
      end

      // a hold that takes the bank while the last groups of an event finish, then an event in the same bank
      for (int b = 0; b < 4; b++) begin
        for (int offset = 6; offset < 26; offset += 2) begin
          index = 32 * (offset % 16);
          one_slice_event(OP_REPLACE + offset % 3, 100 + b, 103, index / 32, bank_mask(b));
          wait_core(offset);
          lookups_bank(b, 0, 0, index, index + 31);
          wait_core(30);
          lookups_random(100, 0, 1023);
          wait_core(4);
          lookup_mode = MODE_IDLE;
          wait_idle(5000);
          if (offset % 6 == 0) begin
            full_event(OP_REACTIVATE, 100 + b, 0, 2);
            wait_idle(5000);
          end
        end
      end

      // a hold with openings, one free edge in every eight
      for (int b = 0; b < 4; b++) begin
        lookups_bank(b, 8, 1);
        full_event(OP_REACTIVATE, 100, 0, 2);
        wait_idle(20000);
        lookups_idle();
      end

      // group reads and counter reads of a held bank during an event
      for (int b = 0; b < 4; b++) begin
        full_event(OP_DEACTIVATE, 101, 0, 3);
        wait_core(4 + b);
        lookups_bank(b, 0, 0);
        wait_core(5);
        table_send(TABLE_READ_GROUP, 32 + 4 * random_below(16) + b, random128());
        table_send(TABLE_READ_COUNTER, b, random128());
        wait_core(30);
        lookups_idle();
        wait_idle(5000);
      end

      // sweeps and single-bank streams racing rewrites
      lookup_mode = MODE_SWEEP;
      lookup_low = 0;
      lookup_high = 1023;
      lookup_next = 0;
      lookup_rate = 100;
      full_event(OP_REPLACE, 102, 103, 32);
      wait_idle(20000);
      lookups_bank(2, 0, 0);
      full_event(OP_DEACTIVATE, 103, 0, 8);
      wait_core(100);
      lookups_idle();
      wait_idle(20000);
      finish_bench();
    endtask

    // credits: a full queue, all-zero slices freed behind stuck ones, and the next event's slices

    task test_credits();
      int blocks[$];
      logic [31:0] masks[$];
      start_bench();
      write_all_busy(200, 4);
      quiet();

      // twelve slices of bank 0 alone, slowed by a lookup stream with openings
      lookups_bank(0, 4, 1);
      for (int b = 0; b < 12; b++) begin
        blocks.push_back(b);
        masks.push_back(bank_mask(0));
      end
      send_event(OP_REPLACE, 200, 201, blocks, masks);
      wait_core(30);
      if (credits != 0) begin
        fail($sformatf("%0d credits held with twelve slow slices to send", credits));
      end
      wait_idle(20000);
      lookups_idle();

      // all-zero slices behind a slice that waits for a held bank free at once
      for (int b = 0; b < 4; b++) begin
        lookups_bank(b, 0, 0);
        wait_core(3);
        credit_tight = 1'b0;
        send_event(OP_DEACTIVATE, 201, 0, '{4 * b, 4 * b + 1}, '{bank_mask(b), 32'h0});
        wait_core(8);
        credit_tight = 1'b1;
        send_event(OP_DEACTIVATE, 201, 0, '{4 * b + 2, 4 * b + 3}, '{32'h0, 32'h0});
        wait_core(30);
        credit_tight = 1'b0;
        lookups_idle();
        wait_idle(5000);
      end

      // the next event queued one ahead of a held one, and its all-zero slices credited as usual
      slice_ahead = 1'b1;
      for (int b = 0; b < 4; b++) begin
        lookups_bank(b, 0, 0);
        wait_core(2);
        send_event(OP_REACTIVATE, 200, 0, '{8, 9}, '{bank_mask(b), bank_mask(b)});
        send_event(OP_REPLACE, 200, 202, '{10, 11, 12}, '{32'h0, bank_mask((b + 1) % 4), 32'h0});
        wait_core(40);
        if (events_done != 0 && open_events == 0) begin
          fail("both events done while lookups held their bank");
        end
        lookups_idle();
        wait_idle(5000);
      end

      // events of one all-zero slice, back to back
      for (int n = 0; n < 16; n++) begin
        send_event(n % 4, 200, 0, '{n}, '{32'h0});
      end
      wait_idle(2000);

      // random slices at full credit, with random lookups
      lookups_random(70, 0, 1023);
      for (int n = 0; n < 10; n++) begin
        blocks.delete();
        masks.delete();
        for (int k = 0; k < 2 + random_below(10); k++) begin
          blocks.push_back(random_below(32));
          masks.push_back(random_below(3) == 0 ? 32'h0 : random32());
        end
        send_event(random_below(4), 200 + random_below(4), 200 + random_below(4), blocks, masks);
      end
      wait_idle(50000);
      slice_ahead = 1'b0;
      finish_bench();
    endtask

    // table requests in every bank and buffer state

    task test_table();
      int index;
      int other;
      logic [111:0] data;
      logic [111:0] expected;
      int members[8];
      longint target;
      start_bench();
      write_all_busy(400, 4);
      quiet();

      for (int b = 0; b < 4; b++) begin
        // idle, each request at the edge of the one before's response
        index = 4 * random_below(256) + b;
        table_tight = 1'b1;
        table_send(TABLE_WRITE_GROUP, index, random128());
        table_send(TABLE_READ_GROUP, index, random128());
        table_send(TABLE_WRITE_RAW, index, flip_bits(encode(random_group(400, 4)), random_below(128), -1));
        table_send(TABLE_READ_GROUP, index, random128());
        table_send(TABLE_READ_COUNTER, 4 * random_below(256) + b, random128());
        table_send(TABLE_WRITE_RAW, index, random128());
        table_send(TABLE_READ_COUNTER, 4 * random_below(256) + 3 - b, random128());
        table_send(TABLE_READ_GROUP, index, random128());
        table_wait();
        table_tight = 1'b0;

        // lookups at full rate of this group and its bank, and of the other banks
        lookups_list('{index, (index + 4) % 1024, (index + 1) % 1024, index, (index + 2) % 1024});
        for (int n = 0; n < 6; n++) begin
          table_send(n % 2 == 0 ? TABLE_WRITE_GROUP : TABLE_READ_GROUP, index, random128());
          table_send(TABLE_READ_COUNTER, n, random128());
        end
        table_wait();
        lookups_random(100, 0, 1023);
        for (int n = 0; n < 12; n++) begin
          table_send(random_below(4), 4 * random_below(256) + b, random128());
        end
        table_wait();

        // a read and a write that a lookup stream on their bank holds, the write with its group looked up
        lookups_bank(b, 0, 0);
        wait_core(2);
        table_send(TABLE_READ_GROUP, index, random128());
        wait_core(10);
        lookups_list('{index, (index + 8) % 1024});
        wait_core(10);
        lookups_idle();
        table_wait();
        lookups_list('{index, (index + 8) % 1024});
        wait_core(2);
        watch_index = index;
        watch_forwarded = 0;
        table_send(TABLE_WRITE_GROUP, index, random128());
        wait_core(25);
        if (table_busy && watch_forwarded == 0) begin
          fail($sformatf("no lookup of %0d forwarded while its write was held", index));
        end
        watch_index = -1;
        lookups_idle();
        table_wait();

        // group and counter reads during an event, with and without lookups
        lookups_random(80, 0, 1023);
        full_event(OP_REPLACE, 400 + b, 410, 8);
        for (int n = 0; n < 10; n++) begin
          wait_core(random_below(12));
          table_send(TABLE_READ_GROUP, random_below(256), random128());
          table_send(TABLE_READ_COUNTER, random_below(1024), random128());
          table_wait();
        end
        lookups_idle();
        wait_idle(5000);
        full_event(OP_DEACTIVATE, 410, 0, 4);
        wait_core(3 + b);
        table_send(TABLE_READ_GROUP, 4 * random_below(32) + b, random128());
        wait_idle(5000);

        // a group write outstanding when an event's first slice arrives, at that edge or one or two before,
        // with the bank free or held; the rewrite reads the written codeword
        for (int lead = 0; lead < 6; lead++) begin
          index = 32 * (16 + lead) + 4 * random_below(8) + b;
          for (int k = 0; k < 8; k++) begin
            members[k] = 420 + k;
          end
          members[(lead + b) % 8] = 430;
          data = group_of(members, 8'h00, 8'hFF, 16'(random32()));
          if (lead >= 3) begin
            lookups_bank(b, 0, 0);
            wait_core(2);
          end
          table_send(TABLE_WRITE_GROUP, index, {random32(), data});
          wait_core(lead % 3);
          one_slice_event(OP_REPLACE, 430, 431, index / 32, 32'hFFFF_FFFF);
          wait_core(12);
          lookups_idle();
          wait_idle(5000);
          expected = data;
          expected[10 * ((lead + b) % 8) +: 10] = 10'd431;
          expected[80 + (lead + b) % 8] = 1'b1;
          expect_entry(index, expected, $sformatf("write %0d edges ahead of the event's first slice", lead % 3));
        end
      end

      // a write, then a read, at the edge that samples lane_done and at the one after it
      for (int n = 0; n < 2; n++) begin
        one_slice_event(OP_REPLACE, 400, 401, 3, 32'h0000_0001 << n);
        target = events_done + 1;
        while (events_done < target) begin
          wait_core(1);
        end
        wait_core(n);
        table_write(96 + n, random_group(400, 4));
        table_read(96 + n);
      end
      finish_bench();
    endtask

    // the lane's reset alone, in mid-traffic, with accesses in the first cycle after it

    // a block whose groups no lost write has left undetermined, or -1
    function int settled_block();
      int start;
      bit settled;
      start = random_below(32);
      for (int n = 0; n < 32; n++) begin
        settled = 1'b1;
        for (int j = 0; j < 32; j++) begin
          settled = settled && model.group_known(32 * ((start + n) % 32) + j);
        end
        if (settled) begin
          return (start + n) % 32;
        end
      end
      return -1;
    endfunction

    // a lookup, a slice and a counter read sampled at the first edge that samples rst_n high
    task release_with_access(input int length);
      int block;
      drive_in_reset = 1'b1;
      reset_n = 1'b0;
      wait_core(length);
      drive_in_reset = 1'b0;
      block = settled_block();
      lookup_queue.push_back(random_below(1024));
      table_send(TABLE_READ_COUNTER, random_below(1024), random128());
      one_slice_event(OP_REPLACE, 600, 601, block < 0 ? 0 : block, block < 0 ? 32'h0 : random32());
      reset_n = 1'b1;
      wait_core(8);
      lookups_idle();
      wait_idle(5000);
      resolve();
      check_counters();
    endtask

    task test_reset();
      int index;
      longint first;
      int lengths[4] = '{1, 2, 5, 17};
      start_bench();
      write_all_busy(600, 4);
      quiet();

      for (int round = 0; round < 4; round++) begin
        // during an event, lookups at full rate
        for (int offset = 0; offset < 40; offset += 13) begin
          lookups_random(100, 0, 1023);
          full_event(round, 600 + offset % 4, 602, 4);
          wait_core(offset + round);
          release_with_access(lengths[(round + offset) % 4]);
          lookups_idle();
        end

        // a slice in the queue of the next event, one ahead
        slice_ahead = 1'b1;
        lookups_bank(round, 0, 0);
        full_event(OP_DEACTIVATE, 601, 0, 2);
        one_slice_event(OP_REPLACE, 601, 603, 5, bank_mask(round));
        wait_core(20);
        release_with_access(lengths[round]);
        slice_ahead = 1'b0;
        lookups_idle();

        // a table write held by lookups, lost or made
        index = 4 * random_below(256) + round;
        lookups_list('{index, (index + 4) % 1024});
        wait_core(2);
        table_send(round % 2 == 0 ? TABLE_WRITE_GROUP : TABLE_WRITE_RAW, index, random128());
        wait_core(10 + round);
        release_with_access(lengths[3 - round]);
        lookups_idle();

        // a reset sampled at the edge of lane_done, and at the edge after it: the event is kept
        for (int late = 0; late < 2; late++) begin
          lookups_random(50, 0, 1023);
          one_slice_event(OP_REPLACE, 600, 604, 6 + round, 32'h1 << (4 * round + late));
          wait_core(1);
          first = event_first_cycle;
          while (core_cycle < first + 8 - 1 + late) begin
            wait_core(1);
          end
          release_with_access(1 + late);
          lookups_idle();
        end

        // a reset at every edge of a lookup's path, with a request at every edge
        lookups_random(100, 0, 1023);
        wait_core(12 + round);
        release_with_access(1);
        lookups_idle();
      end
      finish_bench();
    endtask

    // random traffic of every kind

    task test_random();
      int blocks[$];
      logic [31:0] masks[$];
      int action;
      int rounds;
      start_bench();
      write_all_busy(700, 6);
      rounds = 160;
      for (int n = 0; n < rounds; n++) begin
        action = random_below(100);
        case (random_below(5))
          0: lookups_idle();
          1: lookups_random(30 + random_below(71), 0, 1023);
          2: lookups_bank(random_below(4), random_below(2) == 0 ? 0 : 2 + random_below(10), 1);
          3: lookups_random(100, 0, 1023);
          default: begin
          end
        endcase
        slice_ahead = random_below(2);
        if (action < 45) begin
          blocks.delete();
          masks.delete();
          for (int k = 0; k < 1 + random_below(8); k++) begin
            blocks.push_back(random_below(32));
            case (random_below(5))
              0: masks.push_back(32'h0);
              1: masks.push_back(32'hFFFF_FFFF);
              2: masks.push_back(bank_mask(random_below(4)));
              default: masks.push_back(random32() & random32());
            endcase
          end
          send_event(random_below(4), 700 + random_below(6), 700 + random_below(6), blocks, masks);
        end else if (action < 75) begin
          for (int k = 0; k < 1 + random_below(4); k++) begin
            table_send(random_below(4), random_below(1024),
                       random_below(3) == 0 ? flip_bits(encode(random_group(700, 6)), random_below(128),
                                                        random_below(2) == 0 ? -1 : random_below(128))
                                            : {random32(), random_group(700, 6)});
          end
        end else if (action < 80) begin
          check_counters();
        end else if (action < 83 && test_name == "random" && random_below(2) == 0) begin
          wait_core(random_below(30));
          release_with_access(1 + random_below(4));
        end
        wait_core(random_below(60));
      end
      wait_idle(100000);
      slice_ahead = 1'b0;
      finish_bench();
    endtask

    // Write-back order in a bank that lookups hold with free cycles, judged against the order of reads and
    // write-backs that the bank arbitration rules give. The request taken at edge c holds the bank at edge
    // c + 1, and its buffer search sees that edge's state.

    task order_groups(input int bank, output int groups[$], output logic [111:0] old_entry [8]);
      groups.delete();
      for (int j = 0; j < 8; j++) begin
        groups.push_back(512 + 4 * j + bank);
        old_entry[j] = model.latest(512 + 4 * j + bank).entry;
      end
    endtask

    task order_event(input int bank, input int groups[$], output logic [111:0] new_entry [8], output longint first,
                     output longint last);
      longint target;
      wait_core(20);
      lookup_trace.delete();
      trace_lookups = 1'b1;
      first = core_cycle;
      target = events_done + 1;
      one_slice_event(OP_DEACTIVATE, 740, 0, 16, bank_mask(bank));
      wait_done(target, 4000);
      wait_core(40);
      last = core_cycle - 8;
      lookups_idle();
      lookup_period = 0;
      lookup_gap = 0;
      trace_lookups = 1'b0;
      foreach (groups[n]) begin
        new_entry[n] = model.latest(groups[n]).entry;
      end
    endtask

    // With a free cycle every fifth, the claimant of an opening comes round again four openings later, so the
    // first four groups are read in four openings and wait in the buffer; in each of the next four openings
    // the claimant owns the lowest entry and writes it back before it reads.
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

      found = 1'b0;
      first_reason = "too few openings";
      for (int o = 0; o + 16 <= openings.size() && !found; o++) begin
        mismatches = 0;
        foreach (lookup_trace[n]) begin
          if (lookup_trace[n].cycle < first || lookup_trace[n].cycle > last) begin
            continue;
          end
          slot = -1;
          foreach (groups[k]) begin
            if (groups[k] == int'(lookup_trace[n].index)) begin
              slot = k;
            end
          end
          if (slot < 0) begin
            continue;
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
                                 lookup_trace[n].index, lookup_trace[n].cycle, lookup_trace[n].flags,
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
        fail($sformatf("lookups of bank %0d fit no order of reads and write-backs in the openings, with the first read in opening 0: %s",
                       bank, first_reason));
      end
    endfunction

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
    // write-back work. Aside counts the claimants that write back an entry other than the lowest.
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

        // the claimant's write-back, its read, then the write-back of the lowest entry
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

    // lookups that differ from an order of reads and write-backs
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
          if (groups[k] == int'(lookup_trace[n].index)) begin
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
                               lookup_trace[n].index, lookup_trace[n].cycle,
                               lookup_trace[n].entry === new_entry[slot] ? "new" :
                               lookup_trace[n].entry === old_entry[slot] ? "old" : "unknown",
                               lookup_trace[n].flags, renewed ? "new" : "old", {forwarded, 2'b00});
          end
        end
      end
      return mismatches;
    endfunction

    // The lookups must fit the arbitration's order for some first read and rotation, and that order must hold a
    // claimant whose own entry is not the lowest. On a miss, the lowest-entry order names the group that
    // stayed in the buffer.
    function void judge_writeback_age(input int groups[$], input logic [111:0] old_entry [8],
                                      input logic [111:0] new_entry [8], input longint first, input longint last,
                                      input int bank);
      bit busy [longint];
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

      foreach (lookup_trace[n]) begin
        busy[lookup_trace[n].cycle] = 1'b1;
      end
      for (longint c = first; c <= last; c++) begin
        if (!busy.exists(c)) begin
          openings.push_back(c);
        end
      end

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
        note($sformatf("bank %0d: %0d lookups fit the order with the first read in free cycle %0d of %0d, with %0d write-backs of an entry other than the lowest",
                       bank, lookup_trace.size(), fit_start, openings.size(), fit_aside));
        if (fit_aside == 0) begin
          fail($sformatf("bank %0d: no claimant owned a buffered group other than the lowest entry, so the write-back order went untested",
                         bank));
        end
        return;
      end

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
            if (int'(lookup_trace[n].index) == groups[aside_slot] && lookup_trace[n].flags[FLAG_FORWARDED] === 1'b1) begin
              held_until = lookup_trace[n].cycle;
            end
          end
          fail($sformatf("bank %0d: the claimant of the event's free cycle %0d (cycle %0d) owned buffered group %0d but not the lowest entry and %s instead of writing it back; it was returned forwarded until cycle %0d",
                         bank, aside_free - start + 1, openings[aside_free], groups[aside_slot], instead, held_until));
          return;
        end
      end
      fail($sformatf("lookups of bank %0d fit no order in which a claimant writes back its own oldest buffered group before it reads (first read in free cycle %0d, rotation %0d): %s",
                     bank, best_start, best_phase, best_reason));
    endfunction

    task test_order();
      int groups[$];
      logic [111:0] old_entry [8];
      logic [111:0] new_entry [8];
      logic [111:0] data;
      longint first;
      longint last;
      int list[$];
      int count;
      start_bench();
      write_all_busy(760, 8);
      quiet();
      for (int j = 0; j < 32; j++) begin
        data = random_group(760, 8);
        data[9:0] = 10'd740;
        data[87:80] = 8'hFF;
        data[95:88] = 8'hFF;
        data[111:96] = 16'(j);
        table_write(512 + j, data);
      end

      for (int bank = 0; bank < 4; bank++) begin
        // a free cycle every fifth
        note($sformatf("bank %0d held by lookups with a free cycle every fifth", bank));
        order_groups(bank, groups, old_entry);
        lookups_list(groups);
        lookup_period = 5;
        lookup_gap = 1;
        order_event(bank, groups, new_entry, first, last);
        judge_drain_order(groups, old_entry, new_entry, first, last, bank);
        // put the active bits back for the next pattern
        one_slice_event(OP_REACTIVATE, 740, 0, 16, bank_mask(bank));
        wait_idle(1000);

        // a free cycle six, then five, cycles after the last, so that a claimant's own entry need not be the
        // lowest
        note($sformatf("bank %0d held by lookups with a free cycle six, then five, cycles after the last", bank));
        order_groups(bank, groups, old_entry);
        list.delete();
        count = 0;
        for (int n = 0; n < 88; n++) begin
          if (n % 11 == 4 || n % 11 == 10) begin
            list.push_back(-1);
          end else begin
            list.push_back(groups[count % 8]);
            count++;
          end
        end
        lookups_list(list);
        order_event(bank, groups, new_entry, first, last);
        judge_writeback_age(groups, old_entry, new_entry, first, last, bank);
        one_slice_event(OP_REACTIVATE, 740, 0, 16, bank_mask(bank));
        wait_idle(1000);
      end

      // buffers filled with reads still pending: sixteen groups of a bank, with a free cycle five or six
      // cycles after the last, so that an opening drains only when its claimant owns the lowest entry
      for (int round = 0; round < 8; round++) begin
        list.delete();
        count = 0;
        for (int n = 0; n < 60; n++) begin
          for (int k = 0; k < 4 + random_below(2); k++) begin
            list.push_back(512 + 4 * (count % 16) + round % 4);
            count++;
          end
          list.push_back(-1);
        end
        lookups_list(list);
        wait_core(10);
        send_event(round < 4 ? OP_DEACTIVATE : OP_REACTIVATE, 740, 0, '{16, 17},
                   '{bank_mask(round % 4), bank_mask(round % 4)});
        wait_idle(4000);
        lookups_idle();
        for (int j = 0; j < 64; j++) begin
          lookup_queue.push_back(512 + j);
        end
        wait_lookups();
      end
      finish_bench();
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "timing": test_timing();
        "operations": test_operations();
        "errors": test_errors();
        "banks": test_banks();
        "credits": test_credits();
        "table": test_table();
        "reset": test_reset();
        "random": test_random();
        "order": test_order();
        default: begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish;
        end
      endcase
    endtask

  endclass

endpackage
