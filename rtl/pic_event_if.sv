module pic_event_if
  import pic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_reset_sync_n,
  input  logic                    scan_en,

  input  logic                    evt_valid,
  // bits 23:22 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EVENT_W-1:0]      evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    evt_ready,
  output logic                    cpl_valid,
  output logic [COMPLETION_W-1:0] cpl_data,
  input  logic                    cpl_ready,

  output logic                    core_run,
  output logic [2:0]              event_write_pointer,
  input  logic [2:0]              event_read_pointer,
  output logic [EVENT_W-1:0]      event_head,
  input  logic                    completion_toggle,
  input  logic [COMPLETION_W-1:0] completion_data,
  output logic                    completion_seen,
  output logic                    completion_full
);

  localparam int FIFO_DEPTH = 4;
  localparam int STORED_W = EVENT_W - 2;

  // event input register
  logic                accept;
  logic                in_valid;
  logic [STORED_W-1:0] in_data;
  logic [2:0]          event_count;
  logic [3:0]          event_occupancy;

  assign accept = evt_valid & evt_ready;

  // The read pointer is a clk_core register. Both clocks come from one PLL, so this is an ordinary timed path.
  assign event_count = event_write_pointer - event_read_pointer;
  assign event_occupancy = {1'b0, event_count} + {3'b000, in_valid} + {3'b000, accept};

  // core reset ordering
  // core_run trails the synchronized core reset by two edges and evt_ready is held low while any
  // stage is low, so evt_ready falls an edge before core_run and rises an edge after it, even for
  // a reset that the synchronizer saw for one edge only.
  logic core_reset_stage_n;

  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_sync_n;
    core_run <= core_reset_stage_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ready <= 1'b0;
      in_valid <= 1'b0;
      event_write_pointer <= '0;
    end else begin
      evt_ready <= core_reset_sync_n & core_reset_stage_n & core_run & (event_occupancy < 4'(FIFO_DEPTH));
      in_valid <= accept;
      if (in_valid) begin
        event_write_pointer <= event_write_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= {evt_data[EVENT_W-1:EVENT_TAG_LSB], evt_data[EVENT_OP_LSB+1:0]};
    end
  end

  // event fifo
  logic [STORED_W-1:0] event_entry [FIFO_DEPTH];
  logic [STORED_W-1:0] head_entry;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_event_entry
    logic                entry_clk;
    logic [STORED_W-1:0] entry;

    pic_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && event_write_pointer[1:0] == 2'(e)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign event_entry[e] = entry;
  end

  assign head_entry = event_entry[event_read_pointer[1:0]];
  assign event_head = {head_entry[STORED_W-1:EVENT_OP_LSB+2], 2'b00, head_entry[EVENT_OP_LSB+1:0]};

  // completion fifo
  logic [2:0]              completion_write_pointer;
  logic [2:0]              completion_read_pointer;
  logic [2:0]              completion_count;
  logic [COMPLETION_W-1:0] completion_entry [FIFO_DEPTH];
  logic                    completion_take;
  logic                    output_free;
  logic                    output_load;

  assign completion_count = completion_write_pointer - completion_read_pointer;
  assign completion_full = completion_count == 3'(FIFO_DEPTH);
  assign completion_take = (completion_toggle != completion_seen) && (completion_count != 3'(FIFO_DEPTH));
  assign output_free = ~cpl_valid | cpl_ready;
  assign output_load = output_free && (completion_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_seen <= 1'b0;
      completion_write_pointer <= '0;
      completion_read_pointer <= '0;
      cpl_valid <= 1'b0;
    end else begin
      if (completion_take) begin
        completion_seen <= completion_toggle;
        completion_write_pointer <= completion_write_pointer + 3'd1;
      end
      if (output_load) begin
        completion_read_pointer <= completion_read_pointer + 3'd1;
      end
      if (output_free) begin
        cpl_valid <= completion_count != 3'd0;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_completion_entry
    logic                    entry_clk;
    logic [COMPLETION_W-1:0] entry;

    pic_clock_gate u_gate (
      .clk         (clk),
      .enable      (completion_take && completion_write_pointer[1:0] == 2'(e)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= completion_data;
    end

    assign completion_entry[e] = entry;
  end

  // output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      cpl_data <= completion_entry[completion_read_pointer[1:0]];
    end
  end

  // Gate-level runs start every register at random, so the checks wait for a reset. The
  // register feeds only the checks and is not built.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // checks
  fifo_bounds: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    event_count <= 3'(FIFO_DEPTH) && completion_count <= 3'(FIFO_DEPTH));
  no_accept_in_core_reset: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !core_run |-> !evt_ready);

endmodule
