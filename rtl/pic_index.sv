module pic_index
  import pic_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // walk
  input  logic                           summary_read,
  input  logic [ADJ_W-1:0]               summary_adjacency,
  output logic [SUMMARY_W-1:0]           summary_data,
  input  logic                           leaf_issue,
  input  logic                           leaf_read,
  input  logic [LEAF_INDEX_W-1:0]        leaf_index,
  input  logic [BLOCK_W-1:0]             leaf_block,
  input  logic                           leaf_last,
  input  logic [ADJ_W-1:0]               event_replacement,
  input  logic [1:0]                     event_op,

  // slices, one register set next to each leaf sram
  output logic [LANES-1:0]               slice_valid,
  output logic [LANES-1:0][SLICE_W-1:0]  slice_bits,
  output logic [LANES-1:0][BLOCK_W-1:0]  slice_block,
  output logic [LANES-1:0][ADJ_W-1:0]    slice_adjacency,
  output logic [LANES-1:0][ADJ_W-1:0]    slice_replacement,
  output logic [LANES-1:0][1:0]          slice_op,
  output logic [LANES-1:0]               slice_last,

  // table commands
  input  logic                           command_valid,
  input  logic                           command_leaf,
  input  logic                           command_write,
  input  logic [LEAF_INDEX_W-1:0]        command_index,
  input  logic [LEAF_W-1:0]              command_data,
  output logic                           response_valid,
  output logic [LEAF_W-1:0]              response_data
);

  localparam int SUMMARY_RAMS = 4;
  localparam int FIELDS = LEAF_W / SLICE_W;

  // summary srams
  logic                         summary_command;
  logic                         summary_access;
  logic                         summary_write;
  logic [ADJ_W-1:0]             summary_address;
  logic [SUMMARY_W-1:0]         summary_ram_data [SUMMARY_RAMS];
  logic                         summary_load;
  logic [1:0]                   summary_select;

  assign summary_command = command_valid & ~command_leaf;
  assign summary_address = summary_command ? command_index[ADJ_W-1:0] : summary_adjacency;
  assign summary_write = summary_command & command_write;
  assign summary_access = summary_read | summary_command;

  for (genvar s = 0; s < SUMMARY_RAMS; s++) begin : g_summary
    pic_sram_256x64 u_summary (
      .clk        (clk),
      .enable     (summary_access && summary_address[ADJ_W-1:8] == 2'(s)),
      .write      (summary_write),
      .address    (summary_address[7:0]),
      .write_data (command_data[SUMMARY_W-1:0]),
      .read_data  (summary_ram_data[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_load <= 1'b0;
    end else begin
      summary_load <= summary_access & ~summary_write;
    end
  end

  always_ff @(posedge clk) begin
    summary_select <= summary_address[ADJ_W-1:8];
  end

  logic summary_clk;

  pic_clock_gate u_summary_gate (
    .clk         (clk),
    .enable      (summary_load),
    .test_enable (scan_en),
    .clk_gated   (summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    summary_data <= summary_ram_data[summary_select];
  end

  // leaf srams
  // A leaf write reads the row in every leaf sram and writes it back in the next cycle with one
  // field replaced. The merge runs straight from the sram output to its write data.
  logic                    leaf_command;
  logic                    leaf_enable;
  logic                    merge_write;
  logic [7:0]              merge_row;
  logic [7:0]              leaf_row;
  logic [2:0]              field;
  logic                    slice_load;
  logic                    slice_fill;
  logic                    read_slice;
  logic [BLOCK_W-1:0]      read_block;
  logic                    read_last;

  assign leaf_command = command_valid & command_leaf;
  assign leaf_row = merge_write ? merge_row
                  : leaf_command ? command_index[LEAF_INDEX_W-1:3]
                  : leaf_index[LEAF_INDEX_W-1:3];
  assign leaf_enable = (leaf_issue & leaf_read) | leaf_command | merge_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_write <= 1'b0;
      slice_load <= 1'b0;
      slice_fill <= 1'b0;
    end else begin
      merge_write <= leaf_command & command_write;
      slice_load <= leaf_issue | leaf_command;
      slice_fill <= (leaf_issue & leaf_read) | leaf_command;
      read_slice <= leaf_issue;
    end
  end

  always_ff @(posedge clk) begin
    merge_row <= command_index[LEAF_INDEX_W-1:3];
    field <= leaf_command ? command_index[2:0] : leaf_index[2:0];
    read_block <= leaf_block;
    read_last <= leaf_last;
  end

  for (genvar p = 0; p < LANES; p++) begin : g_leaf
    logic [LEAF_W-1:0]  ram_data;
    logic [LEAF_W-1:0]  merge_data;
    logic [SLICE_W-1:0] write_slice;
    logic [SLICE_W-1:0] slice;
    logic               slice_clk;
    logic               valid;
    logic [BLOCK_W-1:0] block;
    logic [ADJ_W-1:0]   adjacency;
    logic [ADJ_W-1:0]   replacement;
    logic [1:0]         op;
    logic               last;

    // slice p of the natural bitmap holds bit 8j+p in bit j
    for (genvar j = 0; j < SLICE_W; j++) begin : g_permute
      assign write_slice[j] = command_data[LANES * j + p];
    end

    for (genvar f = 0; f < FIELDS; f++) begin : g_merge
      assign merge_data[SLICE_W * f +: SLICE_W] = field == 3'(f) ? write_slice : ram_data[SLICE_W * f +: SLICE_W];
    end

    pic_sram_256x256 u_leaf (
      .clk        (clk),
      .enable     (leaf_enable),
      .write      (merge_write),
      .address    (leaf_row),
      .write_data (merge_data),
      .read_data  (ram_data)
    );

    pic_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (slice_load),
      .test_enable (scan_en),
      .clk_gated   (slice_clk)
    );

    // an empty slice is sent as zeros
    always_ff @(posedge slice_clk) begin
      slice <= slice_fill ? ram_data[SLICE_W * field +: SLICE_W] : '0;
      block <= read_block;
      last <= read_last;
      adjacency <= summary_adjacency;
      replacement <= event_replacement;
      op <= event_op;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= read_slice;
      end
    end

    assign slice_valid[p] = valid;
    assign slice_bits[p] = slice;
    assign slice_block[p] = block;
    assign slice_adjacency[p] = adjacency;
    assign slice_replacement[p] = replacement;
    assign slice_op[p] = op;
    assign slice_last[p] = last;
  end

  // command response, two cycles after the request
  logic command_pending;
  logic response_leaf;
  logic pending_leaf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      command_pending <= command_valid;
      response_valid <= command_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_leaf <= command_leaf;
    response_leaf <= pending_leaf;
  end

  always_comb begin
    response_data = LEAF_W'(summary_data);
    if (response_leaf) begin
      for (int p = 0; p < LANES; p++) begin
        for (int j = 0; j < SLICE_W; j++) begin
          response_data[LANES * j + p] = slice_bits[p][j];
        end
      end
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
  no_walk_during_command: assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    !(command_valid && (leaf_issue || summary_read)) && !(merge_write && leaf_issue));

endmodule
