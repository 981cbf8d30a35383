module pic_desc_stage
  import pic_pkg::*;
(
  input  logic              clk,
  input  logic [DESC_W-1:0] desc_in,
  output logic [DESC_W-1:0] desc_out
);

  always_ff @(posedge clk) begin
    desc_out <= desc_in;
  end

endmodule
