module pic_lane_table
  import pic_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_n,

  // request and response
  input  logic                             table_req_valid,
  input  logic [1:0]                       table_req_op,
  input  logic [LOCAL_INDEX_W-1:0]         table_req_index,
  input  logic [CODEWORD_W-1:0]            table_req_data,
  output logic                             table_rsp_valid,
  output logic [CODEWORD_W-1:0]            table_rsp_data,

  // group access
  output logic                             read_request,
  output logic                             insert_request,
  output logic [LOCAL_INDEX_W-1:0]         index,
  output logic [CODEWORD_W-1:0]            codeword,
  input  logic                             read_grant,
  input  logic                             insert_accept,
  input  logic                             buffer_hit,
  input  logic [BANKS-1:0][CODEWORD_W-1:0] bank_data,

  // counter values
  input  logic [3:0][31:0]                 counter
);

  typedef enum logic [2:0] {
    IDLE,
    COUNTER,
    READ,
    READ_DATA,
    INSERT,
    WRITE_BACK
  } state_t;

  state_t                state;
  logic [1:0]            operation;
  logic [CODEWORD_W-1:0] data;
  logic [CODEWORD_W-1:0] encoded;

  // The fields are loaded in every idle cycle, which keeps the request valid off their 140 enables.
  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      operation <= table_req_op;
      index <= table_req_index;
      data <= table_req_data;
    end
  end

  // encoded write
  for (genvar h = 0; h < 2; h++) begin : g_half
    pic_secded_encode u_encode (
      .data     (data[h*HALF_DATA_W +: HALF_DATA_W]),
      .codeword (encoded[h*CODEWORD_W/2 +: CODEWORD_W/2])
    );
  end

  assign codeword = (operation == TABLE_WRITE_RAW) ? data : encoded;

  assign read_request = state == READ;
  assign insert_request = state == INSERT;

  // a write responds once its row has left the write buffer, so the SRAM holds it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      table_rsp_valid <= 1'b0;
    end else begin
      table_rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (table_req_valid) begin
            case (table_req_op)
              TABLE_READ_GROUP: begin
                state <= READ;
              end
              TABLE_READ_COUNTER: begin
                state <= COUNTER;
              end
              default: begin
                state <= INSERT;
              end
            endcase
          end
        end
        COUNTER: begin
          table_rsp_valid <= 1'b1;
          state <= IDLE;
        end
        READ: begin
          if (read_grant) begin
            state <= READ_DATA;
          end
        end
        READ_DATA: begin
          table_rsp_valid <= 1'b1;
          state <= IDLE;
        end
        INSERT: begin
          if (insert_accept) begin
            state <= WRITE_BACK;
          end
        end
        WRITE_BACK: begin
          if (!buffer_hit) begin
            table_rsp_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == COUNTER) begin
      table_rsp_data <= {{(CODEWORD_W-32){1'b0}}, counter[index[1:0]]};
    end else if (state == READ_DATA) begin
      table_rsp_data <= bank_data[index[BANK_W-1:0]];
    end
  end

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_request : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    table_req_valid |-> (state == IDLE));

endmodule
