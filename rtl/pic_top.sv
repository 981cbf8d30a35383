module pic_top
  import pic_pkg::*;
(
  input  logic                      lookup0_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup0_req_index,
  output logic                      lookup0_rsp_valid,
  output logic [DATA_W-1:0]         lookup0_rsp_entry,
  output logic [2:0]                lookup0_rsp_flags,

  input  logic                      lookup1_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup1_req_index,
  output logic                      lookup1_rsp_valid,
  output logic [DATA_W-1:0]         lookup1_rsp_entry,
  output logic [2:0]                lookup1_rsp_flags,

  input  logic                      lookup2_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup2_req_index,
  output logic                      lookup2_rsp_valid,
  output logic [DATA_W-1:0]         lookup2_rsp_entry,
  output logic [2:0]                lookup2_rsp_flags,

  input  logic                      lookup3_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup3_req_index,
  output logic                      lookup3_rsp_valid,
  output logic [DATA_W-1:0]         lookup3_rsp_entry,
  output logic [2:0]                lookup3_rsp_flags,

  input  logic                      lookup4_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup4_req_index,
  output logic                      lookup4_rsp_valid,
  output logic [DATA_W-1:0]         lookup4_rsp_entry,
  output logic [2:0]                lookup4_rsp_flags,

  input  logic                      lookup5_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup5_req_index,
  output logic                      lookup5_rsp_valid,
  output logic [DATA_W-1:0]         lookup5_rsp_entry,
  output logic [2:0]                lookup5_rsp_flags,

  input  logic                      lookup6_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup6_req_index,
  output logic                      lookup6_rsp_valid,
  output logic [DATA_W-1:0]         lookup6_rsp_entry,
  output logic [2:0]                lookup6_rsp_flags,

  input  logic                      lookup7_req_valid,
  input  logic [LOCAL_INDEX_W-1:0]  lookup7_req_index,
  output logic                      lookup7_rsp_valid,
  output logic [DATA_W-1:0]         lookup7_rsp_entry,
  output logic [2:0]                lookup7_rsp_flags,

  input  logic [DESC_W-1:0]         desc_in,
  output logic [DESC_W-1:0]         desc_out,

  input  logic                      evt_valid,
  input  logic [EVENT_W-1:0]        evt_data,
  output logic                      evt_ready,
  output logic                      cpl_valid,
  output logic [COMPLETION_W-1:0]   cpl_data,
  input  logic                      cpl_ready,

  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  input  logic                      clk_core,
  input  logic                      clk_evt,
  input  logic                      clk_fab,
  input  logic                      pclk,
  input  logic                      scan_clk,
  input  logic                      rst_core_n,
  input  logic                      rst_evt_n,
  input  logic                      presetn,

  input  logic                      scan_mode,
  input  logic                      scan_en,
  // chains 16 to 19 exist only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]               scan_out
);

  // clocks
  logic core_clk;
  logic evt_clk;
  logic fab_clk;
  logic apb_clk;

  pic_clock_mux u_clk_core_mux (
    .clk_functional (clk_core),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clk)
  );

  pic_clock_mux u_clk_evt_mux (
    .clk_functional (clk_evt),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (evt_clk)
  );

  pic_clock_mux u_clk_fab_mux (
    .clk_functional (clk_fab),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (fab_clk)
  );

  pic_clock_mux u_pclk_mux (
    .clk_functional (pclk),
    .clk_scan       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (apb_clk)
  );

  // resets
  logic evt_rst_n;
  logic core_reset_sync_n;
  logic apb_rst_n;
  logic core_run;

  pic_reset_sync u_evt_reset_sync (
    .clk         (evt_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_evt_n),
    .reset_out_n (evt_rst_n)
  );

  // the core reset is synchronized on clk_evt, so that evt_ready can fall before the core enters reset
  pic_reset_sync u_core_reset_sync (
    .clk         (evt_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_sync_n)
  );

  pic_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .scan_mode   (scan_mode),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  logic             core_rst_n;
  logic             core_rst_late_n;
  logic [LANES-1:0] lane_rst_n;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_run;
    core_rst_late_n <= core_rst_n;
  end

  // The lanes enter reset one clk_core cycle after the core and leave it two cycles after, so
  // that a lookup sampled before the edge at which evt_ready is first seen high again gets no answer.
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < LANES; p++) begin
      lane_rst_n[p] <= core_rst_n & core_rst_late_n;
    end
  end

  // descriptor stages
  logic [DESC_W-1:0] desc_middle;

  pic_desc_stage u_desc_west (
    .clk      (fab_clk),
    .desc_in  (desc_in),
    .desc_out (desc_middle)
  );

  pic_desc_stage u_desc_east (
    .clk      (fab_clk),
    .desc_in  (desc_middle),
    .desc_out (desc_out)
  );

  // event interface
  logic [2:0]              event_write_pointer;
  logic [2:0]              event_read_pointer;
  logic [EVENT_W-1:0]      event_head;
  logic                    completion_toggle;
  logic [COMPLETION_W-1:0] completion_data;
  logic                    completion_seen;
  logic                    completion_full;

  pic_event_if u_event_if (
    .clk                 (evt_clk),
    .rst_n               (evt_rst_n),
    .core_reset_sync_n   (core_reset_sync_n),
    .scan_en             (scan_en),
    .evt_valid           (evt_valid),
    .evt_data            (evt_data),
    .evt_ready           (evt_ready),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .core_run            (core_run),
    .event_write_pointer (event_write_pointer),
    .event_read_pointer  (event_read_pointer),
    .event_head          (event_head),
    .completion_toggle   (completion_toggle),
    .completion_data     (completion_data),
    .completion_seen     (completion_seen),
    .completion_full     (completion_full)
  );

  // apb
  logic                      apb_request;
  logic [1:0]                apb_table;
  logic                      apb_write;
  logic                      apb_raw;
  logic [GROUP_NUMBER_W-1:0] apb_index;
  logic [LEAF_W-1:0]         apb_data;
  logic                      core_busy;
  logic                      core_ack;
  logic                      core_wait;
  logic [LEAF_W-1:0]         command_data;

  pic_apb u_apb (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .request       (apb_request),
    .command_table (apb_table),
    .command_write (apb_write),
    .command_raw   (apb_raw),
    .command_index (apb_index),
    .data          (apb_data),
    .core_busy     (core_busy),
    .core_ack      (core_ack),
    .core_wait     (core_wait),
    .core_data     (command_data)
  );

  // sequencer and index
  logic                                summary_read;
  logic [ADJ_W-1:0]                    summary_adjacency;
  logic [SUMMARY_W-1:0]                summary_data;
  logic                                leaf_issue;
  logic                                leaf_read;
  logic [LEAF_INDEX_W-1:0]             leaf_index;
  logic [BLOCK_W-1:0]                  leaf_block;
  logic                                leaf_last;
  logic [ADJ_W-1:0]                    event_replacement;
  logic [1:0]                          event_op;
  logic                                index_command_valid;
  logic                                index_command_leaf;
  logic                                index_command_write;
  logic [LEAF_INDEX_W-1:0]             index_command_index;
  logic                                index_response_valid;
  logic [LEAF_W-1:0]                   index_response_data;
  logic [LANES-1:0]                    slice_valid;
  logic [LANES-1:0][SLICE_W-1:0]       slice_bits;
  logic [LANES-1:0][BLOCK_W-1:0]       slice_block;
  logic [LANES-1:0][ADJ_W-1:0]         slice_adjacency;
  logic [LANES-1:0][ADJ_W-1:0]         slice_replacement;
  logic [LANES-1:0][1:0]               slice_op;
  logic [LANES-1:0]                    slice_last;
  logic [LANES-1:0]                    slice_credit;
  logic [LANES-1:0]                    lane_done;
  logic [LANES-1:0]                    lane_uncorrectable;
  logic [LANES-1:0]                    table_req_valid;
  logic [1:0]                          table_req_op;
  logic [LOCAL_INDEX_W-1:0]            table_req_index;
  logic [CODEWORD_W-1:0]               table_req_data;
  logic [LANES-1:0]                    table_rsp_valid;
  logic [LANES-1:0][CODEWORD_W-1:0]    table_rsp_data;

  pic_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .event_in_reset       (~evt_rst_n),
    .event_write_pointer  (event_write_pointer),
    .event_read_pointer   (event_read_pointer),
    .event_head           (event_head),
    .completion_toggle    (completion_toggle),
    .completion_data      (completion_data),
    .completion_seen      (completion_seen),
    .completion_full      (completion_full),
    .summary_read         (summary_read),
    .summary_adjacency    (summary_adjacency),
    .summary_data         (summary_data),
    .leaf_issue           (leaf_issue),
    .leaf_read            (leaf_read),
    .leaf_index           (leaf_index),
    .leaf_block           (leaf_block),
    .leaf_last            (leaf_last),
    .index_command_valid  (index_command_valid),
    .index_command_leaf   (index_command_leaf),
    .index_command_write  (index_command_write),
    .index_command_index  (index_command_index),
    .command_data         (command_data),
    .index_response_valid (index_response_valid),
    .index_response_data  (index_response_data),
    .event_replacement    (event_replacement),
    .event_op             (event_op),
    .slice_credit         (slice_credit),
    .lane_done            (lane_done),
    .lane_uncorrectable   (lane_uncorrectable),
    .table_req_valid      (table_req_valid),
    .table_req_op         (table_req_op),
    .table_req_index      (table_req_index),
    .table_req_data       (table_req_data),
    .table_rsp_valid      (table_rsp_valid),
    .table_rsp_data       (table_rsp_data),
    .apb_request          (apb_request),
    .apb_live             (apb_rst_n),
    .apb_table            (apb_table),
    .apb_write            (apb_write),
    .apb_raw              (apb_raw),
    .apb_index            (apb_index),
    .apb_data             (apb_data),
    .core_busy            (core_busy),
    .core_ack             (core_ack),
    .core_wait            (core_wait)
  );

  pic_index u_index (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .summary_read      (summary_read),
    .summary_adjacency (summary_adjacency),
    .summary_data      (summary_data),
    .leaf_issue        (leaf_issue),
    .leaf_read         (leaf_read),
    .leaf_index        (leaf_index),
    .leaf_block        (leaf_block),
    .leaf_last         (leaf_last),
    .event_replacement (event_replacement),
    .event_op          (event_op),
    .slice_valid       (slice_valid),
    .slice_bits        (slice_bits),
    .slice_block       (slice_block),
    .slice_adjacency   (slice_adjacency),
    .slice_replacement (slice_replacement),
    .slice_op          (slice_op),
    .slice_last        (slice_last),
    .command_valid     (index_command_valid),
    .command_leaf      (index_command_leaf),
    .command_write     (index_command_write),
    .command_index     (index_command_index),
    .command_data      (command_data),
    .response_valid    (index_response_valid),
    .response_data     (index_response_data)
  );

  // lanes, with chain c of lane 2m continuing into chain c of lane 2m+1
  logic [LANES-1:0][3:0] lane_scan_out;

  assign scan_out[19:16] = '0;

  pic_lane u_lane0 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[0]),
    .lookup_req_valid   (lookup0_req_valid),
    .lookup_req_index   (lookup0_req_index),
    .lookup_rsp_valid   (lookup0_rsp_valid),
    .lookup_rsp_entry   (lookup0_rsp_entry),
    .lookup_rsp_flags   (lookup0_rsp_flags),
    .slice_valid        (slice_valid[0]),
    .slice_bits         (slice_bits[0]),
    .slice_block        (slice_block[0]),
    .slice_adjacency    (slice_adjacency[0]),
    .slice_replacement  (slice_replacement[0]),
    .slice_op           (slice_op[0]),
    .slice_last         (slice_last[0]),
    .slice_credit       (slice_credit[0]),
    .lane_done          (lane_done[0]),
    .lane_uncorrectable (lane_uncorrectable[0]),
    .table_req_valid    (table_req_valid[0]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[0]),
    .table_rsp_data     (table_rsp_data[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (lane_scan_out[0])
  );

  pic_lane u_lane1 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[1]),
    .lookup_req_valid   (lookup1_req_valid),
    .lookup_req_index   (lookup1_req_index),
    .lookup_rsp_valid   (lookup1_rsp_valid),
    .lookup_rsp_entry   (lookup1_rsp_entry),
    .lookup_rsp_flags   (lookup1_rsp_flags),
    .slice_valid        (slice_valid[1]),
    .slice_bits         (slice_bits[1]),
    .slice_block        (slice_block[1]),
    .slice_adjacency    (slice_adjacency[1]),
    .slice_replacement  (slice_replacement[1]),
    .slice_op           (slice_op[1]),
    .slice_last         (slice_last[1]),
    .slice_credit       (slice_credit[1]),
    .lane_done          (lane_done[1]),
    .lane_uncorrectable (lane_uncorrectable[1]),
    .table_req_valid    (table_req_valid[1]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[1]),
    .table_rsp_data     (table_rsp_data[1]),
    .scan_en            (scan_en),
    .scan_in            (lane_scan_out[0]),
    .scan_out           (lane_scan_out[1])
  );

  pic_lane u_lane2 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[2]),
    .lookup_req_valid   (lookup2_req_valid),
    .lookup_req_index   (lookup2_req_index),
    .lookup_rsp_valid   (lookup2_rsp_valid),
    .lookup_rsp_entry   (lookup2_rsp_entry),
    .lookup_rsp_flags   (lookup2_rsp_flags),
    .slice_valid        (slice_valid[2]),
    .slice_bits         (slice_bits[2]),
    .slice_block        (slice_block[2]),
    .slice_adjacency    (slice_adjacency[2]),
    .slice_replacement  (slice_replacement[2]),
    .slice_op           (slice_op[2]),
    .slice_last         (slice_last[2]),
    .slice_credit       (slice_credit[2]),
    .lane_done          (lane_done[2]),
    .lane_uncorrectable (lane_uncorrectable[2]),
    .table_req_valid    (table_req_valid[2]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[2]),
    .table_rsp_data     (table_rsp_data[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (lane_scan_out[2])
  );

  pic_lane u_lane3 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[3]),
    .lookup_req_valid   (lookup3_req_valid),
    .lookup_req_index   (lookup3_req_index),
    .lookup_rsp_valid   (lookup3_rsp_valid),
    .lookup_rsp_entry   (lookup3_rsp_entry),
    .lookup_rsp_flags   (lookup3_rsp_flags),
    .slice_valid        (slice_valid[3]),
    .slice_bits         (slice_bits[3]),
    .slice_block        (slice_block[3]),
    .slice_adjacency    (slice_adjacency[3]),
    .slice_replacement  (slice_replacement[3]),
    .slice_op           (slice_op[3]),
    .slice_last         (slice_last[3]),
    .slice_credit       (slice_credit[3]),
    .lane_done          (lane_done[3]),
    .lane_uncorrectable (lane_uncorrectable[3]),
    .table_req_valid    (table_req_valid[3]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[3]),
    .table_rsp_data     (table_rsp_data[3]),
    .scan_en            (scan_en),
    .scan_in            (lane_scan_out[2]),
    .scan_out           (lane_scan_out[3])
  );

  pic_lane u_lane4 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[4]),
    .lookup_req_valid   (lookup4_req_valid),
    .lookup_req_index   (lookup4_req_index),
    .lookup_rsp_valid   (lookup4_rsp_valid),
    .lookup_rsp_entry   (lookup4_rsp_entry),
    .lookup_rsp_flags   (lookup4_rsp_flags),
    .slice_valid        (slice_valid[4]),
    .slice_bits         (slice_bits[4]),
    .slice_block        (slice_block[4]),
    .slice_adjacency    (slice_adjacency[4]),
    .slice_replacement  (slice_replacement[4]),
    .slice_op           (slice_op[4]),
    .slice_last         (slice_last[4]),
    .slice_credit       (slice_credit[4]),
    .lane_done          (lane_done[4]),
    .lane_uncorrectable (lane_uncorrectable[4]),
    .table_req_valid    (table_req_valid[4]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[4]),
    .table_rsp_data     (table_rsp_data[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (lane_scan_out[4])
  );

  pic_lane u_lane5 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[5]),
    .lookup_req_valid   (lookup5_req_valid),
    .lookup_req_index   (lookup5_req_index),
    .lookup_rsp_valid   (lookup5_rsp_valid),
    .lookup_rsp_entry   (lookup5_rsp_entry),
    .lookup_rsp_flags   (lookup5_rsp_flags),
    .slice_valid        (slice_valid[5]),
    .slice_bits         (slice_bits[5]),
    .slice_block        (slice_block[5]),
    .slice_adjacency    (slice_adjacency[5]),
    .slice_replacement  (slice_replacement[5]),
    .slice_op           (slice_op[5]),
    .slice_last         (slice_last[5]),
    .slice_credit       (slice_credit[5]),
    .lane_done          (lane_done[5]),
    .lane_uncorrectable (lane_uncorrectable[5]),
    .table_req_valid    (table_req_valid[5]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[5]),
    .table_rsp_data     (table_rsp_data[5]),
    .scan_en            (scan_en),
    .scan_in            (lane_scan_out[4]),
    .scan_out           (lane_scan_out[5])
  );

  pic_lane u_lane6 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[6]),
    .lookup_req_valid   (lookup6_req_valid),
    .lookup_req_index   (lookup6_req_index),
    .lookup_rsp_valid   (lookup6_rsp_valid),
    .lookup_rsp_entry   (lookup6_rsp_entry),
    .lookup_rsp_flags   (lookup6_rsp_flags),
    .slice_valid        (slice_valid[6]),
    .slice_bits         (slice_bits[6]),
    .slice_block        (slice_block[6]),
    .slice_adjacency    (slice_adjacency[6]),
    .slice_replacement  (slice_replacement[6]),
    .slice_op           (slice_op[6]),
    .slice_last         (slice_last[6]),
    .slice_credit       (slice_credit[6]),
    .lane_done          (lane_done[6]),
    .lane_uncorrectable (lane_uncorrectable[6]),
    .table_req_valid    (table_req_valid[6]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[6]),
    .table_rsp_data     (table_rsp_data[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (lane_scan_out[6])
  );

  pic_lane u_lane7 (
    .clk_core           (core_clk),
    .rst_n              (lane_rst_n[7]),
    .lookup_req_valid   (lookup7_req_valid),
    .lookup_req_index   (lookup7_req_index),
    .lookup_rsp_valid   (lookup7_rsp_valid),
    .lookup_rsp_entry   (lookup7_rsp_entry),
    .lookup_rsp_flags   (lookup7_rsp_flags),
    .slice_valid        (slice_valid[7]),
    .slice_bits         (slice_bits[7]),
    .slice_block        (slice_block[7]),
    .slice_adjacency    (slice_adjacency[7]),
    .slice_replacement  (slice_replacement[7]),
    .slice_op           (slice_op[7]),
    .slice_last         (slice_last[7]),
    .slice_credit       (slice_credit[7]),
    .lane_done          (lane_done[7]),
    .lane_uncorrectable (lane_uncorrectable[7]),
    .table_req_valid    (table_req_valid[7]),
    .table_req_op       (table_req_op),
    .table_req_index    (table_req_index),
    .table_req_data     (table_req_data),
    .table_rsp_valid    (table_rsp_valid[7]),
    .table_rsp_data     (table_rsp_data[7]),
    .scan_en            (scan_en),
    .scan_in            (lane_scan_out[6]),
    .scan_out           (lane_scan_out[7])
  );

  assign scan_out[3:0] = lane_scan_out[1];
  assign scan_out[7:4] = lane_scan_out[3];
  assign scan_out[11:8] = lane_scan_out[5];
  assign scan_out[15:12] = lane_scan_out[7];

endmodule
