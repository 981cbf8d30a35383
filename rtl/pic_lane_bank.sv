module pic_lane_bank
  import pic_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  // grant of this cycle
  input  logic                                grant_lookup,
  input  logic                                grant_read,
  input  logic                                grant_through,
  input  logic                                grant_drain,
  input  logic                                grant_table,
  input  logic [REWRITE_PIPELINES-1:0]        claimant,

  input  logic [ROW_W-1:0]                    lookup_row,
  input  logic [ROW_W-1:0]                    read_row,
  input  logic [ROW_W-1:0]                    table_row,

  // finished rewrite of this bank
  input  logic                                finish_valid,
  input  logic [REWRITE_PIPELINES-1:0]        finish_owner,
  input  logic [ROW_W-1:0]                    finish_row,
  input  logic [CODEWORD_W-1:0]               finish_codeword,

  // table write
  input  logic                                table_insert,
  input  logic [CODEWORD_W-1:0]               table_codeword,
  output logic                                table_hit,

  // row and data of the read, one cycle after the grant
  output logic [CODEWORD_W-1:0]               read_data,
  output logic                                read_hit,
  output logic [ROW_W-1:0]                    access_row,

  // write buffer state
  output logic [BANK_BUFFER_ENTRIES-1:0]      entry_valid,
  output logic                                drain_valid,
  output logic [REWRITE_PIPELINES-1:0]        drain_owner,
  output logic                                rewrite_busy
);

  logic                  enable;
  logic                  write;
  logic [ROW_W-1:0]      address;
  logic [CODEWORD_W-1:0] write_data;
  logic [CODEWORD_W-1:0] sram_data;

  logic                  access_read;

  logic                  offer;
  logic                  insert;
  logic [ROW_W-1:0]      drain_row;
  logic [CODEWORD_W-1:0] drain_codeword;
  logic                  buffer_hit;
  logic [CODEWORD_W-1:0] buffer_codeword;

  // bank port
  assign enable = grant_lookup || grant_read || grant_through || grant_drain || grant_table;
  assign write = grant_through || grant_drain;

  always_comb begin
    address = ({ROW_W{grant_lookup}} & lookup_row)
            | ({ROW_W{grant_read}} & read_row)
            | ({ROW_W{grant_through}} & finish_row)
            | ({ROW_W{grant_drain}} & drain_row)
            | ({ROW_W{grant_table}} & table_row);
  end

  assign write_data = finish_valid ? finish_codeword : drain_codeword;

  pic_sram_256x128 u_sram (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // row of the read in progress, searched in the buffer while the SRAM reads
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      access_read <= 1'b0;
    end else begin
      access_read <= enable && !write;
    end
  end

  always_ff @(posedge clk_core) begin
    access_row <= address;
  end

  assign read_hit = access_read && buffer_hit;
  assign read_data = read_hit ? buffer_codeword : sram_data;

  // write buffer
  assign offer = finish_valid || table_insert;
  assign insert = (finish_valid && !grant_through) || table_insert;

  pic_lane_write_buffer u_buffer (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .offer           (offer),
    .insert          (insert),
    .insert_table    (table_insert),
    .insert_owner    (finish_owner),
    .insert_codeword (table_insert ? table_codeword : finish_codeword),
    .finish_row      (finish_row),
    .supersede       (grant_through),
    .table_row       (table_row),
    .table_hit       (table_hit),
    .access_row      (access_row),
    .access_hit      (buffer_hit),
    .access_codeword (buffer_codeword),
    .claimant        (claimant),
    .drain           (grant_drain),
    .drain_valid     (drain_valid),
    .drain_owner     (drain_owner),
    .drain_row       (drain_row),
    .drain_codeword  (drain_codeword),
    .entry_valid     (entry_valid),
    .rewrite_busy    (rewrite_busy)
  );

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_one_grant : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    $onehot0({grant_lookup, grant_read, grant_through, grant_drain, grant_table}));

  a_drain_alone : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    grant_drain |-> !finish_valid);

  a_one_insert : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    !(finish_valid && table_insert));

endmodule
