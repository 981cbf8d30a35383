Testbench and reference model for ECO 1, scrub events. Operation 3 is now a
scrub: it is walked like any other event and rejected only for its leaf range,
and counter 33 does not count it. Line numbers are those of the released files.

Expected outcomes that change for operation 3:

tb/pic_ref_model.sv 384-386, event_rejected: operation 3 is no longer rejected
  on its own, so the model applies it to the marked groups (corrected,
  re-encoded and written back, uncorrectable groups left as stored) and
  predicts its completion and counters like those of any event.
tb/pic_ref_model.sv 419-421, event_known: an operation-3 event now depends on
  the summary, leaves and groups that it names, as other events do.
tb/pic_tb_tests.sv 1041-1044, test operations: operation 3 on adjacencies 60
  and 50 was rejected (bit 8 set, no leaves). Each is now a scrub of leaf 400
  that completes with bit 8 clear and one leaf walked. The entry checked at
  1044 keeps its expected value, since a scrub changes no member or active bit
  and ignores R (70).
tb/pic_tb_tests.sv 1062, test operations: operation 3 on the invalid summary of
  adjacency 80 was rejected. It now completes with bits 8 and 9 clear and no
  leaves walked.
tb/pic_tb_tests.sv 1063-1065, test operations: of the six queued operation-3
  events, the three on adjacency 70 (nine leaves from 2040) are still rejected
  for the leaf range, and the three on adjacency 50 are now scrubs of leaf 400.
tb/pic_tb_tests.sv 1067, test operations: counter 33 no longer counts the
  operation-3 events that are scrubs, counter 35 adds their leaves, and lane
  counters 0 to 2 count their rewrites and corrected or uncorrectable reads.
  An event of each operation past leaf 2047 is added, so that counter 33
  still reaches 9 and its bit 3 is still checked.
tb/pic_tb_tests.sv 693-695 and 737, test random: the operation 3 drawn for one
  event in twelve is now a scrub (the events with tags 16 and 27 at seed 1),
  and the counters checked at 737 change as in test operations.

No other run sends operation 3, and every other earlier check is unchanged.
The scrub cases are added to existing runs: errors (repair of single-bit
errors in either half, uncorrectable groups left as stored with bit 9),
operations (the leaf range for every operation, an invalid summary and an
empty mask), random (scrubs and rebinds of the same adjacencies with every
lookup port at full rate) and reset_core, reset_evt and reset_apb (each reset
in the middle of a scrub, with an access in the first cycle after it).

--- a/tb/pic_ref_model.sv
+++ b/tb/pic_ref_model.sv
@@ -5,6 +5,9 @@
 
   import pic_pkg::*;
 
+  // operation 3, which the package still calls OP_INVALID, is a scrub
+  localparam logic [1:0] OP_SCRUB = OP_INVALID;
+
   // one stored value of a group as lookups and reads can see it
   typedef struct packed {
     logic         raw_known;
@@ -381,9 +384,6 @@
     function bit event_rejected(input logic [31:0] data);
       logic [63:0] value;
       value = summary[data[9:0]];
-      if (data[EVENT_OP_LSB +: 2] == OP_INVALID) begin
-        return 1'b1;
-      end
       if (value[SUMMARY_VALID_BIT] && value[31:0] != 0
           && int'(value[SUMMARY_BASE_LSB +: 11]) + leaf_count(value) > 2048) begin
         return 1'b1;
@@ -416,9 +416,6 @@
     function bit event_known(input logic [31:0] data);
       logic [63:0] value;
       int groups[$];
-      if (data[EVENT_OP_LSB +: 2] == OP_INVALID) begin
-        return 1'b1;
-      end
       if (!summary_known[data[9:0]]) begin
         return 1'b0;
       end
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -301,6 +301,7 @@
         lookup_responses++;
         response_cycle[port] = core_cycle;
         response_entry[port] = lookup_rsp_entry[port];
+        response_flags[port] = lookup_rsp_flags[port];
         if (lookup_forbidden(record.cycle)) begin
           fail($sformatf("lookup %0d answered a request taken at cycle %0d while the core was in reset", port,
                          record.cycle));
--- a/tb/pic_tb_pkg.sv
+++ b/tb/pic_tb_pkg.sv
@@ -202,6 +202,7 @@
   longint       request_cycle [8] = '{default: -1};
   longint       response_cycle [8] = '{default: -1};
   logic [111:0] response_entry [8] = '{default: '0};
+  logic [2:0]   response_flags [8] = '{default: '0};
   logic [551:0] desc_marker = '0;
   logic [551:0] desc_marker_seen = '0;
   longint       desc_marker_in = -1;
