module pic_lane
  import pic_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,

  // lookup port
  input  logic                      lookup_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup_req_index,
  output logic                      lookup_rsp_valid,
  output logic [DATA_W-1:0]         lookup_rsp_entry,
  output logic [2:0]                lookup_rsp_flags,

  // slice port
  input  logic                      slice_valid,
  input  logic [SLICE_W-1:0]        slice_bits,
  input  logic [BLOCK_W-1:0]        slice_block,
  input  logic [ADJ_W-1:0]          slice_adjacency,
  input  logic [ADJ_W-1:0]          slice_replacement,
  input  logic [1:0]                slice_op,
  input  logic                      slice_last,
  output logic                      slice_credit,
  output logic                      lane_done,
  output logic                      lane_uncorrectable,

  // table access
  input  logic                      table_req_valid,
  input  logic [1:0]                table_req_op,
  input  logic [LOCAL_INDEX_W-1:0]  table_req_index,
  input  logic [CODEWORD_W-1:0]     table_req_data,
  output logic                      table_rsp_valid,
  output logic [CODEWORD_W-1:0]     table_rsp_data,

  // scan chains
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int L = REWRITE_PIPELINES;
  localparam int STAGES = 4;
  localparam int HOLDERS = BANK_BUFFER_ENTRIES + L * STAGES;
  localparam int LEVELS = $clog2(HOLDERS);
  localparam int LIMIT = BANK_BUFFER_ENTRIES;

  // lookup path
  logic                                  lookup_access;
  logic [LOCAL_INDEX_W-1:0]              lookup_index;
  logic                                  lookup_corrected;
  logic                                  lookup_uncorrectable;
  logic                                  lookup_forwarded;

  // slice dispatcher
  logic [BANKS-1:0]                      pending;
  logic [BANKS-1:0][ROW_W-1:0]           pending_row;
  logic [ADJ_W-1:0]                      adjacency;
  logic [ADJ_W-1:0]                      replacement;
  logic [1:0]                            operation;

  // rewrite pipelines
  logic [L-1:0][STAGES-1:0]              stage_valid;
  logic [L-1:0][STAGES-1:0][BANK_W-1:0]  stage_bank;
  logic [L-1:0]                          finish_valid;
  logic [L-1:0][LOCAL_INDEX_W-1:0]       finish_index;
  logic [L-1:0][CODEWORD_W-1:0]          finish_codeword;
  logic [L-1:0]                          rewrite_corrected;
  logic [L-1:0]                          rewrite_uncorrectable;

  // bank arbiter
  logic [L-1:0][BANKS-1:0]               through_ready;
  logic [L-1:0][BANKS-1:0]               own_ready;
  logic [BANKS-1:0]                      read_ready;
  logic [BANKS-1:0]                      grant_lookup;
  logic [BANKS-1:0]                      grant_read;
  logic [BANKS-1:0]                      grant_through;
  logic [BANKS-1:0]                      grant_drain;
  logic [BANKS-1:0]                      grant_table;
  logic [BANKS-1:0][L-1:0]               claimant;
  logic [L-1:0]                          pipeline_read;
  logic [L-1:0][BANK_W-1:0]              pipeline_bank;

  // banks and write buffer
  logic [BANKS-1:0]                      bank_finish_valid;
  logic [BANKS-1:0][L-1:0]               bank_finish_owner;
  logic [BANKS-1:0][ROW_W-1:0]           bank_finish_row;
  logic [BANKS-1:0][CODEWORD_W-1:0]      bank_finish_codeword;
  logic [BANKS-1:0]                      table_insert;
  logic [BANKS-1:0]                      table_hit;
  logic [BANKS-1:0][ROW_W-1:0]           bank_row;
  logic [BANKS-1:0][CODEWORD_W-1:0]      bank_data;
  logic [BANKS-1:0]                      bank_hit;
  logic [BANKS-1:0][BANK_BUFFER_ENTRIES-1:0] entry_valid;
  logic [BANKS-1:0]                      drain_valid;
  logic [BANKS-1:0]                      drain_ready;
  logic [BANKS-1:0][L-1:0]               drain_owner;
  logic [BANKS-1:0]                      rewrite_busy;
  logic [BANKS-1:0]                      bank_idle;
  logic [BANKS-1:0][HOLDERS-1:0]        holder;
  logic [BANKS-1:0][LIMIT-1:0]           reserved;
  logic [BANKS-1:0]                      reserve_ok;

  // table port
  logic                                  table_read;
  logic                                  table_insert_request;
  logic [LOCAL_INDEX_W-1:0]              table_index;
  logic [BANK_W-1:0]                     table_bank;
  logic [CODEWORD_W-1:0]                 table_codeword;
  logic                                  table_insert_accept;
  logic [3:0][31:0]                      counter;

  pic_lane_lookup u_lookup (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_index (lookup_req_index),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_entry (lookup_rsp_entry),
    .lookup_rsp_flags (lookup_rsp_flags),
    .access_valid     (lookup_access),
    .access_index     (lookup_index),
    .bank_data        (bank_data),
    .bank_hit         (bank_hit),
    .corrected        (lookup_corrected),
    .uncorrectable    (lookup_uncorrectable),
    .forwarded        (lookup_forwarded)
  );

  pic_lane_dispatch u_dispatch (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .slice_valid        (slice_valid),
    .slice_bits         (slice_bits),
    .slice_block        (slice_block),
    .slice_adjacency    (slice_adjacency),
    .slice_replacement  (slice_replacement),
    .slice_op           (slice_op),
    .slice_last         (slice_last),
    .slice_credit       (slice_credit),
    .pending            (pending),
    .pending_row        (pending_row),
    .take               (grant_read),
    .adjacency          (adjacency),
    .replacement        (replacement),
    .operation          (operation),
    .pipelines_busy     (|stage_valid),
    .buffer_busy        (|rewrite_busy),
    .uncorrectable_seen (|rewrite_uncorrectable),
    .lane_done          (lane_done),
    .lane_uncorrectable (lane_uncorrectable)
  );

  for (genvar k = 0; k < L; k++) begin : g_pipeline
    pic_lane_rewrite u_rewrite (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .read_grant      (pipeline_read[k]),
      .read_bank       (pipeline_bank[k]),
      .bank_row        (bank_row),
      .bank_data       (bank_data),
      .adjacency       (adjacency),
      .replacement     (replacement),
      .operation       (operation),
      .stage_valid     (stage_valid[k]),
      .stage_bank      (stage_bank[k]),
      .finish_valid    (finish_valid[k]),
      .finish_index    (finish_index[k]),
      .finish_codeword (finish_codeword[k]),
      .corrected       (rewrite_corrected[k]),
      .uncorrectable   (rewrite_uncorrectable[k])
    );
  end

  // finished group of each bank
  // Pipelines read a bank in different cycles, so at most one group finishes in a bank.
  always_comb begin
    bank_finish_valid = '0;
    bank_finish_owner = '0;
    bank_finish_row = '0;
    bank_finish_codeword = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < L; k++) begin
        if (finish_valid[k] && (finish_index[k][BANK_W-1:0] == BANK_W'(b))) begin
          bank_finish_valid[b] = 1'b1;
          bank_finish_owner[b][k] = 1'b1;
          bank_finish_row[b] = finish_index[k][LOCAL_INDEX_W-1:BANK_W];
          bank_finish_codeword[b] = finish_codeword[k];
        end
      end
    end
  end

  // bank work of each pipeline
  // A bank with a finished group writes nothing else, so its write data is selected before the grant. A
  // buffered write-back is work for the bank's claimant if it owns an entry there, and for any other
  // pipeline if it owns the lowest entry (drain_owner of the buffer).
  always_comb begin
    for (int k = 0; k < L; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        through_ready[k][b] = finish_valid[k] && (finish_index[k][BANK_W-1:0] == BANK_W'(b));
        own_ready[k][b] = drain_ready[b] && drain_owner[b][k];
      end
    end
  end

  assign drain_ready = drain_valid & ~bank_finish_valid;

  // A read starts only if its group is sure of a buffer entry should its write-back be blocked. The count
  // is registered so that the arbiter starts from registers. Entries and groups that leave at this edge are
  // still counted, which can only delay a read by a cycle.
  always_comb begin
    holder = '0;
    bank_idle = '1;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < BANK_BUFFER_ENTRIES; e++) begin
        holder[b][e] = entry_valid[b][e];
      end
      for (int k = 0; k < L; k++) begin
        for (int s = 0; s < STAGES; s++) begin
          if (stage_valid[k][s] && (stage_bank[k][s] == BANK_W'(b))) begin
            holder[b][BANK_BUFFER_ENTRIES + k * STAGES + s] = 1'b1;
            bank_idle[b] = 1'b0;
          end
        end
      end
    end
  end

  // Only counts up to the entry count matter, so each bank adds its holders as unary counts that saturate
  // there, in a tree. An adder tree of the same width missed the clock at L = 4.
  for (genvar b = 0; b < BANKS; b++) begin : g_reserve
    logic [LEVELS:0][2**LEVELS-1:0][LIMIT-1:0] level;

    for (genvar i = 0; i < 2**LEVELS; i++) begin : g_leaf
      assign level[0][i] = (i < HOLDERS) ? LIMIT'(holder[b][i % HOLDERS]) : '0;
    end

    for (genvar d = 1; d <= LEVELS; d++) begin : g_level
      for (genvar i = 0; i < 2**(LEVELS-d); i++) begin : g_node
        assign level[d][i] = unary_sum(level[d-1][2*i], level[d-1][2*i+1]);
      end
      for (genvar i = 2**(LEVELS-d); i < 2**LEVELS; i++) begin : g_unused
        assign level[d][i] = '0;
      end
    end

    assign reserved[b] = level[LEVELS][0];
  end

  // bit j of a unary count is set when the count exceeds j
  function automatic logic [LIMIT-1:0] unary_sum(input logic [LIMIT-1:0] x, input logic [LIMIT-1:0] y);
    logic [LIMIT:0] a;
    logic [LIMIT:0] c;
    logic [LIMIT-1:0] sum;
    a = {x, 1'b1};
    c = {y, 1'b1};
    sum = '0;
    for (int j = 1; j <= LIMIT; j++) begin
      for (int i = 0; i <= j; i++) begin
        sum[j-1] = sum[j-1] | (a[i] & c[j-i]);
      end
    end
    return sum;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reserve_ok <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        reserve_ok[b] <= grant_read[b] ? !reserved[b][LIMIT-2] : !reserved[b][LIMIT-1];
      end
    end
  end

  // a table write waiting for a bank holds back new reads of that bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_ready[b] = pending[b] && reserve_ok[b] && !(table_insert_request && (table_bank == BANK_W'(b)));
    end
  end

  pic_lane_arbiter u_arbiter (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_access),
    .lookup_bank   (lookup_index[BANK_W-1:0]),
    .through_ready (through_ready),
    .own_ready     (own_ready),
    .read_ready    (read_ready),
    .drain_ready   (drain_ready),
    .table_read    (table_read),
    .table_bank    (table_bank),
    .grant_lookup  (grant_lookup),
    .grant_read    (grant_read),
    .grant_through (grant_through),
    .grant_drain   (grant_drain),
    .grant_table   (grant_table),
    .claimant      (claimant),
    .pipeline_read (pipeline_read),
    .pipeline_bank (pipeline_bank)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pic_lane_bank u_bank (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .grant_lookup    (grant_lookup[b]),
      .grant_read      (grant_read[b]),
      .grant_through   (grant_through[b]),
      .grant_drain     (grant_drain[b]),
      .grant_table     (grant_table[b]),
      .claimant        (claimant[b]),
      .lookup_row      (lookup_index[LOCAL_INDEX_W-1:BANK_W]),
      .read_row        (pending_row[b]),
      .table_row       (table_index[LOCAL_INDEX_W-1:BANK_W]),
      .finish_valid    (bank_finish_valid[b]),
      .finish_owner    (bank_finish_owner[b]),
      .finish_row      (bank_finish_row[b]),
      .finish_codeword (bank_finish_codeword[b]),
      .table_insert    (table_insert[b]),
      .table_codeword  (table_codeword),
      .table_hit       (table_hit[b]),
      .access_row      (bank_row[b]),
      .read_data       (bank_data[b]),
      .read_hit        (bank_hit[b]),
      .entry_valid     (entry_valid[b]),
      .drain_valid     (drain_valid[b]),
      .drain_owner     (drain_owner[b]),
      .rewrite_busy    (rewrite_busy[b])
    );
  end

  // table port
  assign table_bank = table_index[BANK_W-1:0];
  assign table_insert_accept = table_insert_request && bank_idle[table_bank]
                            && (table_hit[table_bank] || !(&entry_valid[table_bank]));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      table_insert[b] = table_insert_accept && (table_bank == BANK_W'(b));
    end
  end

  pic_lane_table u_table (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .table_req_valid (table_req_valid),
    .table_req_op    (table_req_op),
    .table_req_index (table_req_index),
    .table_req_data  (table_req_data),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_data  (table_rsp_data),
    .read_request    (table_read),
    .insert_request  (table_insert_request),
    .index           (table_index),
    .codeword        (table_codeword),
    .read_grant      (|grant_table),
    .insert_accept   (table_insert_accept),
    .buffer_hit      (table_hit[table_bank]),
    .bank_data       (bank_data),
    .counter         (counter)
  );

  pic_lane_counters u_counters (
    .clk_core              (clk_core),
    .rst_n                 (rst_n),
    .rewrite_written       (finish_valid),
    .rewrite_corrected     (rewrite_corrected),
    .rewrite_uncorrectable (rewrite_uncorrectable),
    .lookup_corrected      (lookup_corrected),
    .lookup_uncorrectable  (lookup_uncorrectable),
    .lookup_forwarded      (lookup_forwarded),
    .counter               (counter)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [L-1:0] finishing;

    for (genvar k = 0; k < L; k++) begin : g_pipeline
      assign finishing[k] = finish_valid[k] && (finish_index[k][BANK_W-1:0] == BANK_W'(b));
    end

    a_one_finish : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
      $onehot0(finishing));
  end

endmodule
