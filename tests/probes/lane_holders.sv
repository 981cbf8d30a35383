// Bound into every lane for a probe of the write buffer's hold-back count.
// Not part of the bench: compile it with the bench's files and run each of
// the bench's plusargs entries.
module lane_holders
  import pic_pkg::*;
(
  input logic                  clk_core,
  input logic                  rst_n,
  input logic [3:0]            reserve_ok,
  input logic [3:0][4:0]       reserved,
  input logic [3:0]            grant_read,
  input logic [3:0][4:0]       entry_valid
);

  int cycles = 0;
  int blocked = 0;
  int over_limit = 0;
  int entry_four = 0;
  int hole_at_two = 0;
  int one_short = 0;
  int read_after_one_short = 0;
  int since_reset = 0;
  logic armed = 1'b0;
  logic [3:0] one_short_seen = '0;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b1;
      since_reset = 0;
    end else if (armed) begin
      cycles++;
      since_reset++;
      for (int b = 0; b < 4; b++) begin
        if (!reserve_ok[b] && since_reset > 1) begin
          blocked++;
        end
        if (reserved[b][4] || (grant_read[b] && reserved[b][3])) begin
          over_limit++;
        end
        if (entry_valid[b][4]) begin
          entry_four++;
        end
        if (entry_valid[b] == 5'b11011) begin
          hole_at_two++;
        end
        if (one_short_seen[b] && grant_read[b]) begin
          read_after_one_short++;
        end
      end

      // at the limit less one: the next read would fill the last entry
      for (int b = 0; b < 4; b++) begin
        one_short_seen[b] <= grant_read[b] ? reserved[b][2] : reserved[b][3];
        if (grant_read[b] ? reserved[b][2] : reserved[b][3]) begin
          one_short++;
        end
      end
    end
  end

  final begin
    $display("lane_holders %m cycles %0d blocked %0d over_limit %0d entry_four %0d hole_at_two %0d one_short %0d read_after_one_short %0d",
      cycles, blocked, over_limit, entry_four, hole_at_two, one_short, read_after_one_short);
  end

endmodule

bind pic_lane lane_holders u_lane_holders (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .reserve_ok   (reserve_ok),
  .reserved     (reserved),
  .grant_read   (grant_read),
  .entry_valid  (entry_valid)
);
