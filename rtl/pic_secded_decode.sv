module pic_secded_decode
  import pic_pkg::*;
(
  input  logic [HALF_DATA_W+CHECK_W-1:0] codeword,
  output logic [HALF_DATA_W-1:0]         data,
  output logic                           corrected,
  output logic                           uncorrectable
);

  logic [CHECK_W-1:0]     syndrome;
  logic [HALF_DATA_W-1:0] flip;
  logic                   check_error;

  always_comb begin
    for (int k = 0; k < CHECK_W; k++) begin
      syndrome[k] = codeword[HALF_DATA_W+k] ^ (^(codeword[HALF_DATA_W-1:0] & CHECK_MASKS[k]));
    end
  end

  // data bit in error
  for (genvar j = 0; j < HALF_DATA_W; j++) begin : g_column
    logic [CHECK_W-1:0] column;

    for (genvar k = 0; k < CHECK_W; k++) begin : g_bit
      assign column[k] = CHECK_MASKS[k][j];
    end

    assign flip[j] = syndrome == column;
  end

  // check bit in error
  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 1'b1)) == '0);

  // every weight-three syndrome is a data column, so any other nonzero weight is a double error
  assign data = codeword[HALF_DATA_W-1:0] ^ flip;
  assign corrected = (|flip) || check_error;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
