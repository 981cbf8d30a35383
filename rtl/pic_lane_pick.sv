module pic_lane_pick
  import pic_pkg::*;
(
  input  logic [SLICE_QUEUE_DEPTH-1:0]                          active,
  input  logic [SLICE_QUEUE_DEPTH-1:0][SLICE_W/BANKS-1:0]       bits,
  output logic                                                  found,
  output logic [$clog2(SLICE_QUEUE_DEPTH)-1:0]                  slot,
  output logic [$clog2(SLICE_W/BANKS)-1:0]                      group
);

  localparam int SLOTS = SLICE_QUEUE_DEPTH;
  localparam int GROUPS = SLICE_W / BANKS;

  logic [SLOTS-1:0]                   slot_any;
  logic [SLOTS-1:0][$clog2(GROUPS)-1:0] slot_group;

  // first group of every slot, then the first slot that has one
  always_comb begin
    slot_group = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_any[s] = active[s] && (|bits[s]);
      for (int i = GROUPS - 1; i >= 0; i--) begin
        if (bits[s][i]) begin
          slot_group[s] = ($clog2(GROUPS))'(i);
        end
      end
    end
  end

  always_comb begin
    found = 1'b0;
    slot = '0;
    group = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_any[s]) begin
        found = 1'b1;
        slot = ($clog2(SLOTS))'(s);
        group = slot_group[s];
      end
    end
  end

endmodule
