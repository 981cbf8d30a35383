package pic_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;

  // one stored value of a group as lookups and reads can see it
  typedef struct packed {
    logic         raw_known;
    logic [127:0] codeword;
    logic [111:0] entry;
    logic         corrected;
    logic         uncorrectable;
  } group_state_t;

  // the code and the operations live in a class, so that callers hold a call and not a copy
  class pic_ref_code;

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

    // member matching and the event operations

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
    return pic_ref_code::encode(data);
  endfunction

  function automatic group_state_t decode(input logic [127:0] codeword);
    return pic_ref_code::decode(codeword);
  endfunction

  function automatic logic [111:0] apply_operation(input logic [111:0] data, input logic [1:0] operation,
                                                   input logic [9:0] failed, input logic [9:0] replacement);
    return pic_ref_code::apply_operation(data, operation, failed, replacement);
  endfunction

  // one accepted event, kept until its completion or its loss in a reset
  class pic_ref_event;
    int           serial;
    logic [31:0]  data;
    logic [15:0]  completion;
    int           groups[$];
    int           versions[$];
    bit           maybe_dropped;
  endclass

  class pic_ref_model;

    group_state_t history[8192][$];
    int           commit_floor[8192];
    int           returned_floor[8192];
    bit           unresolved[8192];

    logic [63:0]  summary[1024];
    bit           summary_known[1024];
    logic [255:0] leaf[2048];
    bit           leaf_known[2048];

    logic [31:0]  lane_counter[8][4];
    logic [31:0]  event_counter[4];
    bit           counters_known;

    pic_ref_event outstanding[$];
    int           event_serial;

    function new();
      for (int g = 0; g < 8192; g++) begin
        commit_floor[g] = 0;
        returned_floor[g] = 0;
        unresolved[g] = 1'b0;
      end
      for (int a = 0; a < 1024; a++) begin
        summary[a] = '0;
        summary_known[a] = 1'b0;
      end
      for (int n = 0; n < 2048; n++) begin
        leaf[n] = '0;
        leaf_known[n] = 1'b0;
      end
      event_serial = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 4; c++) begin
          lane_counter[lane][c] = '0;
        end
      end
      for (int c = 0; c < 4; c++) begin
        event_counter[c] = '0;
      end
      counters_known = 1'b1;
    endfunction

    // group numbering

    static function int group_lane(input int group);
      return group % 8;
    endfunction

    static function int group_local(input int group);
      return group / 8;
    endfunction

    static function int group_number(input int lane, input int local_index);
      return local_index * 8 + lane;
    endfunction

    // group values

    function bit group_known(input int group);
      return history[group].size() != 0;
    endfunction

    function group_state_t latest(input int group);
      return history[group][history[group].size() - 1];
    endfunction

    function int latest_version(input int group);
      return history[group].size() - 1;
    endfunction

    function bit group_settled(input int group);
      return group_known(group) && !unresolved[group] && commit_floor[group] == latest_version(group);
    endfunction

    function void write_group(input int group, input logic [111:0] data);
      history[group].push_back(decode(encode(data)));
    endfunction

    function void write_group_raw(input int group, input logic [127:0] codeword);
      history[group].push_back(decode(codeword));
    endfunction

    function void commit_group(input int group);
      commit_floor[group] = latest_version(group);
    endfunction

    // a group's value after an interrupted write is either of its last values until a lookup settles it,
    // even where a lookup had already seen the new value forwarded from a write buffer that the reset emptied
    function void mark_unresolved(input int group);
      unresolved[group] = 1'b1;
      returned_floor[group] = commit_floor[group];
    endfunction

    // lookups

    function int lookup_floor(input int group);
      return commit_floor[group];
    endfunction

    // returns an empty string when the response is one of the values the group may show
    function string check_lookup(input int group, input int floor, input logic [111:0] entry,
                                 input logic [2:0] flags);
      int low;
      group_state_t state;
      if (!group_known(group)) begin
        state.raw_known = 1'b0;
        state.codeword = '0;
        state.entry = entry;
        state.corrected = flags[FLAG_CORRECTED];
        state.uncorrectable = flags[FLAG_UNCORRECTABLE];
        history[group].push_back(state);
        commit_floor[group] = 0;
        returned_floor[group] = 0;
        return "";
      end
      low = floor;
      if (returned_floor[group] > low) begin
        low = returned_floor[group];
      end
      for (int v = low; v < history[group].size(); v++) begin
        state = history[group][v];
        if (state.entry === entry && state.corrected === flags[FLAG_CORRECTED]
            && state.uncorrectable === flags[FLAG_UNCORRECTABLE]) begin
          returned_floor[group] = v;
          return "";
        end
      end
      state = history[group][low];
      return $sformatf("entry %h flags %b, expected %h flags x%b%b or a later value (%0d values, from %0d)",
                       entry, flags, state.entry, state.uncorrectable, state.corrected,
                       history[group].size() - low, low);
    endfunction

    // a lookup after the loss of a write settles which value the group holds
    function void resolve_group(input int group);
      int keep;
      keep = returned_floor[group];
      if (keep < commit_floor[group]) begin
        keep = commit_floor[group];
      end
      while (history[group].size() > keep + 1) begin
        void'(history[group].pop_back());
      end
      commit_floor[group] = keep;
      returned_floor[group] = keep;
      unresolved[group] = 1'b0;
    endfunction

    function void count_lookup(input int lane, input logic [2:0] flags);
      if (flags[FLAG_CORRECTED]) begin
        lane_counter[lane][1]++;
      end
      if (flags[FLAG_UNCORRECTABLE]) begin
        lane_counter[lane][2]++;
      end
      if (flags[FLAG_FORWARDED]) begin
        lane_counter[lane][3]++;
      end
    endfunction

    // raw reads show the stored codeword, which a lookup alone cannot teach
    function string check_raw_read(input int group, input logic [127:0] codeword);
      group_state_t state;
      group_state_t seen;
      seen = decode(codeword);
      if (!group_known(group)) begin
        history[group].push_back(seen);
        return "";
      end
      if (unresolved[group]) begin
        for (int v = commit_floor[group]; v < history[group].size(); v++) begin
          state = history[group][v];
          if (state.raw_known ? state.codeword === codeword
                              : state.entry === seen.entry && state.corrected === seen.corrected
                                && state.uncorrectable === seen.uncorrectable) begin
            returned_floor[group] = v;
            resolve_group(group);
            history[group][v] = seen;
            return "";
          end
        end
        return $sformatf("codeword %h is none of the values the group may hold after the reset", codeword);
      end
      state = latest(group);
      if (state.raw_known) begin
        if (state.codeword !== codeword) begin
          return $sformatf("codeword %h, expected %h", codeword, state.codeword);
        end
        return "";
      end
      if (seen.entry !== state.entry || seen.corrected !== state.corrected
          || seen.uncorrectable !== state.uncorrectable) begin
        return $sformatf("codeword %h decodes to %h x%b%b, lookups showed %h x%b%b", codeword, seen.entry,
                         seen.uncorrectable, seen.corrected, state.entry, state.uncorrectable, state.corrected);
      end
      history[group][latest_version(group)] = seen;
      return "";
    endfunction

    // index tables

    function void write_summary(input int adjacency, input logic [63:0] value);
      summary[adjacency] = value;
      summary_known[adjacency] = 1'b1;
    endfunction

    function void write_leaf(input int number, input logic [255:0] value);
      leaf[number] = value;
      leaf_known[number] = 1'b1;
    endfunction

    // events

    static function int leaf_count(input logic [63:0] value);
      return $countones(value[31:0]);
    endfunction

    function bit event_rejected(input logic [31:0] data);
      logic [63:0] value;
      value = summary[data[9:0]];
      if (data[EVENT_OP_LSB +: 2] == OP_INVALID) begin
        return 1'b1;
      end
      if (value[SUMMARY_VALID_BIT] && value[31:0] != 0
          && int'(value[SUMMARY_BASE_LSB +: 11]) + leaf_count(value) > 2048) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // groups that an event would rewrite, in no particular order
    function void event_groups(input logic [31:0] data, ref int groups[$]);
      logic [63:0] value;
      int k;
      groups.delete();
      value = summary[data[9:0]];
      if (event_rejected(data) || !value[SUMMARY_VALID_BIT]) begin
        return;
      end
      k = 0;
      for (int block = 0; block < 32; block++) begin
        if (value[block]) begin
          for (int i = 0; i < 256; i++) begin
            if (leaf[int'(value[SUMMARY_BASE_LSB +: 11]) + k][i]) begin
              groups.push_back(256 * block + i);
            end
          end
          k++;
        end
      end
    endfunction

    function bit event_known(input logic [31:0] data);
      logic [63:0] value;
      int groups[$];
      if (data[EVENT_OP_LSB +: 2] == OP_INVALID) begin
        return 1'b1;
      end
      if (!summary_known[data[9:0]]) begin
        return 1'b0;
      end
      value = summary[data[9:0]];
      if (!event_rejected(data) && value[SUMMARY_VALID_BIT]) begin
        for (int k = 0; k < leaf_count(value); k++) begin
          if (!leaf_known[int'(value[SUMMARY_BASE_LSB +: 11]) + k]) begin
            return 1'b0;
          end
        end
      end
      // an unresolved group is allowed, for events whose result does not depend on which value it holds
      event_groups(data, groups);
      foreach (groups[n]) begin
        if (!group_known(groups[n])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // applies an accepted event to the tables in acceptance order and returns its expected completion
    function pic_ref_event accept_event(input logic [31:0] data);
      pic_ref_event item;
      logic [63:0] value;
      bit rejected;
      bit uncorrectable;
      int leaves;
      group_state_t state;
      logic [111:0] result;
      int lane;

      item = new();
      item.serial = event_serial;
      event_serial++;
      item.data = data;
      item.maybe_dropped = 1'b0;
      value = summary[data[9:0]];
      rejected = event_rejected(data);
      uncorrectable = 1'b0;
      leaves = 0;
      if (!rejected && value[SUMMARY_VALID_BIT]) begin
        leaves = leaf_count(value);
      end
      event_groups(data, item.groups);

      foreach (item.groups[n]) begin
        lane = group_lane(item.groups[n]);
        state = latest(item.groups[n]);
        if (state.uncorrectable) begin
          uncorrectable = 1'b1;
          lane_counter[lane][2]++;
          item.versions.push_back(latest_version(item.groups[n]));
        end else begin
          if (state.corrected) begin
            lane_counter[lane][1]++;
          end
          result = apply_operation(state.entry, data[EVENT_OP_LSB +: 2], data[EVENT_FAILED_LSB +: 10],
                                   data[EVENT_REPLACEMENT_LSB +: 10]);
          write_group(item.groups[n], result);
          lane_counter[lane][0]++;
          item.versions.push_back(latest_version(item.groups[n]));
        end
      end

      event_counter[0]++;
      if (rejected) begin
        event_counter[1]++;
      end
      event_counter[2]++;
      event_counter[3] = event_counter[3] + leaves;

      item.completion = '0;
      item.completion[7:0] = data[EVENT_TAG_LSB +: 8];
      item.completion[COMPLETION_REJECTED_BIT] = rejected;
      item.completion[COMPLETION_UNCORRECTABLE_BIT] = uncorrectable;
      item.completion[COMPLETION_LEAVES_LSB +: 6] = leaves[5:0];
      outstanding.push_back(item);
      return item;
    endfunction

    // a completion makes every group of its event visible at once
    function void complete_event(input pic_ref_event item);
      foreach (item.groups[n]) begin
        if (commit_floor[item.groups[n]] < item.versions[n]) begin
          commit_floor[item.groups[n]] = item.versions[n];
        end
      end
    endfunction

    // an event lost in a reset leaves each of its groups old or new
    function void drop_event(input pic_ref_event item);
      foreach (item.groups[n]) begin
        mark_unresolved(item.groups[n]);
      end
      counters_known = 1'b0;
    endfunction

    // table access through the command registers

    function logic [31:0] counter_value(input int index);
      if (index < 32) begin
        return lane_counter[index % 8][index / 8];
      end
      return event_counter[index - 32];
    endfunction

    function void set_counter(input int index, input logic [31:0] value);
      if (index < 32) begin
        lane_counter[index % 8][index / 8] = value;
      end else begin
        event_counter[index - 32] = value;
      end
    endfunction

    static function int table_size(input int table_number);
      case (table_number)
        0: return 8192;
        1: return 1024;
        2: return 2048;
        default: return 36;
      endcase
    endfunction

  endclass

endpackage
