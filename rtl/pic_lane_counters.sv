module pic_lane_counters
  import pic_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,

  // events of this cycle
  input  logic [REWRITE_PIPELINES-1:0]   rewrite_written,
  input  logic [REWRITE_PIPELINES-1:0]   rewrite_corrected,
  input  logic [REWRITE_PIPELINES-1:0]   rewrite_uncorrectable,
  input  logic                           lookup_corrected,
  input  logic                           lookup_uncorrectable,
  input  logic                           lookup_forwarded,

  output logic [3:0][31:0]               counter
);

  localparam int COUNT_W = $clog2(REWRITE_PIPELINES + 2);

  logic [3:0][COUNT_W-1:0] increment;

  always_comb begin
    increment = '0;
    for (int k = 0; k < REWRITE_PIPELINES; k++) begin
      increment[0] = increment[0] + COUNT_W'(rewrite_written[k]);
      increment[1] = increment[1] + COUNT_W'(rewrite_corrected[k]);
      increment[2] = increment[2] + COUNT_W'(rewrite_uncorrectable[k]);
    end
    increment[1] = increment[1] + COUNT_W'(lookup_corrected);
    increment[2] = increment[2] + COUNT_W'(lookup_uncorrectable);
    increment[3] = COUNT_W'(lookup_forwarded);
  end

  // wrapping event counters
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

endmodule
