module pic_sequencer
  import pic_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // event and completion fifos
  input  logic                                 event_in_reset,
  input  logic [2:0]                           event_write_pointer,
  output logic [2:0]                           event_read_pointer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENT_W-1:0]                   event_head,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 completion_toggle,
  output logic [COMPLETION_W-1:0]              completion_data,
  input  logic                                 completion_seen,
  input  logic                                 completion_full,

  // index
  output logic                                 summary_read,
  output logic [ADJ_W-1:0]                     summary_adjacency,
  input  logic [SUMMARY_W-1:0]                 summary_data,
  output logic                                 leaf_issue,
  output logic                                 leaf_read,
  output logic [LEAF_INDEX_W-1:0]              leaf_index,
  output logic [BLOCK_W-1:0]                   leaf_block,
  output logic                                 leaf_last,
  output logic                                 index_command_valid,
  output logic                                 index_command_leaf,
  output logic                                 index_command_write,
  output logic [LEAF_INDEX_W-1:0]              index_command_index,
  output logic [LEAF_W-1:0]                    command_data,
  input  logic                                 index_response_valid,
  input  logic [LEAF_W-1:0]                    index_response_data,

  output logic [ADJ_W-1:0]                     event_replacement,
  output logic [1:0]                           event_op,

  // lanes
  input  logic [LANES-1:0]                     slice_credit,
  input  logic [LANES-1:0]                     lane_done,
  input  logic [LANES-1:0]                     lane_uncorrectable,
  output logic [LANES-1:0]                     table_req_valid,
  output logic [1:0]                           table_req_op,
  output logic [LOCAL_INDEX_W-1:0]             table_req_index,
  output logic [CODEWORD_W-1:0]                table_req_data,
  input  logic [LANES-1:0]                     table_rsp_valid,
  input  logic [LANES-1:0][CODEWORD_W-1:0]     table_rsp_data,

  // apb command handshake
  input  logic                                 apb_request,
  input  logic                                 apb_live,
  input  logic [1:0]                           apb_table,
  input  logic                                 apb_write,
  input  logic                                 apb_raw,
  input  logic [GROUP_NUMBER_W-1:0]            apb_index,
  input  logic [LEAF_W-1:0]                    apb_data,
  output logic                                 core_busy,
  output logic                                 core_ack,
  output logic                                 core_wait
);

  localparam int BLOCKS = 32;
  localparam int COUNT_W = 6;
  localparam int COUNTER_W = 32;
  localparam int LEAVES = 2048;
  localparam logic [1:0] TABLE_GROUP = 2'd0;
  localparam logic [1:0] TABLE_SUMMARY = 2'd1;
  localparam logic [1:0] TABLE_LEAF = 2'd2;
  localparam logic [1:0] TABLE_COUNTER = 2'd3;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SUMMARY,
    ST_SUMMARY_WAIT,
    ST_COUNT,
    ST_CHECK,
    ST_WALK,
    ST_ZERO,
    ST_DRAIN,
    ST_COMPLETE,
    ST_COMMAND,
    ST_COMMAND_LANE,
    ST_COMMAND_INDEX,
    ST_COMMAND_END
  } state_t;

  state_t state;

  // handshake synchronizers
  logic request_sync;
  logic live_sync;

  pic_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request_sync)
  );

  pic_sync u_live_sync (
    .clk (clk),
    .d   (apb_live),
    .q   (live_sync)
  );

  // take decisions
  logic event_available;
  logic take_command;
  logic take_event;

  assign event_available = (event_write_pointer != event_read_pointer) && !event_in_reset;
  assign take_command = (state == ST_IDLE) && !core_wait && !core_busy && request_sync && live_sync;
  assign take_event = (state == ST_IDLE) && !take_command && event_available;

  // event registers
  logic [7:0] event_tag;
  logic       event_rejected;
  logic       event_discard;

  always_ff @(posedge clk) begin
    if (take_event) begin
      summary_adjacency <= event_head[EVENT_FAILED_LSB +: ADJ_W];
      event_replacement <= event_head[EVENT_REPLACEMENT_LSB +: ADJ_W];
      event_op <= event_head[EVENT_OP_LSB +: 2];
      event_tag <= event_head[EVENT_TAG_LSB +: 8];
    end
  end

  // summary check
  logic [BLOCKS-1:0]       walk_mask;
  logic [LEAF_INDEX_W-1:0] leaf_next;
  logic                    summary_valid;
  logic [COUNT_W-1:0]      mask_count;
  logic [COUNT_W-1:0]      summary_count;
  logic [LEAF_INDEX_W:0]   leaf_end;
  logic                    range_error;
  logic [BLOCKS-1:0]       mask_after;
  logic [BLOCK_W-1:0]      lowest_block;

  always_comb begin
    summary_count = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      summary_count = summary_count + COUNT_W'(summary_data[b]);
    end
  end

  assign leaf_end = {1'b0, leaf_next} + (LEAF_INDEX_W + 1)'(mask_count);
  assign range_error = leaf_end > (LEAF_INDEX_W + 1)'(LEAVES);

  always_comb begin
    lowest_block = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (walk_mask[b]) begin
        lowest_block = BLOCK_W'(b);
      end
    end
  end

  assign mask_after = walk_mask & (walk_mask - BLOCKS'(1));

  // credits
  logic [LANES-1:0][2:0] credit;
  logic                  all_credit;
  logic                  issue;

  always_comb begin
    all_credit = 1'b1;
    for (int p = 0; p < LANES; p++) begin
      if (credit[p] == 3'd0) begin
        all_credit = 1'b0;
      end
    end
  end

  assign issue = all_credit && (state == ST_WALK || state == ST_ZERO);

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      if (!rst_n) begin
        credit[p] <= 3'(SLICE_QUEUE_DEPTH);
      end else begin
        credit[p] <= credit[p] - 3'(issue) + 3'(slice_credit[p]);
      end
    end
  end

  // lane_done collection
  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] done_now;
  logic             event_uncorrectable;
  logic             all_done;

  assign done_now = done_seen | lane_done;
  assign all_done = &done_now;

  always_ff @(posedge clk) begin
    if (!rst_n || take_event) begin
      done_seen <= '0;
      event_uncorrectable <= 1'b0;
    end else begin
      done_seen <= done_now;
      event_uncorrectable <= event_uncorrectable | (|(lane_done & lane_uncorrectable));
    end
  end

  // leaf issue
  logic [COUNT_W-1:0] event_leaves;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_issue <= 1'b0;
      leaf_read <= 1'b0;
    end else begin
      leaf_issue <= issue;
      leaf_read <= issue && state == ST_WALK;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      leaf_index <= leaf_next;
      leaf_block <= state == ST_WALK ? lowest_block : '0;
      leaf_last <= state == ST_ZERO || mask_after == '0;
    end
  end

  // top counters
  logic [COUNTER_W-1:0] events_accepted;
  logic [COUNTER_W-1:0] events_rejected;
  logic [COUNTER_W-1:0] completions_sent;
  logic [COUNTER_W-1:0] leaves_walked;
  logic                 completion_push;
  logic                 reject_now;

  assign reject_now = (take_event && event_head[EVENT_OP_LSB +: 2] == OP_INVALID)
                   || (state == ST_CHECK && summary_valid && walk_mask != '0 && range_error);
  // push only when the fifo has room, which keeps at most ten events in the block
  assign completion_push = state == ST_COMPLETE && !event_discard && !event_in_reset
                        && completion_toggle == completion_seen && !completion_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_accepted <= '0;
      events_rejected <= '0;
      completions_sent <= '0;
      leaves_walked <= '0;
    end else begin
      if (take_event) begin
        events_accepted <= events_accepted + 1'b1;
      end
      if (reject_now) begin
        events_rejected <= events_rejected + 1'b1;
      end
      if (completion_push) begin
        completions_sent <= completions_sent + 1'b1;
      end
      if (issue && state == ST_WALK) begin
        leaves_walked <= leaves_walked + 1'b1;
      end
    end
  end

  // event fifo read pointer
  // The clk_evt reset clears both pointers. A core reset alone moves the read pointer up to the
  // write pointer, which empties the fifo without touching the clk_evt side.
  always_ff @(posedge clk) begin
    if (event_in_reset) begin
      event_read_pointer <= '0;
    end else if (!rst_n) begin
      event_read_pointer <= event_write_pointer;
    end else if (take_event) begin
      event_read_pointer <= event_read_pointer + 3'd1;
    end
  end

  // completion push
  // The toggle is cleared only by the clk_evt reset, so a completion pushed just before a core
  // reset still reaches the port.
  always_ff @(posedge clk) begin
    if (event_in_reset) begin
      completion_toggle <= 1'b0;
    end else if (completion_push) begin
      completion_toggle <= ~completion_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push) begin
      completion_data[7:0] <= event_tag;
      completion_data[COMPLETION_REJECTED_BIT] <= event_rejected;
      completion_data[COMPLETION_UNCORRECTABLE_BIT] <= event_uncorrectable;
      completion_data[COMPLETION_LEAVES_LSB +: COUNT_W] <= event_leaves;
    end
  end

  // a clk_evt reset during an event drops that event's completion
  always_ff @(posedge clk) begin
    if (take_event) begin
      event_discard <= 1'b0;
    end else if (event_in_reset) begin
      event_discard <= 1'b1;
    end
  end

  // command registers
  logic [1:0]                command_table;
  logic                      command_write;
  logic                      command_raw;
  logic [GROUP_NUMBER_W-1:0] command_index;
  logic [2:0]                command_lane;
  logic                      result_load;
  logic [LEAF_W-1:0]         result_value;
  logic [COUNTER_W-1:0]      counter_value;
  logic                      command_end;

  assign command_lane = command_index[2:0];

  always_ff @(posedge clk) begin
    if (take_command) begin
      command_table <= apb_table;
      command_write <= apb_write;
      command_raw <= apb_raw;
      command_index <= apb_index;
    end
  end

  always_comb begin
    case (command_index[1:0])
      2'd0: counter_value = events_accepted;
      2'd1: counter_value = events_rejected;
      2'd2: counter_value = completions_sent;
      default: counter_value = leaves_walked;
    endcase
  end

  always_comb begin
    result_load = 1'b0;
    result_value = index_response_data;
    case (state)
      ST_COMMAND: begin
        result_load = command_table == TABLE_COUNTER && command_index[5];
        result_value = LEAF_W'(counter_value);
      end
      ST_COMMAND_LANE: begin
        result_load = table_rsp_valid[command_lane] && !(command_write && command_table == TABLE_GROUP);
        result_value = LEAF_W'(table_rsp_data[command_lane]);
      end
      ST_COMMAND_INDEX: begin
        result_load = index_response_valid && !command_write;
      end
      default: begin
      end
    endcase
  end

  // command data register, loaded from apb when a command is taken and with the result of a read
  logic data_clk;

  pic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take_command | result_load),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= take_command ? apb_data : result_value;
  end

  assign table_req_data = command_data[CODEWORD_W-1:0];

  // command requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_req_valid <= '0;
      index_command_valid <= 1'b0;
    end else begin
      table_req_valid <= '0;
      index_command_valid <= 1'b0;
      if (state == ST_COMMAND) begin
        if (command_table == TABLE_GROUP || (command_table == TABLE_COUNTER && !command_index[5])) begin
          table_req_valid[command_lane] <= 1'b1;
        end
        if (command_table == TABLE_SUMMARY || command_table == TABLE_LEAF) begin
          index_command_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_COMMAND) begin
      if (command_table == TABLE_COUNTER) begin
        table_req_op <= TABLE_READ_COUNTER;
        table_req_index <= LOCAL_INDEX_W'(command_index[4:3]);
      end else begin
        if (!command_write) begin
          table_req_op <= TABLE_READ_GROUP;
        end else if (command_raw) begin
          table_req_op <= TABLE_WRITE_RAW;
        end else begin
          table_req_op <= TABLE_WRITE_GROUP;
        end
        table_req_index <= command_index[GROUP_NUMBER_W-1:3];
      end
      index_command_leaf <= command_table == TABLE_LEAF;
      index_command_write <= command_write;
      index_command_index <= command_index[LEAF_INDEX_W-1:0];
    end
  end

  // main state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      summary_read <= 1'b0;
      event_rejected <= 1'b0;
    end else begin
      summary_read <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (take_command) begin
            state <= ST_COMMAND;
          end else if (take_event) begin
            event_rejected <= reject_now;
            if (reject_now) begin
              state <= ST_COMPLETE;
            end else begin
              summary_read <= 1'b1;
              state <= ST_SUMMARY;
            end
          end
        end
        ST_SUMMARY: begin
          state <= ST_SUMMARY_WAIT;
        end
        ST_SUMMARY_WAIT: begin
          state <= ST_COUNT;
        end
        ST_COUNT: begin
          state <= ST_CHECK;
        end
        ST_CHECK: begin
          event_rejected <= reject_now;
          if (!summary_valid || walk_mask == '0) begin
            state <= ST_ZERO;
          end else if (range_error) begin
            state <= ST_COMPLETE;
          end else begin
            state <= ST_WALK;
          end
        end
        ST_WALK: begin
          if (issue && mask_after == '0) begin
            state <= ST_DRAIN;
          end
        end
        ST_ZERO: begin
          if (issue) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (all_done) begin
            state <= ST_COMPLETE;
          end
        end
        ST_COMPLETE: begin
          if (completion_push || event_discard || event_in_reset) begin
            state <= ST_IDLE;
          end
        end
        ST_COMMAND: begin
          if (command_table == TABLE_COUNTER && command_index[5]) begin
            state <= ST_COMMAND_END;
          end else if (command_table == TABLE_SUMMARY || command_table == TABLE_LEAF) begin
            state <= ST_COMMAND_INDEX;
          end else begin
            state <= ST_COMMAND_LANE;
          end
        end
        ST_COMMAND_LANE: begin
          if (table_rsp_valid[command_lane]) begin
            state <= ST_COMMAND_END;
          end
        end
        ST_COMMAND_INDEX: begin
          if (index_response_valid) begin
            state <= ST_COMMAND_END;
          end
        end
        ST_COMMAND_END: begin
          state <= ST_IDLE;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (state == ST_COUNT) begin
      walk_mask <= summary_data[BLOCKS-1:0];
      leaf_next <= summary_data[SUMMARY_BASE_LSB +: LEAF_INDEX_W];
      summary_valid <= summary_data[SUMMARY_VALID_BIT];
      mask_count <= summary_count;
    end else if (issue && state == ST_WALK) begin
      walk_mask <= mask_after;
      leaf_next <= leaf_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_event) begin
      event_leaves <= '0;
    end else if (issue && state == ST_WALK) begin
      event_leaves <= event_leaves + 1'b1;
    end
  end

  // core side of the apb handshake
  // wait, busy and ack cross on separate synchronizers, and each ordinary step changes one of
  // them only: busy rises at the take, ack at the end, ack falls when the request has fallen and
  // busy one cycle later. A command whose request was dropped by a pclk reset ends the same way.
  logic command_running;

  assign command_running = state inside {ST_COMMAND, ST_COMMAND_LANE, ST_COMMAND_INDEX, ST_COMMAND_END};
  assign command_end = state == ST_COMMAND_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_wait <= 1'b1;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (core_wait && !request_sync) begin
        core_wait <= 1'b0;
      end
      if (take_command) begin
        core_busy <= 1'b1;
      end else if (core_busy && !core_ack && !command_running) begin
        core_busy <= 1'b0;
      end
      if (command_end) begin
        core_ack <= 1'b1;
      end else if (core_ack && !request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  for (genvar p = 0; p < LANES; p++) begin : g_credit_check
    credit_bound: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      credit[p] <= 3'(SLICE_QUEUE_DEPTH));
  end

  handshake_states: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(core_wait && core_busy) && (!core_ack || core_busy));
  no_slice_outside_event: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    issue |-> state == ST_WALK || state == ST_ZERO);

endmodule
