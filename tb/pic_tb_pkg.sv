package pic_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_ref_model_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DATA = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5049_4301;

  localparam int TABLE_GROUP = 0;
  localparam int TABLE_SUMMARY = 1;
  localparam int TABLE_LEAF = 2;
  localparam int TABLE_COUNTER = 3;

  localparam int STATUS_BUSY = 0;

  localparam int LOOKUP_LATENCY = 5;
  localparam int DESC_LATENCY = 2;

  // cycles from the release of the first reset to the first check of the outputs
  localparam int RELEASE_SETTLE = 40;

  // the shortest core reset that the interface allows, four pclk periods
  localparam int RESET_CYCLES = 49;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SWEEP = 2;
  localparam int MODE_BANK = 3;
  localparam int MODE_LIST = 4;
  localparam int MODE_CLAIM = 5;

  // requests to the process that runs every APB transfer and table command
  localparam int KIND_ACCESS = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_START = 2;
  localparam int KIND_WAIT = 3;
  localparam int KIND_READ = 4;
  localparam int KIND_RELEASE = 5;
  localparam int KIND_RESET = 6;

  typedef struct packed {
    logic [2:0]   kind;
    logic         write;
    logic [11:0]  address;
    logic [31:0]  data;
    logic         error;
    logic [31:0]  command;
    logic [3:0]   count;
    logic [255:0] words;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_request_t apb_results [$];
  int           apb_issued = 0;
  int           apb_served = 0;

  // bench state

  // values are given here and not left to the tests, because gate-level runs fill uninitialised variables at
  // random and the monitors wake at time 0
  pic_ref_model model;
  string        test_name = "workload";
  int           failures = 0;
  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
  realtime      core_period = 0.8333ns;
  longint       core_cycle = 0;
  longint       evt_edge_count = 0;
  longint       fab_cycle = 0;
  longint       pclk_cycle = 0;
  bit           running = 1'b0;
  bit           started = 1'b0;

  // a port is judged from the first edge of its clock after the bench has held its resets low and released
  // them, since until then the design's registers hold their random start
  bit           core_reset_seen = 1'b0;
  bit           evt_reset_seen = 1'b0;
  bit           apb_reset_seen = 1'b0;
  bit           core_armed = 1'b0;
  bit           evt_armed = 1'b0;
  bit           apb_armed = 1'b0;

  // lookup requests are checked against the value the group may hold when the request is taken
  typedef struct packed {
    longint      cycle;
    logic [12:0] group;
    int          floor;
    logic        quiet;
  } lookup_record_t;

  lookup_record_t lookup_pending [8][$];
  int           lookup_queue [8][$];
  int           lookup_list [8][$];
  int           lookup_mode [8] = '{default: MODE_IDLE};
  int           lookup_rate [8] = '{default: 0};
  int           lookup_low [8] = '{default: 0};
  int           lookup_high [8] = '{default: 1023};
  int           lookup_bank [8] = '{default: 0};
  int           lookup_next [8] = '{default: 0};
  int           lookup_gap [8] = '{default: 0};
  int           lookup_period [8] = '{default: 32};
  int           lookup_spread [8] = '{default: 0};
  int           lookup_countdown [8] = '{default: 0};
  longint       lookup_responses = 0;
  longint       lookup_forwarded = 0;
  longint       lookup_lost = 0;
  int           watch_group = -1;
  int           watch_forwarded = 0;
  int           watch_direct = 0;

  // responses of one port kept for a test that judges them by their cycle
  typedef struct packed {
    longint       cycle;
    logic [12:0]  group;
    logic [111:0] entry;
    logic [2:0]   flags;
  } lookup_trace_t;

  localparam int TRACE_ALL = -2;
  int            trace_port = -1;   // a lookup port, TRACE_ALL or -1 for none
  lookup_trace_t lookup_trace [$];

  logic [31:0]  event_queue [$];
  longint       accept_cycle [int];
  longint       completion_cycle [int];
  pic_ref_event last_accepted;
  int           accepted_events = 0;
  int           completed_events = 0;
  int           taken_completions = 0;
  bit           completion_shown = 1'b0;
  logic [15:0]  completion_held = '0;
  int           cpl_ready_percent = 100;
  logic [7:0]   next_tag = 8'd1;

  logic [551:0] desc_seen [$];
  bit           desc_random = 1'b1;
  logic [551:0] desc_value = '0;

  // reset windows, in clk_core cycles and clk_evt or pclk edges
  bit           core_reset_active = 1'b0;
  longint       core_fall_cycle = -1;
  longint       core_fall_evt_edge = -1;
  longint       core_rise_evt_edge = -1;
  longint       ready_low_cycle = -1;
  longint       ready_high_cycle = -1;
  bit           evt_reset_active = 1'b0;
  longint       evt_fall_edge = -1;
  longint       evt_rise_edge = -1;
  longint       apb_fall_edge = -1;
  bit           apb_reset_active = 1'b0;
  longint       quiet_after = 0;
  bit           table_write_active = 1'b0;
  int           command_count = 0;
  logic [31:0]  data_shadow [8] = '{default: '0};
  bit           data_shadow_valid [8] = '{default: 1'b0};

  // messages

  function automatic void fail(input string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %0t ps [%s] %s", $time, test_name, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%0t ps [%s] %s", $time, test_name, message);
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

  function automatic logic [551:0] random_desc();
    logic [575:0] value;
    for (int w = 0; w < 18; w++) begin
      value[32*w +: 32] = random32();
    end
    return value[551:0];
  endfunction

  // pins that the tests drive and outputs that they look at
  logic         core_reset_n = 1'b0;
  logic         evt_reset_n = 1'b0;
  logic         apb_reset_n = 1'b0;
  bit           check_outputs = 1'b0;
  bit           evt_ready_seen = 1'b0;
  longint       request_cycle [8] = '{default: -1};
  longint       response_cycle [8] = '{default: -1};
  logic [111:0] response_entry [8] = '{default: '0};
  logic [551:0] desc_marker = '0;
  logic [551:0] desc_marker_seen = '0;
  longint       desc_marker_in = -1;
  longint       desc_marker_out = -1;

  // rst_core_n falls, with the windows that the port monitors check from here
  function automatic void core_reset_fall();
    core_reset_n = 1'b0;
    core_reset_active = 1'b1;
    core_fall_cycle = core_cycle;
    core_fall_evt_edge = evt_edge_count;
    ready_low_cycle = -1;
    ready_high_cycle = -1;
    foreach (model.outstanding[n]) begin
      model.outstanding[n].maybe_dropped = 1'b1;
    end
  endfunction

  function automatic logic [31:0] command_word(input int table_number, input bit write, input bit raw,
                                               input int index);
    logic [31:0] value;
    value = '0;
    value[1:0] = table_number[1:0];
    value[2] = write;
    value[3] = raw;
    value[28:16] = index[12:0];
    return value;
  endfunction

  function automatic logic [31:0] event_word(input int adjacency, input int replacement, input int operation);
    logic [31:0] value;
    value = '0;
    value[9:0] = adjacency[9:0];
    value[19:10] = replacement[9:0];
    value[21:20] = operation[1:0];
    value[23:22] = random32() % 4;
    value[31:24] = next_tag;
    next_tag++;
    return value;
  endfunction

  function automatic logic [63:0] summary_word(input logic [31:0] mask, input int base, input bit valid);
    logic [63:0] value;
    value = '0;
    value[31:0] = mask;
    value[42:32] = base[10:0];
    value[43] = valid;
    value[63:44] = random32();
    return value;
  endfunction

  function automatic logic [111:0] random_group(input int adjacency_low, input int adjacency_count);
    logic [111:0] data;
    for (int m = 0; m < 8; m++) begin
      if (random_below(3) == 0) begin
        data[10*m +: 10] = random32();
      end else begin
        data[10*m +: 10] = adjacency_low + random_below(adjacency_count);
      end
    end
    data[87:80] = random32();
    data[95:88] = random32() | 32'h11;
    data[111:96] = random32();
    return data;
  endfunction

  function automatic logic [255:0] random_leaf(input int density);
    logic [255:0] value;
    for (int i = 0; i < 256; i++) begin
      value[i] = random_below(100) < density;
    end
    return value;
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

endpackage
