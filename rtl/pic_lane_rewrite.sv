module pic_lane_rewrite
  import pic_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_n,

  // bank access
  input  logic                             read_grant,
  input  logic [BANK_W-1:0]                read_bank,
  input  logic [BANKS-1:0][ROW_W-1:0]      bank_row,
  input  logic [BANKS-1:0][CODEWORD_W-1:0] bank_data,

  // operation of the current event
  input  logic [ADJ_W-1:0]                 adjacency,
  input  logic [ADJ_W-1:0]                 replacement,
  input  logic [1:0]                       operation,

  // groups in flight
  output logic [3:0]                       stage_valid,
  output logic [3:0][BANK_W-1:0]           stage_bank,

  // group ready for write-back
  output logic                             finish_valid,
  output logic [LOCAL_INDEX_W-1:0]         finish_index,
  output logic [CODEWORD_W-1:0]            finish_codeword,

  // errors seen
  output logic                             corrected,
  output logic                             uncorrectable
);

  logic                     read_valid;
  logic [BANK_W-1:0]        read_bank_q;

  logic                     fetch_valid;
  logic [LOCAL_INDEX_W-1:0] fetch_index;
  logic [CODEWORD_W-1:0]    fetch_codeword;

  logic [DATA_W-1:0]        decoded_data;
  logic [1:0]               decoded_corrected;
  logic [1:0]               decoded_uncorrectable;

  logic                     correct_valid;
  logic [LOCAL_INDEX_W-1:0] correct_index;
  logic [DATA_W-1:0]        correct_data;
  logic                     correct_corrected;
  logic                     correct_uncorrectable;

  logic [DATA_W-1:0]        replaced_data;

  logic                     match_valid;
  logic [LOCAL_INDEX_W-1:0] match_index;
  logic [DATA_W-1:0]        match_data;

  // bank read
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  // only the bank is taken from the arbiter, the row comes from the bank's own address register
  always_ff @(posedge clk_core) begin
    read_bank_q <= read_bank;
  end

  // read register, from the bank or its write buffer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_index <= {bank_row[read_bank_q], read_bank_q};
    fetch_codeword <= bank_data[read_bank_q];
  end

  // error correction
  for (genvar h = 0; h < 2; h++) begin : g_half
    pic_secded_decode u_decode (
      .codeword      (fetch_codeword[h*CODEWORD_W/2 +: CODEWORD_W/2]),
      .data          (decoded_data[h*HALF_DATA_W +: HALF_DATA_W]),
      .corrected     (decoded_corrected[h]),
      .uncorrectable (decoded_uncorrectable[h])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
    end else begin
      correct_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    correct_index <= fetch_index;
    correct_data <= decoded_data;
    correct_corrected <= (|decoded_corrected) && !(|decoded_uncorrectable);
    correct_uncorrectable <= |decoded_uncorrectable;
  end

  assign corrected = correct_valid && correct_corrected;
  assign uncorrectable = correct_valid && correct_uncorrectable;

  // match and replace
  pic_lane_match u_match (
    .data        (correct_data),
    .adjacency   (adjacency),
    .replacement (replacement),
    .operation   (operation),
    .result      (replaced_data)
  );

  // an uncorrectable group is dropped here and never written
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= correct_valid && !correct_uncorrectable;
    end
  end

  always_ff @(posedge clk_core) begin
    match_index <= correct_index;
    match_data <= replaced_data;
  end

  // re-encode for write-back
  for (genvar h = 0; h < 2; h++) begin : g_encode
    pic_secded_encode u_encode (
      .data     (match_data[h*HALF_DATA_W +: HALF_DATA_W]),
      .codeword (finish_codeword[h*CODEWORD_W/2 +: CODEWORD_W/2])
    );
  end

  assign finish_valid = match_valid;
  assign finish_index = match_index;

  assign stage_valid = {match_valid, correct_valid, fetch_valid, read_valid};
  assign stage_bank[0] = read_bank_q;
  assign stage_bank[1] = fetch_index[BANK_W-1:0];
  assign stage_bank[2] = correct_index[BANK_W-1:0];
  assign stage_bank[3] = match_index[BANK_W-1:0];

endmodule
