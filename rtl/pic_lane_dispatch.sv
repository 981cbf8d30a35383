module pic_lane_dispatch
  import pic_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // slices from the sequencer
  input  logic                              slice_valid,
  input  logic [SLICE_W-1:0]                slice_bits,
  input  logic [BLOCK_W-1:0]                slice_block,
  input  logic [ADJ_W-1:0]                  slice_adjacency,
  input  logic [ADJ_W-1:0]                  slice_replacement,
  input  logic [1:0]                        slice_op,
  input  logic                              slice_last,
  output logic                              slice_credit,

  // next group of each bank
  output logic [BANKS-1:0]                  pending,
  output logic [BANKS-1:0][ROW_W-1:0]       pending_row,
  input  logic [BANKS-1:0]                  take,

  // operation of the current event
  output logic [ADJ_W-1:0]                  adjacency,
  output logic [ADJ_W-1:0]                  replacement,
  output logic [1:0]                        operation,

  // event completion
  input  logic                              pipelines_busy,
  input  logic                              buffer_busy,
  input  logic                              uncorrectable_seen,
  output logic                              lane_done,
  output logic                              lane_uncorrectable
);

  localparam int SLOTS = SLICE_QUEUE_DEPTH;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int BANK_GROUPS = SLICE_W / BANKS;
  localparam int GROUP_W = $clog2(BANK_GROUPS);

  logic                             incoming_valid;
  logic [SLICE_W-1:0]               incoming_bits;
  logic [BLOCK_W-1:0]               incoming_block;
  logic [ADJ_W-1:0]                 incoming_adjacency;
  logic [ADJ_W-1:0]                 incoming_replacement;
  logic [1:0]                       incoming_op;
  logic                             incoming_last;

  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0]                 slot_phase;
  logic [SLOTS-1:0][SLICE_W-1:0]    slot_bits;
  logic [SLOTS-1:0][BLOCK_W-1:0]    slot_block;

  logic                             event_phase;
  logic                             arrival_phase;
  logic [1:0]                       last_taken;
  logic [1:0][ADJ_W-1:0]            phase_adjacency;
  logic [1:0][ADJ_W-1:0]            phase_replacement;
  logic [1:0][1:0]                  phase_operation;
  logic                             event_uncorrectable;

  logic [SLOTS-1:0]                 slot_valid_next;
  logic [SLOTS-1:0]                 slot_phase_next;
  logic [SLOTS-1:0][SLICE_W-1:0]    slot_bits_next;
  logic [SLOTS-1:0][BLOCK_W-1:0]    slot_block_next;
  logic                             event_phase_next;
  logic [SLOTS-1:0]                 slot_active_next;
  logic [BANKS-1:0][SLOTS-1:0][BANK_GROUPS-1:0] bank_bits_kept;
  logic [BANKS-1:0][SLOTS-1:0][BANK_GROUPS-1:0] bank_bits_taken;
  logic [BANKS-1:0]                 kept_found;
  logic [BANKS-1:0][SLOT_W-1:0]     kept_slot;
  logic [BANKS-1:0][GROUP_W-1:0]    kept_group;
  logic [BANKS-1:0]                 taken_found;
  logic [BANKS-1:0][SLOT_W-1:0]     taken_slot;
  logic [BANKS-1:0][GROUP_W-1:0]    taken_group;
  logic [BANKS-1:0]                 pending_next;
  logic [BANKS-1:0][SLOT_W-1:0]     pending_slot_next;
  logic [BANKS-1:0][GROUP_W-1:0]    pending_group_next;
  logic [BANKS-1:0][ROW_W-1:0]      kept_row;
  logic [BANKS-1:0][ROW_W-1:0]      taken_row;
  logic [BANKS-1:0][SLOT_W-1:0]     pending_slot;
  logic [BANKS-1:0][GROUP_W-1:0]    pending_group;
  logic [SLOTS-1:0][SLICE_W-1:0]    taken_bits;
  logic [SLOTS-1:0]                 accept;
  logic [SLOTS-1:0]                 release_slot;
  logic                             accept_found;
  logic                             release_found;
  logic                             event_work;
  logic                             done;

  // slice register at the south edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_last <= 1'b0;
    end else begin
      incoming_valid <= slice_valid;
      incoming_last <= slice_valid && slice_last;
    end
  end

  always_ff @(posedge clk_core) begin
    incoming_bits <= slice_bits;
    incoming_block <= slice_block;
    incoming_adjacency <= slice_adjacency;
    incoming_replacement <= slice_replacement;
    incoming_op <= slice_op;
  end

  // one slot is filled and one emptied slot released each cycle at most
  always_comb begin
    accept = '0;
    release_slot = '0;
    accept_found = 1'b0;
    release_found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_valid[s] && !accept_found) begin
        accept[s] = incoming_valid;
        accept_found = 1'b1;
      end
      if (slot_valid[s] && (slot_bits[s] == '0) && !release_found) begin
        release_slot[s] = 1'b1;
        release_found = 1'b1;
      end
    end
  end

  always_comb begin
    taken_bits = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (take[b]) begin
        taken_bits[pending_slot[b]][pending_group[b]*BANKS+b] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid_next[s] = accept[s] || (slot_valid[s] && !release_slot[s]);
      slot_phase_next[s] = accept[s] ? arrival_phase : slot_phase[s];
      slot_bits_next[s] = accept[s] ? incoming_bits : (slot_bits[s] & ~taken_bits[s]);
      slot_block_next[s] = accept[s] ? incoming_block : slot_block[s];
    end
  end

  assign event_phase_next = done ? !event_phase : event_phase;

  // The next group of each bank is picked a cycle ahead from the state after this edge, so that the
  // arbiter starts from registers. Both picks are formed before the grant, which only selects one.
  // Slots are matched against the event of this cycle, which keeps the completion logic out of the picks.
  // Slices that arrived before the previous event's lane_done are then picked a cycle after it.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_active_next[s] = slot_valid_next[s] && (slot_phase_next[s] == event_phase);

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar i = 0; i < BANK_GROUPS; i++) begin : g_group
        assign bank_bits_kept[b][s][i] = accept[s] ? incoming_bits[i*BANKS+b] : slot_bits[s][i*BANKS+b];
        assign bank_bits_taken[b][s][i] = bank_bits_kept[b][s][i]
                                       && !((pending_slot[b] == SLOT_W'(s)) && (pending_group[b] == GROUP_W'(i)));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    pic_lane_pick u_kept (
      .active (slot_active_next),
      .bits   (bank_bits_kept[b]),
      .found  (kept_found[b]),
      .slot   (kept_slot[b]),
      .group  (kept_group[b])
    );

    pic_lane_pick u_taken (
      .active (slot_active_next),
      .bits   (bank_bits_taken[b]),
      .found  (taken_found[b]),
      .slot   (taken_slot[b]),
      .group  (taken_group[b])
    );

    // both rows are formed before the grant, which arrives late
    assign kept_row[b] = {slot_block_next[kept_slot[b]], kept_group[b]};
    assign taken_row[b] = {slot_block_next[taken_slot[b]], taken_group[b]};

    assign pending_next[b] = take[b] ? taken_found[b] : kept_found[b];
    assign pending_slot_next[b] = take[b] ? taken_slot[b] : kept_slot[b];
    assign pending_group_next[b] = take[b] ? taken_group[b] : kept_group[b];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_phase <= '0;
      pending <= '0;
      slice_credit <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_phase <= slot_phase_next;
      pending <= pending_next;
      slice_credit <= release_found;
    end
  end

  // the bits of a slot count only while it is valid, so they have no reset
  always_ff @(posedge clk_core) begin
    slot_bits <= slot_bits_next;
    slot_block <= slot_block_next;
    pending_slot <= pending_slot_next;
    pending_group <= pending_group_next;
    for (int b = 0; b < BANKS; b++) begin
      pending_row[b] <= take[b] ? taken_row[b] : kept_row[b];
    end
  end

  // event bookkeeping
  always_ff @(posedge clk_core) begin
    if (incoming_valid) begin
      phase_adjacency[arrival_phase] <= incoming_adjacency;
      phase_replacement[arrival_phase] <= incoming_replacement;
      phase_operation[arrival_phase] <= incoming_op;
    end
  end

  assign adjacency = phase_adjacency[event_phase];
  assign replacement = phase_replacement[event_phase];
  assign operation = phase_operation[event_phase];

  always_comb begin
    event_work = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      event_work = event_work || (slot_valid[s] && (slot_phase[s] == event_phase) && (slot_bits[s] != '0));
    end
  end

  assign done = last_taken[event_phase] && !event_work && !pipelines_busy && !buffer_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      event_phase <= 1'b0;
      arrival_phase <= 1'b0;
      last_taken <= '0;
      event_uncorrectable <= 1'b0;
      lane_done <= 1'b0;
      lane_uncorrectable <= 1'b0;
    end else begin
      lane_done <= done;
      event_phase <= event_phase_next;
      if (done) begin
        last_taken[event_phase] <= 1'b0;
        event_uncorrectable <= 1'b0;
        lane_uncorrectable <= event_uncorrectable;
      end else if (uncorrectable_seen) begin
        event_uncorrectable <= 1'b1;
      end
      if (incoming_last) begin
        arrival_phase <= !arrival_phase;
        last_taken[arrival_phase] <= 1'b1;
      end
    end
  end

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  a_slot_free : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    incoming_valid |-> accept_found);

  a_one_event_ahead : assert property (@(posedge clk_core) disable iff (!checks_armed || !rst_n)
    incoming_last |-> !last_taken[arrival_phase]);

endmodule
