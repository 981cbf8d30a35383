module pic_lane_lookup
  import pic_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_n,

  // north port
  input  logic                             lookup_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]         lookup_req_index,
  output logic                             lookup_rsp_valid,
  output logic [DATA_W-1:0]                lookup_rsp_entry,
  output logic [2:0]                       lookup_rsp_flags,

  // bank access
  output logic                             access_valid,
  output logic [LOCAL_INDEX_W-1:0]         access_index,
  input  logic [BANKS-1:0][CODEWORD_W-1:0] bank_data,
  input  logic [BANKS-1:0]                 bank_hit,

  // errors seen
  output logic                             corrected,
  output logic                             uncorrectable,
  output logic                             forwarded
);

  logic                     request_valid;
  logic [LOCAL_INDEX_W-1:0] request_index;

  logic                     bank_valid;
  logic [BANK_W-1:0]        bank_select;

  logic                     fetch_valid;
  logic [CODEWORD_W-1:0]    fetch_codeword;
  logic                     fetch_forwarded;

  logic [DATA_W-1:0]        decoded_data;
  logic [1:0]               decoded_corrected;
  logic [1:0]               decoded_uncorrectable;

  logic                     result_valid;
  logic [DATA_W-1:0]        result_data;
  logic [2:0]               result_flags;

  // request register at the north edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    request_index <= lookup_req_index;
  end

  assign access_valid = request_valid;
  assign access_index = request_index;

  // bank access
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_select <= request_index[BANK_W-1:0];
  end

  // read register, from the bank or its write buffer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_codeword <= bank_data[bank_select];
    fetch_forwarded <= bank_hit[bank_select];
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
      result_valid <= 1'b0;
      result_flags <= '0;
    end else begin
      result_valid <= fetch_valid;
      result_flags[FLAG_CORRECTED] <= fetch_valid && (|decoded_corrected) && !(|decoded_uncorrectable);
      result_flags[FLAG_UNCORRECTABLE] <= fetch_valid && (|decoded_uncorrectable);
      result_flags[FLAG_FORWARDED] <= fetch_valid && fetch_forwarded;
    end
  end

  always_ff @(posedge clk_core) begin
    result_data <= decoded_data;
  end

  assign corrected = result_valid && result_flags[FLAG_CORRECTED];
  assign uncorrectable = result_valid && result_flags[FLAG_UNCORRECTABLE];
  assign forwarded = result_valid && result_flags[FLAG_FORWARDED];

  // response register at the north edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lookup_rsp_valid <= 1'b0;
      lookup_rsp_flags <= '0;
    end else begin
      lookup_rsp_valid <= result_valid;
      lookup_rsp_flags <= result_flags;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_rsp_entry <= result_data;
  end

endmodule
