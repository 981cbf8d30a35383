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
  input  logic [REWRITE_PIPELINES-1:0]        claimant,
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
  logic [ENTRIES-1:0]                    lowest_select;
  logic [REWRITE_PIPELINES-1:0]          lowest_owner;
  logic [REWRITE_PIPELINES-1:0]          owns;
  logic [ENTRIES-1:0]                    claimant_entry;
  logic                                  claimant_owns;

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

  // free entry and lowest held entry
  always_comb begin
    free_first = '0;
    lowest_select = '0;
    free_found = 1'b0;
    drain_found = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && !free_found) begin
        free_first[i] = 1'b1;
        free_found = 1'b1;
      end
      if (valid[i] && !drain_found) begin
        lowest_select[i] = 1'b1;
        drain_found = 1'b1;
      end
    end
  end

  // Next write-back. The bank's claimant writes back its own entry; every other write-back of the bank
  // takes the lowest entry. A pipeline holds at most one entry of a bank. At L = 4 every bank is claimed
  // in every cycle, and a bank with a pending group is work for its claimant, so a pipeline reads a bank
  // only as its claimant, and only while it holds no entry there, since a held entry is work that it
  // writes back first. The group then finishes at its next claim of that bank, four cycles on. A claimant
  // with an entry here has work here, so it takes the bank whenever no lookup does, and no other pipeline
  // writes back in that cycle. The choice is made from registers alone, before the grant.
  always_comb begin
    owns = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      claimant_entry[i] = valid[i] && !table_owned[i] && ((owner[i] & claimant) != '0);
      if (valid[i] && !table_owned[i]) begin
        owns = owns | owner[i];
      end
    end
    claimant_owns = |claimant_entry;
    drain_select = claimant_owns ? claimant_entry : lowest_select;
  end

  // Pipelines with write-back work: the claimant if it owns an entry, any other pipeline if it owns the
  // lowest entry. The second kind matters only when the claimant has no work in the bank.
  always_comb begin
    lowest_owner = '0;
    drain_row = '0;
    drain_codeword = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lowest_owner = lowest_owner | ({REWRITE_PIPELINES{lowest_select[i]}} & owner[i]);
      drain_row = drain_row | ({ROW_W{drain_select[i]}} & row[i]);
      drain_codeword = drain_codeword | ({CODEWORD_W{drain_select[i]}} & codeword[i]);
    end
    drain_owner = (claimant & owns) | (~claimant & lowest_owner);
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

  // a pipeline holds at most one entry, so that the claimant's entry is one
  logic [REWRITE_PIPELINES-1:0][ENTRIES-1:0] held_by;
  always_comb begin
    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        held_by[k][i] = valid[i] && !table_owned[i] && owner[i][k];
      end
    end
  end
  for (genvar k = 0; k < REWRITE_PIPELINES; k++) begin : g_one_entry
    a_one_entry : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
      $onehot0(held_by[k]));
  end

endmodule
