module lane_ports_probe;
  timeunit 1ns;
  timeprecision 1ps;
  import pic_pkg::*;

  logic clk = 0;
  always #0.4165 clk = ~clk;

  logic rst_n = 0;
  logic lookup_req_valid = 0;
  logic [9:0] lookup_req_index = 0;
  logic lookup_rsp_valid;
  logic [111:0] lookup_rsp_entry;
  logic [2:0] lookup_rsp_flags;
  logic slice_valid = 0;
  logic [31:0] slice_bits = 0;
  logic [4:0] slice_block = 0;
  logic [9:0] slice_adjacency = 0, slice_replacement = 0;
  logic [1:0] slice_op = 0;
  logic slice_last = 0;
  logic slice_credit, lane_done, lane_uncorrectable;
  logic table_req_valid = 0;
  logic [1:0] table_req_op = 0;
  logic [9:0] table_req_index = 0;
  logic [127:0] table_req_data = 0;
  logic table_rsp_valid;
  logic [127:0] table_rsp_data;
  logic [3:0] scan_out;

  pic_lane dut (
    .clk_core(clk), .rst_n,
    .lookup_req_valid, .lookup_req_index, .lookup_rsp_valid, .lookup_rsp_entry, .lookup_rsp_flags,
    .slice_valid, .slice_bits, .slice_block, .slice_adjacency, .slice_replacement, .slice_op, .slice_last,
    .slice_credit, .lane_done, .lane_uncorrectable,
    .table_req_valid, .table_req_op, .table_req_index, .table_req_data, .table_rsp_valid, .table_rsp_data,
    .scan_en(1'b0), .scan_in(4'b0), .scan_out);

  int edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // outputs as sampled at each edge
  always @(posedge clk) begin
    if (lookup_rsp_valid) $display("E%0d lookup_rsp flags=%b entry=%h", edge_count + 1, lookup_rsp_flags, lookup_rsp_entry);
    if (slice_credit) $display("E%0d slice_credit", edge_count + 1);
    if (lane_done) $display("E%0d lane_done unc=%b", edge_count + 1, lane_uncorrectable);
    if (table_rsp_valid) $display("E%0d table_rsp data=%h", edge_count + 1, table_rsp_data);
  end

  function automatic logic [127:0] encode(logic [111:0] d);
    logic [127:0] c;
    for (int h = 0; h < 2; h++) begin
      logic [55:0] x = d[56*h +: 56];
      c[64*h +: 56] = x;
      for (int k = 0; k < 8; k++) c[64*h + 56 + k] = ^(x & CHECK_MASKS[k]);
    end
    return c;
  endfunction

  // drive for the next edge; returns the edge number that samples it
  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic table_req(logic [1:0] op, logic [9:0] index, logic [127:0] data);
    @(negedge clk);
    table_req_valid = 1; table_req_op = op; table_req_index = index; table_req_data = data;
    $display("E%0d table_req op=%0d index=%0d", edge_count + 1, op, index);
    @(negedge clk);
    table_req_valid = 0;
  endtask

  task automatic table_wait();
    while (!table_rsp_valid) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic send_slice(logic [31:0] bits, logic [4:0] block, logic [9:0] adj, logic [9:0] rep, logic [1:0] op, logic last);
    @(negedge clk);
    slice_valid = 1; slice_bits = bits; slice_block = block; slice_adjacency = adj;
    slice_replacement = rep; slice_op = op; slice_last = last;
    $display("E%0d slice bits=%h block=%0d op=%0d last=%0d", edge_count + 1, bits, block, op, last);
    @(negedge clk);
    slice_valid = 0; slice_last = 0;
  endtask

  function automatic logic [111:0] group(logic [9:0] m0, logic [9:0] m1, logic [7:0] active, logic [7:0] enable);
    logic [111:0] d = '0;
    d[9:0] = m0; d[19:10] = m1; d[87:80] = active; d[95:88] = enable; d[111:96] = 16'hbeef;
    return d;
  endfunction

  string test;
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "basic";
    repeat (3) @(negedge clk);
    rst_n = 1;
    $display("E%0d first edge with rst_n high", edge_count + 1);
    // the lookup and slice in the first cycle after release
    lookup_req_valid = !$test$plusargs("quiet");
    lookup_req_index = 0;
    @(negedge clk);
    lookup_req_valid = 0;
    case (test)
      "basic": basic();
      "slices": slices();
      "held": held();
      "during": during();
      "reset": reset_mid();
      "overrun": overrun();
      "table_overlap": table_overlap();
      "ahead": ahead();
      "mixed": mixed();
      "first": first();
      "dup": dup();
      "hazard": hazard();
      "phase": phase();
      "visible": visible();
      "twoahead": twoahead();
      default: $fatal(1, "no test %s", test);
    endcase
    repeat (20) @(negedge clk);
    $finish;
  end

  task automatic fill(int first, int count, logic [111:0] d);
    for (int i = first; i < first + count; i++) begin
      table_req(1, 10'(i), {16'h0, d});
      table_wait();
    end
  endtask

  task automatic basic();
    table_req(1, 5, {16'hffff, group(10'd7, 10'd9, 8'h03, 8'h03)});
    table_wait();
    table_req(0, 5, '0);
    table_wait();
    table_req(3, 10'h3fd, '0);
    table_wait();
    @(negedge clk);
    lookup_req_valid = 1; lookup_req_index = 5;
    $display("E%0d lookup index 5", edge_count + 1);
    @(negedge clk);
    lookup_req_valid = 0;
    step(8);
    // raw write with a single-bit error, then lookup and op 3 scrub
    begin
      logic [127:0] c = encode(group(10'd7, 10'd9, 8'h03, 8'h03));
      c[3] = ~c[3];
      table_req(2, 6, c);
      table_wait();
    end
    table_req(0, 6, '0); table_wait();
    send_slice(32'h40, 0, 10'd7, 10'd100, 3, 1);
    step(20);
    table_req(0, 6, '0); table_wait();
    $display("expected %h", encode(group(10'd7, 10'd9, 8'h03, 8'h03)));
    table_req(3, 0, '0); table_wait();
    table_req(3, 1, '0); table_wait();
    // op 1 on group 5
    send_slice(32'h20, 0, 10'd7, 10'd100, 1, 1);
    step(20);
    table_req(0, 5, '0); table_wait();
    $display("expected %h", encode(group(10'd100, 10'd9, 8'h03, 8'h03)));
    // op 0 deactivate member 1 (9), op 2 reactivate
    send_slice(32'h20, 0, 10'd9, 10'd0, 0, 1);
    step(20);
    table_req(0, 5, '0); table_wait();
    $display("expected %h", encode(group(10'd100, 10'd9, 8'h01, 8'h03)));
    send_slice(32'h20, 0, 10'd9, 10'd0, 2, 1);
    step(20);
    table_req(0, 5, '0); table_wait();
    $display("expected %h", encode(group(10'd100, 10'd9, 8'h03, 8'h03)));
    // a disabled slot that matches is left alone
    send_slice(32'h20, 0, 10'd0, 10'd55, 1, 1);
    step(20);
    table_req(0, 5, '0); table_wait();
  endtask

  task automatic slices();
    fill(0, 64, group(10'd7, 10'd9, 8'h03, 8'h03));
    // all-zero slice alone
    send_slice(32'h0, 0, 10'd7, 10'd1, 0, 1);
    step(10);
    // one marked group
    send_slice(32'h1, 0, 10'd7, 10'd1, 0, 1);
    step(15);
    // one full slice
    send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
    step(40);
    // four slices back to back, then a fifth on a returned credit
    send_slice(32'hffffffff, 0, 10'd1, 10'd1, 1, 0);
    send_slice(32'hffffffff, 1, 10'd1, 10'd1, 1, 0);
    send_slice(32'h0, 2, 10'd1, 10'd1, 1, 0);
    send_slice(32'hffffffff, 0, 10'd1, 10'd1, 1, 1);
    step(80);
    table_req(3, 0, '0); table_wait();
  endtask

  // lookups on bank 0 at full rate while a full slice is rewritten
  task automatic held();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    table_req(3, 0, '0); table_wait();
    fork
      send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
      begin
        int delay;
        if (!$value$plusargs("delay=%d", delay)) delay = 1;
        step(delay);
        for (int i = 0; i < 60; i++) begin
          lookup_req_valid = 1; lookup_req_index = 10'(4 * (i % 8));
          @(negedge clk);
          $display("  cycle %0d bank0 entries=%b held=%b", edge_count, dut.entry_valid[0], dut.g_bank[0].u_bank.u_buffer.valid);
        end
        lookup_req_valid = 0;
      end
    join
    step(40);
    table_req(3, 0, '0); table_wait();
    table_req(3, 3, '0); table_wait();
  endtask

  // table commands while an event runs
  task automatic during();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    fork
      send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
      begin
        int delay;
        if (!$value$plusargs("delay=%d", delay)) delay = 2;
        step(delay);
        table_req(1, 4, {16'h0, group(10'd7, 10'd300, 8'h01, 8'h01)});
        table_wait();
        table_req(0, 8, '0);
        table_wait();
      end
    join
    step(40);
    table_req(0, 4, '0); table_wait();
    $display("rewritten after %h", encode(group(10'd1, 10'd300, 8'h01, 8'h01)));
    $display("table alone       %h", encode(group(10'd7, 10'd300, 8'h01, 8'h01)));
  endtask

  task automatic reset_mid();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    fork
      send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
      begin
        step(1);
        for (int i = 0; i < 12; i++) begin
          lookup_req_valid = 1; lookup_req_index = 10'(i);
          @(negedge clk);
        end
        lookup_req_valid = 0;
      end
      begin
        step(9);
        rst_n = 0;
        $display("E%0d rst_n sampled low", edge_count + 1);
        @(negedge clk);
        rst_n = 1;
        $display("E%0d rst_n sampled high", edge_count + 1);
        lookup_req_valid = 1; lookup_req_index = 3;
        slice_valid = 1; slice_bits = 1; slice_block = 0; slice_adjacency = 7; slice_replacement = 2;
        slice_op = 1; slice_last = 1;
        table_req_valid = 1; table_req_op = 3; table_req_index = 0;
        @(negedge clk);
        slice_valid = 0; table_req_valid = 0;
      end
    join
    step(30);
    for (int i = 0; i < 32; i++) begin
      table_req(0, 10'(i), '0); table_wait();
    end
    $display("old %h", encode(group(10'd7, 10'd9, 8'h03, 8'h03)));
    $display("new %h", encode(group(10'd1, 10'd9, 8'h03, 8'h03)));
  endtask

  // a slice with no credit
  task automatic overrun();
    fill(0, 160, group(10'd7, 10'd9, 8'h03, 8'h03));
    for (int i = 0; i < 5; i++) send_slice(32'hffffffff, 5'(i), 10'd7, 10'd1, 1, i == 4);
    step(100);
  endtask

  // a table request while one is outstanding
  task automatic table_overlap();
    @(negedge clk);
    table_req_valid = 1; table_req_op = 3; table_req_index = 0;
    @(negedge clk);
    table_req_valid = 1; table_req_op = 3; table_req_index = 1;
    @(negedge clk);
    table_req_valid = 0;
    step(10);
  endtask

  // the next event's slices before lane_done
  task automatic ahead();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
    send_slice(32'hffffffff, 0, 10'd1, 10'd2, 1, 1);
    step(80);
    table_req(0, 0, '0); table_wait();
    $display("expected %h", encode(group(10'd2, 10'd9, 8'h03, 8'h03)));
  endtask

  // an all-zero slice within a non-empty event, and an all-zero last slice
  task automatic mixed();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    send_slice(32'h0, 3, 10'd7, 10'd1, 1, 0);
    send_slice(32'h3, 0, 10'd7, 10'd1, 1, 0);
    send_slice(32'h0, 3, 10'd7, 10'd1, 1, 1);
    step(30);
  endtask

  task automatic dup();
    fill(0, 32, group(10'd7, 10'd9, 8'h03, 8'h03));
    begin
      logic [127:0] c = encode(group(10'd7, 10'd9, 8'h03, 8'h03));
      c[3] = ~c[3]; c[5] = ~c[5];
      table_req(2, 2, c);
      table_wait();
      c = encode(group(10'd7, 10'd9, 8'h03, 8'h03));
      c[70] = ~c[70];
      table_req(2, 3, c);
      table_wait();
    end
    send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 0);
    send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
    step(60);
    for (int i = 0; i < 4; i++) begin table_req(0, 10'(i), '0); table_wait(); end
    for (int i = 0; i < 4; i++) begin table_req(3, 10'(i), '0); table_wait(); end
    send_slice(32'h1, 0, 10'd1, 10'd5, 0, 1);
    step(20);
  endtask

  // a table write merges into a buffered rewrite entry, then rst_n
  task automatic hazard();
    fill(0, 8, group(10'd7, 10'd9, 8'h03, 8'h03));
    fork
      send_slice(32'h1, 0, 10'd7, 10'd1, 1, 1);
      begin
        step(4);
        for (int i = 0; i < 40; i++) begin
          lookup_req_valid = 1; lookup_req_index = 10'(4 * (i % 2));
          @(negedge clk);
          $display("  E%0d bank0 valid=%b table_owned=%b table_state=%0d", edge_count,
            dut.g_bank[0].u_bank.u_buffer.valid, dut.g_bank[0].u_bank.u_buffer.table_owned, dut.u_table.state);
        end
      end
      begin
        step(9);
        table_req(1, 0, {16'h0, group(10'd7, 10'd9, 8'h02, 8'h03)});
        step(14);
        rst_n = 0;
        $display("E%0d rst_n sampled low", edge_count + 1);
        @(negedge clk);
        rst_n = 1;
      end
    join
    lookup_req_valid = 0;
    step(10);
    table_req(0, 0, '0); table_wait();
    $display("before event  %h", encode(group(10'd7, 10'd9, 8'h03, 8'h03)));
    $display("event result  %h", encode(group(10'd1, 10'd9, 8'h03, 8'h03)));
    $display("table write   %h", encode(group(10'd7, 10'd9, 8'h02, 8'h03)));
  endtask

  task automatic phase();
    fill(0, 384, group(10'd7, 10'd9, 8'h03, 8'h03));
    for (int p = 0; p < 4; p++) begin
      while ((edge_count + 2) % 4 != p) @(negedge clk);
      send_slice(32'hffffffff, 5'(p), 10'd7, 10'd1, 1, 1);
      step(30);
    end
    for (int p = 0; p < 4; p++) begin
      while ((edge_count + 2) % 4 != p) @(negedge clk);
      send_slice(32'h00000001 << p, 5'(p), 10'd7, 10'd1, 1, 1);
      step(30);
    end
    for (int p = 0; p < 4; p++) begin
      step(p + 1);
      send_slice(32'h00010001, 5'(p+4), 10'd7, 10'd1, 1, 1);
      step(30);
    end
    // four full slices on consecutive edges
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      slice_valid = 1; slice_bits = '1; slice_block = 5'(8 + p); slice_op = 1; slice_last = p == 3;
      slice_adjacency = 7; slice_replacement = 1;
      $display("E%0d slice block=%0d", edge_count + 1, 8 + p);
      @(negedge clk);
    end
    slice_valid = 0; slice_last = 0;
    step(90);
  endtask

  task automatic visible();
    fill(0, 8, group(10'd7, 10'd9, 8'h03, 8'h03));
    step(5);
    fork
      begin
        step(3);
        table_req(1, 0, {16'h0, group(10'd5, 10'd9, 8'h03, 8'h03)});
        table_wait();
        step(5);
        table_req(0, 4, '0);
        table_wait();
      end
      begin
        for (int i = 0; i < 14; i++) begin
          lookup_req_valid = 1; lookup_req_index = 10'(4 * (i % 2));
          $display("E%0d lookup index %0d", edge_count + 1, lookup_req_index);
          @(negedge clk);
        end
        lookup_req_valid = 0;
      end
    join
  endtask

  task automatic twoahead();
    fill(0, 64, group(10'd7, 10'd9, 8'h03, 8'h03));
    send_slice(32'hffffffff, 0, 10'd7, 10'd1, 1, 1);
    send_slice(32'h0, 0, 10'd7, 10'd1, 1, 1);
    send_slice(32'hffffffff, 1, 10'd9, 10'd3, 0, 0);
    step(60);
    send_slice(32'h0, 1, 10'd9, 10'd3, 0, 1);
    step(30);
    table_req(0, 0, '0); table_wait();
    table_req(0, 31, '0); table_wait();
    table_req(0, 32, '0); table_wait();
    $display("op 1 alone %h", encode(group(10'd1, 10'd9, 8'h03, 8'h03)));
    $display("op 1 then 0 on 9 %h", encode(group(10'd1, 10'd9, 8'h01, 8'h03)));
  endtask

  task automatic first();
    step(10);
  endtask

endmodule
