module pic_secded_encode
  import pic_pkg::*;
(
  input  logic [HALF_DATA_W-1:0]         data,
  output logic [HALF_DATA_W+CHECK_W-1:0] codeword
);

  logic [CHECK_W-1:0] check;

  always_comb begin
    for (int k = 0; k < CHECK_W; k++) begin
      check[k] = ^(data & CHECK_MASKS[k]);
    end
  end

  assign codeword = {check, data};

endmodule