--- a/tb/pic_tb_tests.sv
+++ b/tb/pic_tb_tests.sv
@@ -462,6 +462,65 @@
       end
     endtask
 
+    // one lookup of a group with every port idle
+    task lookup_now(input int group, output logic [111:0] entry, output logic [2:0] flags, output bit seen);
+      int port;
+      port = pic_ref_model::group_lane(group);
+      wait_lookups();
+      response_cycle[port] = -1;
+      lookup_queue[port].push_back(pic_ref_model::group_local(group));
+      wait_lookups();
+      seen = response_cycle[port] >= 0;
+      entry = response_entry[port];
+      flags = response_flags[port];
+    endtask
+
+    task expect_lookup(input int group, input logic [111:0] expected, input logic [2:0] expected_flags,
+                       input string what);
+      logic [111:0] entry;
+      logic [2:0] flags;
+      bit seen;
+      lookup_now(group, entry, flags, seen);
+      if (!seen) begin
+        fail($sformatf("%s: no response for group %0d", what, group));
+      end else if (entry !== expected || flags !== expected_flags) begin
+        fail($sformatf("%s: group %0d entry %h flags %b, expected %h flags %b", what, group, entry, flags, expected,
+                       expected_flags));
+      end
+    endtask
+
+    // the completion of the last event taken, with bit 9 left to the model when uncorrectable is -1
+    task expect_completion(input bit rejected, input int uncorrectable, input int leaves, input string what);
+      logic [15:0] expected;
+      logic [15:0] mask;
+      expected = {6'(leaves), uncorrectable == 1, rejected, last_accepted.data[EVENT_TAG_LSB +: 8]};
+      mask = uncorrectable < 0 ? 16'hFDFF : 16'hFFFF;
+      if ((completion_held & mask) !== (expected & mask)) begin
+        fail($sformatf("%s: completion %h (rejected %b uncorrectable %b leaves %0d), expected tag %0d rejected %b leaves %0d%s",
+                       what, completion_held, completion_held[8], completion_held[9], completion_held[15:10],
+                       expected[7:0], rejected, leaves,
+                       uncorrectable < 0 ? "" : $sformatf(" uncorrectable %0d", uncorrectable)));
+      end
+    endtask
+
+    task expect_counter(input int index, input logic [31:0] expected, input string what);
+      logic [31:0] value;
+      counter_read(index, value);
+      if (value !== expected) begin
+        fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, index, value, expected));
+      end
+    endtask
+
+    // the leaf that marks these groups of one block
+    function logic [255:0] group_marks(input int groups[$]);
+      logic [255:0] marks;
+      marks = '0;
+      foreach (groups[n]) begin
+        marks[groups[n] % 256] = 1'b1;
+      end
+      return marks;
+    endfunction
+
     // groups marked by events still queued or outstanding
     function void busy_groups(ref bit marked [8192]);
       int groups[$];
@@ -733,11 +792,51 @@
         summary_read(61 * random_below(16) + 10);
         leaf_read(64 + 4 * random_below(16) + random_below(2));
       end
+      scrub_mix();
       lookups_idle();
       check_counters();
       finish_bench();
     endtask
 
