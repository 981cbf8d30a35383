package pic_lane_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_lane_ref_model_pkg::*;

  localparam int LOOKUP_LATENCY = 5;
  localparam int CREDITS = SLICE_QUEUE_DEPTH;

  // response times in edges after the one that samples the input
  localparam int COUNTER_LATENCY = 2;
  localparam int READ_LATENCY = 3;
  localparam int WRITE_LATENCY = 4;
  localparam int EMPTY_CREDIT_LATENCY = 3;
  localparam int EMPTY_DONE_LATENCY = 3;

  // edges after lane_done by which every slice of the event has been credited: each queue entry frees a cycle
  // at most, the lowest first, and its pulse follows a cycle later
  localparam int CREDIT_SLACK = SLICE_QUEUE_DEPTH + 1;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_BANK = 2;
  localparam int MODE_LIST = 3;
  localparam int MODE_SWEEP = 4;

  typedef struct packed {
    longint      cycle;
    logic [9:0]  index;
    int          floor;
    int          ceiling;
    logic        pending;
    logic        lost;
  } lookup_record_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] bits;
    logic [4:0]  block;
    logic [9:0]  adjacency;
    logic [9:0]  replacement;
    logic [1:0]  operation;
  } slice_t;

  typedef struct packed {
    logic [1:0]   operation;
    logic [9:0]   index;
    logic [127:0] data;
  } table_request_t;

  typedef struct packed {
    longint      cycle;
    logic        forwarded;
  } watch_t;

  // responses kept for a test that judges them by their cycle
  typedef struct packed {
    longint       cycle;
    logic [9:0]   index;
    logic [111:0] entry;
    logic [2:0]   flags;
  } lookup_trace_t;

  // values are given here and not left to the tests, because gate-level runs fill uninitialised variables at
  // random and the monitors wake at time 0
  pic_lane_ref_model model;
  string        test_name = "workload";
  int           failures = 0;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
  realtime      core_period = 0.8333ns;
  longint       core_cycle = 0;
  bit           running = 1'b0;
  bit           verbose = 1'b0;

  // outputs are judged from the edge after the first one that samples rst_n low
  logic         reset_n = 1'b0;
  bit           armed = 1'b0;
  bit           reset_before = 1'b0;
  bit           drive_in_reset = 1'b0;
  longint       reset_edge = -1;
  longint       release_edge = -1;
  int           resets = 0;

  // lookup driver
  int           lookup_mode = MODE_IDLE;
  int           lookup_rate = 100;
  int           lookup_low = 0;
  int           lookup_high = 1023;
  int           lookup_bank = 0;
  int           lookup_next = 0;
  int           lookup_period = 0;
  int           lookup_gap = 0;
  int           lookup_list [$];
  int           lookup_queue [$];

  // lookup monitor
  lookup_record_t lookup_pending [$];
  longint       lookup_responses = 0;
  longint       lookup_forwarded = 0;
  longint       lookup_lost = 0;
  longint       request_cycle = -1;
  longint       response_cycle = -1;
  logic [9:0]   response_index = '0;
  logic [111:0] response_entry = '0;
  logic [2:0]   response_flags = '0;
  bit           trace_lookups = 1'b0;
  lookup_trace_t lookup_trace [$];
  int           watch_index = -1;
  int           watch_forwarded = 0;

  // edges at which no lookup of a bank was sampled, counted from the start of the run
  int           bank_gaps [4][$];

  // slice driver and credits
  slice_t       slice_queue [$];
  bit           slice_ahead = 1'b0;
  bit           credit_tight = 1'b0;
  int           credits = CREDITS;
  int           open_events = 0;
  longint       slices_sent = 0;
  longint       slice_cycles [$];
  longint       credits_returned = 0;
  longint       credit_cycles [$];
  longint       credit_predicted [$];
  longint       credit_target = 0;
  longint       credit_deadline = -1;
  longint       events_done = 0;
  longint       done_cycle = -1;
  longint       event_first_cycle = -1;
  logic         uncorrectable_held = 1'b0;

  // table driver and monitor
  table_request_t table_queue [$];
  bit           table_tight = 1'b0;
  bit           table_busy = 1'b0;
  table_request_t table_active = '0;
  longint       table_issue = -1;
  longint       table_expect = -1;
  longint       table_opening = -1;
  longint       table_read_deadline = -1;
  bit           table_between = 1'b0;
  int           table_floor = 0;
  int           table_version = 0;
  int           table_prior = 0;
  int           table_event_mark = 0;
  bit           table_counter_exact = 1'b0;
  logic [127:0] table_rsp_value = '0;
  longint       table_answers = 0;
  longint       table_issue_log [$];
  longint       table_rsp_log [$];
  watch_t       write_watch [$];
  int           forward_index = -1;
  longint       forward_from = -1;
  longint       forward_until = -1;

  // messages

  // the BENCH FAIL line goes out ahead of $error, at which a Verilator run stops
  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL %0t ps cycle %0d [%s] %s", $time, core_cycle, test_name, message);
      $error("%s", message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%0t ps cycle %0d [%s] %s", $time, core_cycle, test_name, message);
  endfunction

  // xorshift random numbers, the same in every simulator

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // a group whose members are mostly drawn from a few adjacencies, slots 0 and 5 always enabled
  function automatic logic [111:0] random_group(input int adjacency_low, input int adjacency_count);
    logic [111:0] data;
    for (int m = 0; m < MEMBERS; m++) begin
      if (random_below(4) == 0) begin
        data[10*m +: 10] = random32();
      end else begin
        data[10*m +: 10] = adjacency_low + random_below(adjacency_count);
      end
    end
    data[87:80] = random32();
    data[95:88] = random32() | 32'h21;
    data[111:96] = random32();
    return data;
  endfunction

  function automatic logic [127:0] flip_bits(input logic [127:0] codeword, input int first, input int second);
    logic [127:0] value;
    value = codeword;
    if (first >= 0) begin
      value[first] = ~value[first];
    end
    if (second >= 0) begin
      value[second] = ~value[second];
    end
    return value;
  endfunction

  // edges without a lookup of the bank among edges from..to, both included
  function automatic int bank_openings(input int bank, input longint from, input longint to);
    int low;
    int high;
    int size;
    int below;
    low = int'(from) - 1;
    high = int'(to);
    size = bank_gaps[bank].size();
    if (high < low) begin
      return 0;
    end
    if (high >= size) begin
      high = size - 1;
    end
    below = 0;
    if (low >= 0) begin
      below = bank_gaps[bank][low];
    end
    return bank_gaps[bank][high] - below;
  endfunction

  // the first edge from..to after which no lookup holds the bank, or -1
  function automatic longint first_opening(input int bank, input longint from, input longint to);
    int size;
    size = bank_gaps[bank].size();
    for (int e = int'(from); e <= int'(to) && e < size; e++) begin
      if (e >= 1 && bank_gaps[bank][e] != bank_gaps[bank][e - 1]) begin
        return e;
      end
    end
    return -1;
  endfunction

endpackage
