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
  int           apb_issued;
  int           apb_served;

  // bench state

  pic_ref_model model;
  string        test_name;
  int           failures;
  logic [63:0]  random_state;
  realtime      core_period;
  longint       core_cycle;
  longint       evt_edge_count;
  longint       fab_cycle;
  longint       pclk_cycle;
  bit           running;
  bit           started;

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
  int           lookup_mode [8];
  int           lookup_rate [8];
  int           lookup_low [8];
  int           lookup_high [8];
  int           lookup_bank [8];
  int           lookup_next [8];
  int           lookup_gap [8];
  int           lookup_period [8];
  longint       lookup_responses;
  longint       lookup_forwarded;
  longint       lookup_lost;
  int           watch_group;
  int           watch_forwarded;
  int           watch_direct;

  logic [31:0]  event_queue [$];
  longint       accept_cycle [int];
  longint       completion_cycle [int];
  pic_ref_event last_accepted;
  int           accepted_events;
  int           completed_events;
  int           taken_completions;
  bit           completion_shown;
  logic [15:0]  completion_held;
  int           cpl_ready_percent;
  logic [7:0]   next_tag;

  logic [551:0] desc_seen [$];
  bit           desc_random;
  logic [551:0] desc_value;

  // reset windows, in clk_core cycles and clk_evt or pclk edges
  bit           core_reset_active;
  longint       core_fall_cycle;
  longint       core_fall_evt_edge;
  longint       core_rise_evt_edge;
  longint       ready_low_cycle;
  longint       ready_high_cycle;
  bit           evt_reset_active;
  longint       evt_fall_edge;
  longint       evt_rise_edge;
  longint       apb_fall_edge;
  bit           apb_reset_active;
  longint       quiet_after;
  bit           table_write_active;
  int           command_count;
  logic [31:0]  data_shadow [8];
  bit           data_shadow_valid [8];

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
  logic         core_reset_n;
  logic         evt_reset_n;
  logic         apb_reset_n;
  bit           check_outputs;
  bit           evt_ready_seen;
  longint       request_cycle [8];
  longint       response_cycle [8];
  logic [111:0] response_entry [8];
  logic [551:0] desc_marker;
  logic [551:0] desc_marker_seen;
  longint       desc_marker_in;
  longint       desc_marker_out;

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
