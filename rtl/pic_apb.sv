module pic_apb
  import pic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // apb
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  // bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // command to clk_core, held while request is high
  output logic                      request,
  output logic [1:0]                command_table,
  output logic                      command_write,
  output logic                      command_raw,
  output logic [GROUP_NUMBER_W-1:0] command_index,
  output logic [LEAF_W-1:0]         data,

  // clk_core handshake state and read result
  input  logic                      core_busy,
  input  logic                      core_ack,
  input  logic                      core_wait,
  input  logic [LEAF_W-1:0]         core_data
);

  localparam logic [31:0] ID_VALUE = 32'h5049_4301;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DATA = 12'h020;
  localparam int DATA_REGS = LEAF_W / 32;
  localparam logic [1:0] TABLE_GROUP = 2'd0;
  localparam logic [1:0] TABLE_SUMMARY = 2'd1;
  localparam logic [1:0] TABLE_LEAF = 2'd2;
  localparam logic [1:0] TABLE_COUNTER = 2'd3;
  localparam int SUMMARIES = 1024;
  localparam int LEAVES = 2048;
  localparam int COUNTERS = 36;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_PENDING,
    HS_REQUEST,
    HS_RELEASE
  } handshake_t;

  handshake_t state;

  // core state synchronizers
  logic core_busy_sync;
  logic core_ack_sync;
  logic core_wait_sync;

  pic_sync u_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (core_busy_sync)
  );

  pic_sync u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  pic_sync u_wait_sync (
    .clk (clk),
    .d   (core_wait),
    .q   (core_wait_sync)
  );

  // decode
  logic        access;
  logic        select_id;
  logic        select_command;
  logic        select_status;
  logic        select_data;
  logic [2:0]  data_select;
  logic        busy;
  logic        write_refused;
  logic        command_accept;
  logic        data_write;
  logic [31:0] command_register;
  logic        status_done;
  logic        status_aborted;
  logic        status_error;
  logic        selected;
  logic [31:0] read_value;

  assign access = psel & penable & pready;
  assign select_id = paddr[11:2] == ADDR_ID[11:2];
  assign select_command = paddr[11:2] == ADDR_COMMAND[11:2];
  assign select_status = paddr[11:2] == ADDR_STATUS[11:2];
  assign select_data = paddr[11:5] == ADDR_DATA[11:5];
  assign data_select = paddr[4:2];

  // A command taken by the core before an apb reset keeps busy set until it ends. Data writes
  // are refused only while this side's own command is open, because the core copies data when it
  // takes a command and a command left over from before the reset has been copied already.
  logic command_open;

  assign command_open = state != HS_IDLE;
  assign busy = command_open || core_busy_sync;
  assign write_refused = select_id | select_status | (busy & select_command) | (command_open & select_data)
                       | (select_command & core_wait_sync);
  assign selected = select_id | select_command | select_status | select_data;

  // read value
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_command) begin
      read_value = command_register;
    end
    if (select_status) begin
      read_value = {28'd0, status_error, status_aborted, status_done, busy};
    end
    if (select_data) begin
      read_value = data[32 * data_select +: 32];
    end
  end

  // The response is decided in the setup and wait cycles and driven from registers in the access
  // cycle, because the 5 ns input and output budgets leave no time for a path from paddr to prdata.
  // Busy and an open command rise only by this side's own accepted command, so the decision holds.
  // The core's wait level can move between the two edges, so a COMMAND write is stored or
  // refused by the level that its pslverr was decided on.
  logic respond;
  logic command_allowed;
  logic command_wait;
  logic data_allowed;

  assign respond = psel & ~(penable & pready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      command_allowed <= 1'b0;
      command_wait <= 1'b0;
      data_allowed <= 1'b0;
    end else if (respond) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= ~selected | (pwrite & write_refused);
      command_allowed <= pwrite & select_command & ~busy;
      command_wait <= core_wait_sync;
      data_allowed <= pwrite & select_data & ~command_open;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
      command_allowed <= 1'b0;
      command_wait <= 1'b0;
      data_allowed <= 1'b0;
    end
  end

  assign command_accept = access & command_allowed;
  assign data_write = access & data_allowed;

  // command check
  logic [1:0]                new_table;
  logic                      new_write;
  logic [GROUP_NUMBER_W-1:0] new_index;
  logic                      new_invalid;

  assign new_table = pwdata[1:0];
  assign new_write = pwdata[2];
  assign new_index = pwdata[16 +: GROUP_NUMBER_W];

  always_comb begin
    case (new_table)
      TABLE_GROUP: new_invalid = 1'b0;
      TABLE_SUMMARY: new_invalid = new_index >= GROUP_NUMBER_W'(SUMMARIES);
      TABLE_LEAF: new_invalid = new_index >= GROUP_NUMBER_W'(LEAVES);
      TABLE_COUNTER: new_invalid = new_write || new_index >= GROUP_NUMBER_W'(COUNTERS);
      default: new_invalid = 1'b1;
    endcase
  end

  assign command_table = command_register[1:0];
  assign command_write = command_register[2];
  assign command_raw = command_register[3];
  assign command_index = command_register[16 +: GROUP_NUMBER_W];

  // handshake
  logic release_aborted;
  logic result_load;

  assign result_load = state == HS_REQUEST && core_ack_sync && !command_write;

  // command is not reset, because the core may be copying it when an apb reset arrives
  always_ff @(posedge clk) begin
    if (command_accept && !command_wait) begin
      command_register <= pwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      state <= HS_IDLE;
      request <= 1'b0;
      release_aborted <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_error <= 1'b0;
    end else begin
      pready <= 1'b1;
      case (state)
        HS_IDLE: begin
          if (command_accept) begin
            status_done <= 1'b0;
            status_aborted <= 1'b0;
            status_error <= command_wait | new_invalid;
            if (!command_wait && !new_invalid) begin
              state <= HS_PENDING;
            end
          end
        end
        HS_PENDING: begin
          if (core_wait_sync) begin
            status_error <= 1'b1;
            state <= HS_IDLE;
          end else if (!core_busy_sync && !core_ack_sync) begin
            request <= 1'b1;
            state <= HS_REQUEST;
          end
        end
        HS_REQUEST: begin
          // an ack that arrives with a core reset still wins, since the result is held through reset
          if (core_ack_sync) begin
            request <= 1'b0;
            release_aborted <= 1'b0;
            state <= HS_RELEASE;
          end else if (core_wait_sync) begin
            request <= 1'b0;
            release_aborted <= 1'b1;
            state <= HS_RELEASE;
          end
        end
        HS_RELEASE: begin
          if (!core_ack_sync && !core_busy_sync) begin
            status_done <= !release_aborted;
            status_aborted <= release_aborted;
            state <= HS_IDLE;
          end
        end
        default: begin
          state <= HS_IDLE;
        end
      endcase
    end
  end

  // data registers, not reset for the same reason as command
  // a read result loads only the registers that its table uses
  logic [DATA_REGS-1:0] result_words;

  always_comb begin
    case (command_table)
      TABLE_GROUP: result_words = 8'b0000_1111;
      TABLE_SUMMARY: result_words = 8'b0000_0011;
      TABLE_LEAF: result_words = 8'b1111_1111;
      default: result_words = 8'b0000_0001;
    endcase
  end

  for (genvar k = 0; k < DATA_REGS; k++) begin : g_data
    logic        data_clk;
    logic        result_word;
    logic [31:0] word;

    assign result_word = result_load && result_words[k];

    pic_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_word || (data_write && data_select == 3'(k))),
      .test_enable (scan_en),
      .clk_gated   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      word <= result_word ? core_data[32 * k +: 32] : pwdata;
    end

    assign data[32 * k +: 32] = word;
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
  request_only_when_busy: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    request |-> state == HS_REQUEST);

endmodule
