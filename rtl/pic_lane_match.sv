module pic_lane_match
  import pic_pkg::*;
(
  input  logic [DATA_W-1:0] data,
  input  logic [ADJ_W-1:0]  adjacency,
  input  logic [ADJ_W-1:0]  replacement,
  input  logic [1:0]        operation,
  output logic [DATA_W-1:0] result
);

  logic [MEMBERS-1:0] matched;

  always_comb begin
    result = data;
    for (int m = 0; m < MEMBERS; m++) begin
      matched[m] = data[ENABLE_LSB+m] && (data[m*ADJ_W +: ADJ_W] == adjacency);
      if (matched[m]) begin
        case (operation)
          OP_DEACTIVATE: begin
            result[ACTIVE_LSB+m] = 1'b0;
          end
          OP_REPLACE: begin
            result[m*ADJ_W +: ADJ_W] = replacement;
            result[ACTIVE_LSB+m] = 1'b1;
          end
          OP_REACTIVATE: begin
            result[ACTIVE_LSB+m] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