+    // each of four adjacencies gets a scrub and a rebind, in either order, with every port at full rate, and a
+    // single-bit error in one of its groups
+    task scrub_mix();
+      int adjacencies[$];
+      int groups[$];
+      int repaired[$];
+      int group;
+      logic [31:0] scrub;
+      logic [111:0] entry;
+      logic [2:0] flags;
+      bit seen;
+      note("scrubs between rebinds with lookups at full rate");
+      for (int n = 0; n < 4; n++) begin
+        adjacencies.push_back(61 * random_below(14) + 10);
+        scrub = '0;
+        scrub[EVENT_FAILED_LSB +: 10] = 10'(adjacencies[n]);
+        scrub[EVENT_OP_LSB +: 2] = OP_SCRUB;
+        model.event_groups(scrub, groups);
+        if (groups.size() != 0) begin
+          group = groups[random_below(groups.size())];
+          group_write_raw(group, flip_bits(encode(spread_group()), random_below(128), -1));
+          repaired.push_back(group);
+        end
+      end
+      lookups_random(100, 0, 255);
+      cpl_ready_percent = 100;
+      for (int n = 0; n < 8; n++) begin
+        send_event(adjacencies[n % 4], 61 * random_below(16) + 10, (n + n / 4) % 2 == 0 ? OP_SCRUB : random_below(3));
+      end
+      wait_events(60000);
+      lookups_idle();
+      foreach (repaired[n]) begin
+        lookup_now(repaired[n], entry, flags, seen);
+        if (!seen || flags !== 3'b000) begin
+          fail($sformatf("group %0d reads with flags %b after a scrub and a rebind, expected 000", repaired[n], flags));
+        end
+      end
+    endtask
+
     // lookups racing rewrites
 
     task test_races();
@@ -961,10 +1060,101 @@
       lookup_groups(groups);
       group_read(groups[0]);
       group_read(groups[groups.size() - 1]);
+      scrub_errors();
       check_counters();
       finish_bench();
     endtask
 
+    // Single-bit errors in data and check bits of either half, in every lane, are repaired by a scrub.
+    // Two errors in one half are left as stored, and the other groups of that scrub are still repaired.
+    task scrub_errors();
+      int groups[$];
+      logic [111:0] data[$];
+      logic [111:0] stored[$];
+      logic [127:0] codewords[$];
+      logic [31:0] rejected;
+      longint cycles;
+      int slot;
+      int first;
+      int second;
+      note("scrubs of corrected and uncorrectable groups");
+
+      for (int n = 0; n < 10; n++) begin
+        slot = n < 8 ? n : n + 5;
+        groups.push_back(256 * 4 + 8 * slot + n % 8);
+        data.push_back(random_group(65, 2));
+        first = random_below(56);
+        second = 64 + random_below(56);
+        case (n % 5)
+          0: codewords.push_back(flip_bits(encode(data[n]), first, -1));
+          1: codewords.push_back(flip_bits(encode(data[n]), second, -1));
+          2: codewords.push_back(flip_bits(encode(data[n]), 56 + random_below(8), -1));
+          3: codewords.push_back(flip_bits(encode(data[n]), 120 + random_below(8), -1));
+          default: codewords.push_back(flip_bits(encode(data[n]), first, second));
+        endcase
+      end
+      foreach (groups[n]) begin
+        group_write_raw(groups[n], codewords[n]);
+      end
+      leaf_write(702, group_marks(groups));
+      summary_write(65, summary_word(32'h0000_0010, 702, 1'b1));
+      counter_read(33, rejected);
+      foreach (groups[n]) begin
+        expect_lookup(groups[n], data[n], 3'b001, "before the scrub");
+      end
+      run_event(65, 99, OP_SCRUB, cycles);
+      expect_completion(1'b0, 0, 1, "scrub of single-bit errors");
+      foreach (groups[n]) begin
+        expect_lookup(groups[n], data[n], 3'b000, "after the scrub");
+      end
+      group_read(groups[0]);
+      group_read(groups[9]);
+
+      // two data bits of half 0, two of half 1, a data and a check bit of one half, and one repairable group
+      groups.delete();
+      data.delete();
+      codewords.delete();
+      for (int n = 0; n < 4; n++) begin
+        slot = 21 + n;
+        groups.push_back(256 * 4 + 8 * slot + 2 * n);
+        data.push_back(random_group(66, 2));
+        first = random_below(55);
+        case (n)
+          0: begin
+            codewords.push_back(flip_bits(encode(data[n]), first, first + 1));
+            stored.push_back(data[n] ^ (112'b11 << first));
+          end
+          1: begin
+            codewords.push_back(flip_bits(encode(data[n]), 64 + first, 65 + first));
+            stored.push_back(data[n] ^ (112'b11 << (56 + first)));
+          end
+          2: begin
+            codewords.push_back(flip_bits(encode(data[n]), first, 56 + random_below(8)));
+            stored.push_back(data[n] ^ (112'b1 << first));
+          end
+          default: begin
+            codewords.push_back(flip_bits(encode(data[n]), 64 + first, -1));
+            stored.push_back(data[n]);
+          end
+        endcase
+      end
+      foreach (groups[n]) begin
+        group_write_raw(groups[n], codewords[n]);
+      end
+      leaf_write(703, group_marks(groups));
+      summary_write(66, summary_word(32'h0000_0010, 703, 1'b1));
+      foreach (groups[n]) begin
+        expect_lookup(groups[n], stored[n], n < 3 ? 3'b010 : 3'b001, "before the scrub");
+      end
+      run_event(66, 99, OP_SCRUB, cycles);
+      expect_completion(1'b0, 1, 1, "scrub of uncorrectable groups");
+      foreach (groups[n]) begin
+        expect_lookup(groups[n], stored[n], n < 3 ? 3'b010 : 3'b000, "after the scrub");
+        group_read(groups[n]);
+      end
+      expect_counter(33, rejected, "scrubs");
+    endtask
+
     // operations, matching and rejection
 
     task test_operations();
@@ -976,6 +1166,8 @@
       int disabled;
       int unused;
       int twice;
+      logic [31:0] rejected;
+      logic [31:0] walked;
       start_tables();
 
       first = 256 * 0 + 3;
@@ -1038,10 +1230,11 @@
       run_event(60, 0, OP_REACTIVATE, cycles);
       expect_entry(first, expected, "operation 2 after operation 0");
 
-      // operation 3 is rejected and changes nothing
-      run_event(60, 70, OP_INVALID, cycles);
-      run_event(50, 70, OP_INVALID, cycles);
-      expect_entry(first, expected, "after operation 3");
+      // a scrub rewrites the marked groups with their data as it was and ignores R
+      run_event(60, 70, OP_SCRUB, cycles);
+      expect_completion(1'b0, -1, 1, "scrub of one leaf");
+      run_event(50, 70, OP_SCRUB, cycles);
+      expect_entry(first, expected, "after a scrub");
 
       // leaf ranges at the end of the leaf store
       for (int n = 2040; n < 2048; n++) begin
@@ -1054,14 +1247,31 @@
       run_event(71, 72, OP_DEACTIVATE, cycles);
       run_event(72, 73, OP_REPLACE, cycles);
 
+      // the leaf range alone rejects an event, whatever its operation
+      counter_read(33, rejected);
+      counter_read(35, walked);
+      for (int operation = 0; operation < 4; operation++) begin
+        run_event(operation % 2 == 0 ? 70 : 72, 71, operation, cycles);
+        expect_completion(1'b1, 0, 0, $sformatf("operation %0d past leaf 2047", operation));
+      end
+      run_event(71, 72, OP_SCRUB, cycles);
+      expect_completion(1'b0, -1, 8, "scrub up to leaf 2047");
+      expect_counter(33, rejected + 4, "events at the end of the leaf store");
+      expect_counter(35, walked + 8, "events at the end of the leaf store");
+
       // an invalid summary or an empty mask walks nothing
       summary_write(80, summary_word(32'h0000_000F, 300, 1'b0));
       summary_write(81, summary_word(32'h0000_0000, 300, 1'b1));
       run_event(80, 1, OP_REPLACE, cycles);
       run_event(81, 1, OP_DEACTIVATE, cycles);
-      run_event(80, 1, OP_INVALID, cycles);
+      run_event(80, 1, OP_SCRUB, cycles);
+      expect_completion(1'b0, 0, 0, "scrub of an invalid summary");
+      run_event(81, 1, OP_SCRUB, cycles);
+      expect_completion(1'b0, 0, 0, "scrub of an empty mask");
+      expect_counter(33, rejected + 4, "scrubs that walk nothing");
+      expect_counter(35, walked + 8, "scrubs that walk nothing");
       for (int n = 0; n < 6; n++) begin
-        send_event(n % 2 ? 70 : 50, n, OP_INVALID);
+        send_event(n % 2 ? 70 : 50, n, OP_SCRUB);
       end
       wait_events(20000);
       check_counters();
@@ -1335,6 +1545,50 @@
       check_counters();
     endtask
 
+    // one single-bit error in every lane, lane 0's in bank 1, marked by one leaf of the block
+    task scrub_targets(input int adjacency, input int block, input int number, ref int groups[$],
+                       ref logic [111:0] data[$]);
+      logic [127:0] codewords[$];
+      int slot;
+      groups.delete();
+      data.delete();
+      for (int lane = 0; lane < 8; lane++) begin
+        slot = 4 * random_below(8) + (lane == 0 ? 1 : random_below(4));
+        groups.push_back(256 * block + 8 * slot + lane);
+        data.push_back(random_group(adjacency, 1));
+        codewords.push_back(flip_bits(encode(data[lane]), random_below(128), -1));
+      end
+      foreach (groups[n]) begin
+        group_write_raw(groups[n], codewords[n]);
+      end
+      leaf_write(number, group_marks(groups));
+      summary_write(adjacency, summary_word(32'h1 << block, number, 1'b1));
+    endtask
+
+    // a scrub kept in progress by lookups on bank 1 of lane 0
+    task held_scrub(input int adjacency);
+      int taken;
+      int completed;
+      lookups_random(100, 0, 127);
+      lookup_mode[0] = MODE_BANK;
+      lookup_bank[0] = 1;
+      cpl_ready_percent = 100;
+      taken = accepted_events;
+      completed = completed_events;
+      send_event(adjacency, 0, OP_SCRUB);
+      wait (accepted_events > taken);
+      wait_core(100);
+      if (completed_events != completed) begin
+        fail("scrub completed while lookups held a bank that it rewrites");
+      end
+    endtask
+
+    task expect_repaired(input int groups[$], input logic [111:0] data[$], input string what);
+      foreach (groups[n]) begin
+        expect_lookup(groups[n], data[n], 3'b000, what);
+      end
+    endtask
+
     // a core reset of the given length, with the port windows the monitors check
     task core_reset_pulse(input int cycles);
       wait_core(1);
@@ -1467,9 +1721,49 @@
       wait_pclk(3);
       group_read(pending_group);
       after_reset(group, written);
+      scrub_core_reset();
       finish_bench();
     endtask
 
+    // The scrub in progress is lost, and the same scrub offered from the first cycle after the reset repairs
+    // the groups. Lookups and a COMMAND write go on through the reset.
+    task scrub_core_reset();
+      int groups[$];
+      logic [111:0] data[$];
+      logic ready;
+      logic error;
+      note("core reset in the middle of a scrub");
+      scrub_targets(24, 20, 540, groups, data);
+      held_scrub(24);
+      wait_core(1);
+      #0.2ns;
+      core_reset_fall();
+      lookup_mode[0] = MODE_RANDOM;
+
+      // offered once evt_ready is low, so that the reset cannot drop it
+      wait_evt(5);
+      send_event(24, 0, OP_SCRUB);
+      #50ns;
+      core_edge_in_access(KIND_RELEASE, command_word(TABLE_COUNTER, 1'b0, 1'b0, 33), ready, error);
+      model.clear_counters();
+      drop_lost_events();
+      if (ready !== 1'b1 || error !== 1'b1) begin
+        fail($sformatf("COMMAND write in the first pclk cycle after a core reset in a scrub: pready %b pslverr %b",
+                       ready, error));
+      end
+      wait (!core_reset_active);
+      wait_events(60000);
+      expect_completion(1'b0, 0, 1, "scrub offered in the first cycle after the core reset");
+      lookups_idle();
+      expect_repaired(groups, data, "scrub after the core reset");
+
+      // one event since the reset, a scrub, which counter 33 leaves out
+      expect_counter(32, 1, "after the core reset");
+      expect_counter(33, 0, "after the core reset");
+      expect_counter(34, 1, "after the core reset");
+      expect_counter(35, 1, "after the core reset");
+    endtask
+
     task test_reset_evt();
       int group;
       logic [111:0] written;
@@ -1506,9 +1800,56 @@
       quiet_after = core_cycle + 2000;
       wait_core(2000);
       after_reset(group, written);
+      scrub_evt_reset();
       finish_bench();
     endtask
 
+    // the scrub in progress runs to its end without a completion, and a scrub of an empty mask offered from the
+    // first cycle after the reset gets its own
+    task scrub_evt_reset();
+      int groups[$];
+      logic [111:0] data[$];
+      logic [31:0] taken;
+      logic [31:0] rejected;
+      logic [31:0] walked;
+      note("event interface reset in the middle of a scrub");
+      scrub_targets(25, 21, 541, groups, data);
+      summary_write(26, summary_word(32'h0, 541, 1'b1));
+      counter_read(32, taken);
+      counter_read(33, rejected);
+      counter_read(35, walked);
+      held_scrub(25);
+      wait_core(1);
+      #0.3ns;
+      evt_reset_n = 1'b0;
+      evt_reset_active = 1'b1;
+      evt_fall_edge = evt_edge_count;
+      foreach (model.outstanding[n]) begin
+        model.outstanding[n].maybe_dropped = 1'b1;
+      end
+      wait_core(12);
+      drop_lost_events();
+      completion_shown = 1'b0;
+      model.counters_known = 1'b0;
+      quiet_after = core_cycle + 100000;
+      send_event(26, 0, OP_SCRUB);
+      #50ns;
+      wait_evt(1);
+      #0.1ns;
+      evt_reset_n = 1'b1;
+      evt_rise_edge = evt_edge_count;
+      wait_core(100);
+      lookup_mode[0] = MODE_RANDOM;
+      wait_events(60000);
+      quiet_after = core_cycle + 20;
+      expect_completion(1'b0, 0, 0, "scrub offered in the first cycle after the event interface reset");
+      lookups_idle();
+      expect_repaired(groups, data, "scrub cut by the event interface reset");
+      expect_counter(32, taken + 2, "scrubs around the event interface reset");
+      expect_counter(33, rejected, "scrubs around the event interface reset");
+      expect_counter(35, walked + 1, "scrubs around the event interface reset");
+    endtask
+
     task test_reset_apb();
       int group;
       logic [111:0] written;
@@ -1599,9 +1940,59 @@
         fail($sformatf("STATUS is %b after presetn cut a command short, expected 0", status[3:0]));
       end
       model.mark_unresolved(held_group);
+      scrub_apb_reset();
       finish_bench();
     endtask
 
+    // a group write that waits behind a scrub is lost in the reset and never runs, and the scrub completes
+    task scrub_apb_reset();
+      int groups[$];
+      logic [111:0] data[$];
+      int group;
+      logic [111:0] kept;
+      logic [31:0] status;
+      logic [31:0] first_word;
+      note("APB reset in the middle of a scrub, with a group write waiting behind it");
+      scrub_targets(27, 22, 542, groups, data);
+      group = 256 * 23 + 8 * random_below(32) + 5;
+      kept = random_group(27, 1);
+      group_write(group, kept);
+      held_scrub(27);
+      set_data({144'h0, ~kept}, 4);
+      start_command(TABLE_GROUP, 1'b1, 1'b0, group);
+      wait_core(40);
+      apb_read(REG_STATUS, status);
+      if (status[3:0] !== 4'b0001) begin
+        fail($sformatf("STATUS is %b with a group write waiting behind a scrub, expected busy", status[3:0]));
+      end
+      wait_pclk(1);
+      #1ns;
+      apb_reset_n = 1'b0;
+      apb_reset_active = 1'b1;
+      apb_fall_edge = pclk_cycle;
+      wait_pclk(6);
+      #1ns;
+      apb_reset_n = 1'b1;
+      first_word = random32();
+      apb_write(REG_DATA, first_word);
+      apb_reset_active = 1'b0;
+      data_shadow[0] = first_word;
+      wait_command(status);
+      if (status[3:0] !== 4'b0000) begin
+        fail($sformatf("STATUS is %b after presetn in a scrub, expected 0", status[3:0]));
+      end
+      lookup_mode[0] = MODE_RANDOM;
+      wait_events(60000);
+      expect_completion(1'b0, 0, 1, "scrub across the APB reset");
+      lookups_idle();
+      expect_repaired(groups, data, "scrub across the APB reset");
+      expect_lookup(group, kept, 3'b000, "group write lost in the APB reset");
+      apb_read(REG_STATUS, status);
+      if (status[3:0] !== 4'b0000) begin
+        fail($sformatf("STATUS is %b once the scrub has ended, expected 0", status[3:0]));
+      end
+    endtask
+
     // counterexamples of the protocol models
 
     // from the middle of a four-leaf event on, a lookup takes the bank that one pipeline claims first in every
