package pic_lane_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;

  // one stored value of a group as lookups and reads can see it; a wild value is one the bench has not
  // seen yet, such as the SRAM's content at power-up
  typedef struct packed {
    logic         wild;
    logic         raw_known;
    logic [127:0] codeword;
    logic [111:0] entry;
    logic         corrected;
    logic         uncorrectable;
  } group_state_t;

  class pic_lane_code;

    // sec-ded code of one half

    static logic [7:0] columns [56];
    static bit columns_ready = 1'b0;

    static function logic [7:0] hsiao_column(input int bit_index);
      int found;
      if (!columns_ready) begin
        found = 0;
        for (int value = 0; value < 256; value++) begin
          if ($countones(value[7:0]) == 3) begin
            columns[found] = value[7:0];
            found++;
          end
        end
        columns_ready = 1'b1;
      end
      return columns[bit_index];
    endfunction

    static function logic [7:0] half_check(input logic [55:0] data);
      logic [7:0] check;
      check = 8'h00;
      for (int j = 0; j < HALF_DATA_W; j++) begin
        if (data[j]) begin
          check = check ^ hsiao_column(j);
        end
      end
      return check;
    endfunction

    static function logic [127:0] encode(input logic [111:0] data);
      logic [127:0] codeword;
      for (int h = 0; h < 2; h++) begin
        codeword[64*h +: 56] = data[56*h +: 56];
        codeword[64*h + 56 +: 8] = half_check(data[56*h +: 56]);
      end
      return codeword;
    endfunction

    static function void decode_half(input logic [63:0] half, output logic [55:0] data, output logic corrected,
                                     output logic uncorrectable);
      logic [7:0] syndrome;
      data = half[55:0];
      corrected = 1'b0;
      uncorrectable = 1'b0;
      syndrome = half[63:56] ^ half_check(half[55:0]);
      if (syndrome == 8'h00) begin
        return;
      end
      if ($countones(syndrome) == 1) begin
        corrected = 1'b1;
        return;
      end
      for (int j = 0; j < HALF_DATA_W; j++) begin
        if (hsiao_column(j) == syndrome) begin
          data[j] = ~data[j];
          corrected = 1'b1;
          return;
        end
      end
      uncorrectable = 1'b1;
    endfunction

    static function group_state_t decode(input logic [127:0] codeword);
      group_state_t state;
      logic [55:0] data;
      logic corrected;
      logic uncorrectable;
      state.wild = 1'b0;
      state.raw_known = 1'b1;
      state.codeword = codeword;
      state.corrected = 1'b0;
      state.uncorrectable = 1'b0;
      for (int h = 0; h < 2; h++) begin
        decode_half(codeword[64*h +: 64], data, corrected, uncorrectable);
        state.entry[56*h +: 56] = data;
        state.corrected = state.corrected | corrected;
        state.uncorrectable = state.uncorrectable | uncorrectable;
      end
      if (state.uncorrectable) begin
        state.corrected = 1'b0;
      end
      return state;
    endfunction

    // member matching and the slice operations

    static function logic [111:0] apply_operation(input logic [111:0] data, input logic [1:0] operation,
                                                  input logic [9:0] failed, input logic [9:0] replacement);
      logic [111:0] result;
      result = data;
      for (int m = 0; m < MEMBERS; m++) begin
        if (data[ENABLE_LSB + m] && data[10*m +: 10] == failed) begin
          case (operation)
            OP_DEACTIVATE: begin
              result[ACTIVE_LSB + m] = 1'b0;
            end
            OP_REPLACE: begin
              result[10*m +: 10] = replacement;
              result[ACTIVE_LSB + m] = 1'b1;
            end
            OP_REACTIVATE: begin
              result[ACTIVE_LSB + m] = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end
      return result;
    endfunction

  endclass

  function automatic logic [127:0] encode(input logic [111:0] data);
    return pic_lane_code::encode(data);
  endfunction

  function automatic group_state_t decode(input logic [127:0] codeword);
    return pic_lane_code::decode(codeword);
  endfunction

  function automatic logic [111:0] apply_operation(input logic [111:0] data, input logic [1:0] operation,
                                                   input logic [9:0] failed, input logic [9:0] replacement);
    return pic_lane_code::apply_operation(data, operation, failed, replacement);
  endfunction

  // one event as the lane sees it, from its first slice to lane_done or a reset
  class pic_lane_event;
    int           serial;
    logic [1:0]   operation;
    logic [9:0]   failed;
    logic [9:0]   replacement;
    int           groups[$];
    int           versions[$];
    bit           written[$];
    bit           marked[int];
    bit           first_corrected[int];
    int           slices;
    bit           last_taken;
    bit           uncorrectable;
    int           counted[4];
    int           slack[4];
    int           banks[4];
    longint       marked_at[4];
    longint       first_cycle;
    longint       last_cycle;
  endclass

  class pic_lane_ref_model;

    group_state_t history[1024][$];
    int           commit_floor[1024];
    int           returned_floor[1024];
    bit           unresolved[1024];
    bit           written[1024];

    // writes of a group that may still sit in the write buffer, and when the last of them left it
    int           pending[1024];
    longint       released[1024];

    // a counter may read up to its slack above its count, where the documents leave a count open
    logic [31:0]  counter[4];
    logic [31:0]  slack[4];

    // the current event first, then the next one if its slices have begun
    pic_lane_event events[$];
    int           event_serial;

    function new();
      group_state_t unknown;
      unknown = '0;
      unknown.wild = 1'b1;
      for (int x = 0; x < 1024; x++) begin
        history[x].push_back(unknown);
        commit_floor[x] = 0;
        returned_floor[x] = 0;
        unresolved[x] = 1'b0;
        written[x] = 1'b0;
        pending[x] = 0;
        released[x] = -1;
      end
      event_serial = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int c = 0; c < 4; c++) begin
        counter[c] = '0;
        slack[c] = '0;
      end
    endfunction

    // group values

    function group_state_t latest(input int index);
      return history[index][history[index].size() - 1];
    endfunction

    function int latest_version(input int index);
      return history[index].size() - 1;
    endfunction

    function bit group_known(input int index);
      return written[index] && !latest(index).wild && !unresolved[index];
    endfunction

    function void write_group(input int index, input logic [111:0] data);
      history[index].push_back(decode(encode(data)));
    endfunction

    function void write_group_raw(input int index, input logic [127:0] codeword);
      history[index].push_back(decode(codeword));
    endfunction

    function void commit_version(input int index, input int version);
      if (commit_floor[index] < version) begin
        commit_floor[index] = version;
      end
    endfunction

    function void hold_write(input int index);
      pending[index]++;
    endfunction

    function void release_write(input int index, input longint cycle);
      if (pending[index] > 0) begin
        pending[index]--;
      end
      released[index] = cycle;
    endfunction

    // a forwarded answer needs a write of the group in the buffer at some time between request and answer
    function bit may_forward(input int index, input bit pending_at_request, input longint request_cycle);
      return pending_at_request || pending[index] != 0 || released[index] >= request_cycle;
    endfunction

    // a group whose write was lost in a reset holds either of its values from the floor on until a read
    // settles it
    function void mark_unresolved(input int index, input int floor);
      unresolved[index] = 1'b1;
      commit_floor[index] = floor;
      returned_floor[index] = floor;
      pending[index] = 0;
    endfunction

    function void resolve_group(input int index);
      int keep;
      keep = returned_floor[index];
      if (keep < commit_floor[index]) begin
        keep = commit_floor[index];
      end
      while (history[index].size() > keep + 1) begin
        void'(history[index].pop_back());
      end
      commit_floor[index] = keep;
      returned_floor[index] = keep;
      unresolved[index] = 1'b0;
    endfunction

    static function bit same_result(input group_state_t state, input logic [111:0] entry, input logic [2:0] flags);
      return state.entry === entry && state.corrected === flags[FLAG_CORRECTED]
             && state.uncorrectable === flags[FLAG_UNCORRECTABLE];
    endfunction

    // an empty string when the answer is one of the values the group may show from floor to ceiling
    function string check_lookup(input int index, input int floor, input int ceiling, input logic [111:0] entry,
                                 input logic [2:0] flags);
      int low;
      int high;
      group_state_t state;
      low = floor;
      if (returned_floor[index] > low) begin
        low = returned_floor[index];
      end
      high = ceiling;
      if (high > latest_version(index)) begin
        high = latest_version(index);
      end
      for (int v = low; v <= high; v++) begin
        state = history[index][v];
        if (!state.wild && same_result(state, entry, flags)) begin
          returned_floor[index] = v;
          return "";
        end
      end
      if (low <= high && history[index][low].wild) begin
        state = '0;
        state.entry = entry;
        state.corrected = flags[FLAG_CORRECTED];
        state.uncorrectable = flags[FLAG_UNCORRECTABLE];
        history[index][low] = state;
        returned_floor[index] = low;
        return "";
      end
      if (low > high) begin
        return $sformatf("entry %h flags %b, but the group may show no value from %0d to %0d", entry, flags,
                         low, high);
      end
      state = history[index][low];
      return $sformatf("entry %h flags %b, expected %h flags x%b%b or one of %0d later values", entry, flags,
                       state.entry, state.uncorrectable, state.corrected, high - low);
    endfunction

    // a table read returns the stored codeword, which also settles a value that lookups alone have shown
    function string check_raw_read(input int index, input int floor, input logic [127:0] codeword);
      int low;
      group_state_t state;
      group_state_t seen;
      seen = decode(codeword);
      low = floor;
      if (returned_floor[index] > low) begin
        low = returned_floor[index];
      end
      for (int v = low; v < history[index].size(); v++) begin
        state = history[index][v];
        if (state.wild) begin
          continue;
        end
        if (state.raw_known ? state.codeword === codeword
                            : same_result(state, seen.entry, {1'b0, seen.uncorrectable, seen.corrected})) begin
          history[index][v] = seen;
          returned_floor[index] = v;
          return "";
        end
      end
      if (history[index][low].wild) begin
        history[index][low] = seen;
        returned_floor[index] = low;
        return "";
      end
      state = history[index][latest_version(index)];
      return $sformatf("codeword %h, expected %h or one of %0d earlier values", codeword, state.codeword,
                       history[index].size() - low - 1);
    endfunction

    function void count_lookup(input logic [2:0] flags);
      if (flags[FLAG_CORRECTED]) begin
        counter[1]++;
      end
      if (flags[FLAG_UNCORRECTABLE]) begin
        counter[2]++;
      end
      if (flags[FLAG_FORWARDED]) begin
        counter[3]++;
      end
    endfunction

    // events

    function pic_lane_event new_event(input logic [1:0] operation, input logic [9:0] failed,
                                      input logic [9:0] replacement, input longint cycle);
      pic_lane_event item;
      item = new();
      item.serial = event_serial;
      event_serial++;
      item.operation = operation;
      item.failed = failed;
      item.replacement = replacement;
      item.slices = 0;
      item.last_taken = 1'b0;
      item.uncorrectable = 1'b0;
      item.first_cycle = cycle;
      item.last_cycle = -1;
      for (int c = 0; c < 4; c++) begin
        item.counted[c] = 0;
        item.slack[c] = 0;
        item.banks[c] = 0;
        item.marked_at[c] = -1;
      end
      return item;
    endfunction

    // the event that a slice joins: the newest one until its slice_last, else a new one
    function string join_event(input logic [1:0] operation, input logic [9:0] failed, input logic [9:0] replacement,
                               input longint cycle);
      if (events.size() == 0 || events[events.size() - 1].last_taken) begin
        if (events.size() >= 2) begin
          return "bench error: a slice two events ahead of the current one";
        end
        events.push_back(new_event(operation, failed, replacement, cycle));
      end
      return "";
    endfunction

    function void count_event(input pic_lane_event item, input int number, input int slack_add);
      counter[number]++;
      item.counted[number]++;
      slack[number] = slack[number] + slack_add;
      item.slack[number] = item.slack[number] + slack_add;
    endfunction

    // every mark of a group is read and written back with the operation applied, unless uncorrectable; a second
    // mark may read the group before or after the first's write-back
    function string take_slice(input logic [31:0] bits, input int block, input bit last, input longint cycle);
      pic_lane_event item;
      int index;
      group_state_t state;
      string message;
      bit again;
      message = "";
      item = events[events.size() - 1];
      item.slices++;
      for (int j = 0; j < 32; j++) begin
        if (bits[j]) begin
          index = 32 * block + j;
          state = latest(index);
          if (!group_known(index)) begin
            message = $sformatf("bench error: group %0d is marked before the bench knows its value", index);
          end
          again = item.marked.exists(index);
          item.marked[index] = 1'b1;
          item.groups.push_back(index);
          item.banks[index % 4]++;
          item.marked_at[index % 4] = cycle;
          if (state.uncorrectable) begin
            item.uncorrectable = 1'b1;
            item.written.push_back(1'b0);
            count_event(item, 2, 0);
          end else begin
            item.written.push_back(1'b1);
            if (again) begin
              if (item.first_corrected[index]) begin
                slack[1]++;
                item.slack[1]++;
              end
            end else begin
              item.first_corrected[index] = state.corrected;
              if (state.corrected) begin
                count_event(item, 1, 0);
              end
            end
            write_group(index, apply_operation(state.entry, item.operation, item.failed, item.replacement));
            count_event(item, 0, 0);
            hold_write(index);
          end
          item.versions.push_back(latest_version(index));
        end
      end
      if (last) begin
        item.last_taken = 1'b1;
        item.last_cycle = cycle;
      end
      return message;
    endfunction

    // lane_done makes every group of the current event visible at once
    function pic_lane_event finish_event(input longint cycle);
      pic_lane_event item;
      item = events.pop_front();
      foreach (item.groups[n]) begin
        commit_version(item.groups[n], item.versions[n]);
        if (item.written[n]) begin
          release_write(item.groups[n], cycle);
        end
      end
      return item;
    endfunction

    // events lost in a reset leave each of their groups old or new
    function void drop_events(input longint cycle);
      foreach (events[e]) begin
        foreach (events[e].groups[n]) begin
          if (events[e].written[n]) begin
            release_write(events[e].groups[n], cycle);
          end
          mark_unresolved(events[e].groups[n], commit_floor[events[e].groups[n]]);
        end
      end
      events.delete();
    endfunction

  endclass

endpackage
