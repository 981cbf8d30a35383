module pic_lane_write_buffer
  import pic_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  // new codeword, merged into the entry of its row if there is one
  input  logic                                offer,
  input  logic                                insert,
  input  logic                                insert_table,
  input  logic [REWRITE_PIPELINES-1:0]        insert_owner,
  input  logic [CODEWORD_W-1:0]               insert_codeword,

  // row searches
  input  logic [ROW_W-1:0]                    finish_row,
  input  logic                                supersede,
  input  logic [ROW_W-1:0]                    table_row,
  output logic                                table_hit,
  input  logic [ROW_W-1:0]                    access_row,
  output logic                                access_hit,
  output logic [CODEWORD_W-1:0]               access_codeword,

  // next entry to write back
  input  logic                                drain,
  output logic                                drain_valid,
  output logic [REWRITE_PIPELINES-1:0]        drain_owner,
  output logic [ROW_W-1:0]                    drain_row,
  output logic [CODEWORD_W-1:0]               drain_codeword,

  // entry occupancy
  output logic [BANK_BUFFER_ENTRIES-1:0]      entry_valid,
  output logic                                rewrite_busy
);

  localparam int ENTRIES = BANK_BUFFER_ENTRIES;

  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0]                    table_owned;
  logic [ENTRIES-1:0][REWRITE_PIPELINES-1:0] owner;
  logic [ENTRIES-1:0][ROW_W-1:0]         row;
  logic [ENTRIES-1:0][CODEWORD_W-1:0]    codeword;

  logic [ENTRIES-1:0]                    finish_match;
  logic [ENTRIES-1:0]                    table_match;
  logic [ENTRIES-1:0]                    access_match;
  logic [ENTRIES-1:0]                    insert_match;
  logic [ROW_W-1:0]                      insert_row;
  logic [ENTRIES-1:0]                    free_first;
  logic [ENTRIES-1:0]                    drain_select;
  logic [ENTRIES-1:0]                    target;
  logic [ENTRIES-1:0]                    load;
  logic [ENTRIES-1:0]                    retire;
  logic                                  free_found;
  logic                                  drain_found;

  // row searches
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      finish_match[i] = valid[i] && (row[i] == finish_row);
      table_match[i] = valid[i] && (row[i] == table_row);
      access_match[i] = valid[i] && (row[i] == access_row);
    end
  end

  assign table_hit = |table_match;
  assign access_hit = |access_match;

  always_comb begin
    access_codeword = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      access_codeword = access_codeword | ({CODEWORD_W{access_match[i]}} & codeword[i]);
    end
  end

  // free entry and next write-back, lowest first
  always_comb begin
    free_first = '0;
    drain_select = '0;
    free_found = 1'b0;
    drain_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && !free_found) begin
        free_first[i] = 1'b1;
        free_found = 1'b1;
      end
      if (valid[i] && !drain_found) begin
        drain_select[i] = 1'b1;
        drain_found = 1'b1;
      end
    end
  end

  always_comb begin
    drain_owner = '0;
    drain_row = '0;
    drain_codeword = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_owner = drain_owner | ({REWRITE_PIPELINES{drain_select[i]}} & owner[i]);
      drain_row = drain_row | ({ROW_W{drain_select[i]}} & row[i]);
      drain_codeword = drain_codeword | ({CODEWORD_W{drain_select[i]}} & codeword[i]);
    end
  end

  assign drain_valid = drain_found;

  // insert, merge and retire
  assign insert_match = insert_table ? table_match : finish_match;
  assign insert_row = insert_table ? table_row : finish_row;

  // An entry that takes a new codeword in the cycle of its write-back stays, since the SRAM got the old
  // one. A write-through retires an older entry of its row.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      target[i] = (|insert_match) ? insert_match[i] : free_first[i];
      load[i] = insert && target[i];
      retire[i] = ((drain && drain_select[i]) || (supersede && finish_match[i])) && !load[i];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load | (valid & ~retire);
    end
  end

  // The codeword on offer is stored before the grant decides whether it stays, which keeps the bank
  // arbiter off the enables. The target is a free entry or one of the same row, which a write-through
  // retires anyway.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (offer && target[i]) begin
        table_owned[i] <= insert_table;
        owner[i] <= insert_table ? '0 : insert_owner;
        row[i] <= insert_row;
        codeword[i] <= insert_codeword;
      end
    end
  end

  assign entry_valid = valid;
  assign rewrite_busy = |(valid & ~table_owned);

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_no_overflow : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    offer |-> ((|insert_match) || free_found));

  a_drain_valid : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    drain |-> drain_found);

endmodule
