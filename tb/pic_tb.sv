module pic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pic_pkg::*;
  import pic_ref_model_pkg::*;
  import pic_tb_pkg::*;
  import pic_tb_tests_pkg::*;

  // ports of the design

  logic         clk_core = 1'b0;
  logic         clk_evt = 1'b0;
  logic         clk_fab = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n;
  logic         rst_evt_n;
  logic         presetn;

  logic         lookup_req_valid [8];
  logic [9:0]   lookup_req_index [8];
  logic         lookup_rsp_valid [8];
  logic [111:0] lookup_rsp_entry [8];
  logic [2:0]   lookup_rsp_flags [8];

  logic [551:0] desc_in;
  logic [551:0] desc_out;

  logic         evt_valid;
  logic [31:0]  evt_data;
  logic         evt_ready;
  logic         cpl_valid;
  logic [15:0]  cpl_data;
  logic         cpl_ready;

  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  assign rst_core_n = core_reset_n;
  assign rst_evt_n = evt_reset_n;
  assign presetn = apb_reset_n;

  pic_top dut (
    .lookup0_req_valid   (lookup_req_valid[0]),
    .lookup0_req_index   (lookup_req_index[0]),
    .lookup0_rsp_valid   (lookup_rsp_valid[0]),
    .lookup0_rsp_entry   (lookup_rsp_entry[0]),
    .lookup0_rsp_flags   (lookup_rsp_flags[0]),
    .lookup1_req_valid   (lookup_req_valid[1]),
    .lookup1_req_index   (lookup_req_index[1]),
    .lookup1_rsp_valid   (lookup_rsp_valid[1]),
    .lookup1_rsp_entry   (lookup_rsp_entry[1]),
    .lookup1_rsp_flags   (lookup_rsp_flags[1]),
    .lookup2_req_valid   (lookup_req_valid[2]),
    .lookup2_req_index   (lookup_req_index[2]),
    .lookup2_rsp_valid   (lookup_rsp_valid[2]),
    .lookup2_rsp_entry   (lookup_rsp_entry[2]),
    .lookup2_rsp_flags   (lookup_rsp_flags[2]),
    .lookup3_req_valid   (lookup_req_valid[3]),
    .lookup3_req_index   (lookup_req_index[3]),
    .lookup3_rsp_valid   (lookup_rsp_valid[3]),
    .lookup3_rsp_entry   (lookup_rsp_entry[3]),
    .lookup3_rsp_flags   (lookup_rsp_flags[3]),
    .lookup4_req_valid   (lookup_req_valid[4]),
    .lookup4_req_index   (lookup_req_index[4]),
    .lookup4_rsp_valid   (lookup_rsp_valid[4]),
    .lookup4_rsp_entry   (lookup_rsp_entry[4]),
    .lookup4_rsp_flags   (lookup_rsp_flags[4]),
    .lookup5_req_valid   (lookup_req_valid[5]),
    .lookup5_req_index   (lookup_req_index[5]),
    .lookup5_rsp_valid   (lookup_rsp_valid[5]),
    .lookup5_rsp_entry   (lookup_rsp_entry[5]),
    .lookup5_rsp_flags   (lookup_rsp_flags[5]),
    .lookup6_req_valid   (lookup_req_valid[6]),
    .lookup6_req_index   (lookup_req_index[6]),
    .lookup6_rsp_valid   (lookup_rsp_valid[6]),
    .lookup6_rsp_entry   (lookup_rsp_entry[6]),
    .lookup6_rsp_flags   (lookup_rsp_flags[6]),
    .lookup7_req_valid   (lookup_req_valid[7]),
    .lookup7_req_index   (lookup_req_index[7]),
    .lookup7_rsp_valid   (lookup_rsp_valid[7]),
    .lookup7_rsp_entry   (lookup_rsp_entry[7]),
    .lookup7_rsp_flags   (lookup_rsp_flags[7]),
    .desc_in             (desc_in),
    .desc_out            (desc_out),
    .evt_valid           (evt_valid),
    .evt_data            (evt_data),
    .evt_ready           (evt_ready),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .cpl_ready           (cpl_ready),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .clk_core            (clk_core),
    .clk_evt             (clk_evt),
    .clk_fab             (clk_fab),
    .pclk                (pclk),
    .scan_clk            (scan_clk),
    .rst_core_n          (rst_core_n),
    .rst_evt_n           (rst_evt_n),
    .presetn             (presetn),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clocks

  // clk_evt is divided from the bench's own clk_core in the same process, so both rise in the same step
  initial begin
    real period_ns;
    realtime high;
    realtime low;
    bit phase;
    clk_core = 1'b0;
    clk_evt = 1'b0;
    phase = 1'b0;
    period_ns = 0.8333;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    core_period = period_ns * 1.0ns;
    high = core_period / 2.0;
    low = core_period - high;
    forever begin
      #(low);
      phase = ~phase;
      clk_evt = phase;
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #0.357ns;
    // delays that round to nothing in a simulator given no time precision would toggle the clocks at time 0
    if ($realtime == 0.0) begin
      $display("BENCH FAIL the bench's clock delays round to zero, check the time precision");
      $finish;
    end
    forever begin
      clk_fab = 1'b1;
      #0.3572ns;
      clk_fab = 1'b0;
      #0.357ns;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3ns;
    forever begin
      #5ns;
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #0.7ns;
    forever begin
      #2.5ns;
      scan_clk = 1'b1;
      #2.5ns;
      scan_clk = 1'b0;
    end
  end

  // lookup ports

  function automatic int choose_lookup(input int port);
    int index;
    if (lookup_queue[port].size() != 0) begin
      return lookup_queue[port].pop_front();
    end
    if (lookup_mode[port] == MODE_IDLE) begin
      return -1;
    end
    if (random_below(100) >= lookup_rate[port]) begin
      return -1;
    end
    if (core_cycle % lookup_period[port] < lookup_gap[port]) begin
      return -1;
    end
    // with a spread, one idle cycle follows every lookup_period to lookup_period + spread - 1 requests
    if (lookup_spread[port] != 0) begin
      if (lookup_countdown[port] == 0) begin
        lookup_countdown[port] = lookup_period[port] + random_below(lookup_spread[port]);
        return -1;
      end
      lookup_countdown[port]--;
    end
    case (lookup_mode[port])
      MODE_RANDOM: begin
        index = lookup_low[port] + random_below(lookup_high[port] - lookup_low[port] + 1);
      end
      MODE_SWEEP: begin
        index = lookup_next[port];
        lookup_next[port] = (lookup_next[port] >= lookup_high[port]) ? lookup_low[port] : lookup_next[port] + 1;
      end
      MODE_BANK: begin
        index = 4 * random_below(256) + lookup_bank[port];
      end
      // the bank that pipeline k claims first in cycle t is (k + t) mod 4, with the lane's phase unknown
      MODE_CLAIM: begin
        index = 4 * random_below(256) + int'((lookup_bank[port] + core_cycle) % 4);
      end
      default: begin
        if (lookup_list[port].size() == 0) begin
          return -1;
        end
        index = lookup_list[port][lookup_next[port] % lookup_list[port].size()];
        lookup_next[port]++;
      end
    endcase
    return index;
  endfunction

  always @(negedge clk_core) begin
    int index;
    if (running) begin
      for (int p = 0; p < 8; p++) begin
        index = choose_lookup(p);
        lookup_req_valid[p] = index >= 0;
        lookup_req_index[p] = (index >= 0) ? index[9:0] : 10'(random32());
      end
    end
  end

  // a request taken from a few cycles before a core reset until evt_ready rises again may go unanswered
  function automatic bit lookup_may_be_lost(input longint cycle);
    if (core_fall_cycle < 0 || cycle < core_fall_cycle - 2 * LOOKUP_LATENCY) begin
      return 1'b0;
    end
    return core_reset_active || cycle < ready_high_cycle;
  endfunction

  // from the third clk_evt edge after evt_ready falls until it rises again, no request may be answered
  function automatic bit lookup_forbidden(input longint cycle);
    if (ready_low_cycle < 0 || cycle < ready_low_cycle + 6) begin
      return 1'b0;
    end
    return core_reset_active || cycle < ready_high_cycle;
  endfunction

  function automatic bit engine_quiet();
    return model.outstanding.size() == 0 && !table_write_active && core_cycle > quiet_after
           && !core_reset_active && !evt_reset_active && rst_core_n === 1'b1;
  endfunction

  function automatic void lookup_unanswered(input int port, input lookup_record_t record);
    if (lookup_may_be_lost(record.cycle)) begin
      lookup_lost++;
    end else begin
      fail($sformatf("lookup %0d index %0d taken at cycle %0d got no response", port, record.group / 8,
                     record.cycle));
    end
  endfunction

  function automatic void lookup_edge(input int port);
    lookup_record_t record;
    string message;
    int group;
    if (!core_armed) begin
      return;
    end

    while (lookup_pending[port].size() != 0 && lookup_pending[port][0].cycle + LOOKUP_LATENCY < core_cycle) begin
      lookup_unanswered(port, lookup_pending[port].pop_front());
    end

    if (lookup_rsp_valid[port] === 1'b1) begin
      if (lookup_pending[port].size() == 0 || lookup_pending[port][0].cycle + LOOKUP_LATENCY != core_cycle) begin
        fail($sformatf("lookup %0d response with no request taken %0d cycles before", port, LOOKUP_LATENCY));
      end else begin
        record = lookup_pending[port].pop_front();
        group = record.group;
        lookup_responses++;
        response_cycle[port] = core_cycle;
        response_entry[port] = lookup_rsp_entry[port];
        if (lookup_forbidden(record.cycle)) begin
          fail($sformatf("lookup %0d answered a request taken at cycle %0d while the core was in reset", port,
                         record.cycle));
        end
        message = model.check_lookup(group, record.floor, lookup_rsp_entry[port], lookup_rsp_flags[port]);
        if (message != "") begin
          fail($sformatf("lookup %0d index %0d (group %0d) taken at cycle %0d: %s", port, group / 8, group,
                         record.cycle, message));
        end
        if (lookup_rsp_flags[port][FLAG_FORWARDED] === 1'b1) begin
          lookup_forwarded++;
          if (record.quiet) begin
            fail($sformatf("lookup %0d group %0d forwarded from the write buffer with no write pending", port,
                           group));
          end
        end
        if (group == watch_group && model.returned_floor[group] == model.latest_version(group)) begin
          if (lookup_rsp_flags[port][FLAG_FORWARDED] === 1'b1) begin
            watch_forwarded++;
          end else begin
            watch_direct++;
          end
        end
        model.count_lookup(port, lookup_rsp_flags[port]);
        if (port == trace_port || trace_port == TRACE_ALL) begin
          lookup_trace.push_back('{record.cycle, record.group, lookup_rsp_entry[port], lookup_rsp_flags[port]});
        end
      end
    end else if (lookup_rsp_valid[port] !== 1'b0 && started) begin
      fail($sformatf("lookup%0d_rsp_valid is %b", port, lookup_rsp_valid[port]));
    end

    if (lookup_pending[port].size() != 0 && lookup_pending[port][0].cycle + LOOKUP_LATENCY == core_cycle) begin
      lookup_unanswered(port, lookup_pending[port].pop_front());
    end

    if (lookup_req_valid[port] === 1'b1) begin
      request_cycle[port] = core_cycle;
      record.cycle = core_cycle;
      record.group = 13'(pic_ref_model::group_number(port, int'(lookup_req_index[port])));
      record.floor = model.lookup_floor(record.group);
      record.quiet = engine_quiet();
      lookup_pending[port].push_back(record);
    end
  endfunction

  // events and completions

  always @(negedge clk_evt) begin
    if (running) begin
      if (event_queue.size() != 0) begin
        evt_valid = 1'b1;
        evt_data = event_queue[0];
      end else begin
        evt_valid = 1'b0;
        evt_data = random32();
      end
      cpl_ready = random_below(100) < cpl_ready_percent;
    end
  end

  function automatic void show_completion(input logic [15:0] data);
    pic_ref_event item;
    while (model.outstanding.size() != 0) begin
      item = model.outstanding[0];
      if (item.completion === data) begin
        model.complete_event(item);
        completion_cycle[item.serial] = core_cycle;
        completed_events++;
        return;
      end
      if (item.maybe_dropped) begin
        note($sformatf("event with tag %0d was lost in the reset", item.data[31:24]));
        model.drop_event(item);
        void'(model.outstanding.pop_front());
      end else begin
        fail($sformatf("completion %h (tag %0d rejected %b uncorrectable %b leaves %0d), expected %h (tag %0d rejected %b uncorrectable %b leaves %0d)",
                       data, data[7:0], data[8], data[9], data[15:10], item.completion, item.completion[7:0],
                       item.completion[8], item.completion[9], item.completion[15:10]));
        model.complete_event(item);
        completed_events++;
        return;
      end
    end
    fail($sformatf("completion %h with no event outstanding", data));
  endfunction

  function automatic void event_edge();
    pic_ref_event item;
    evt_edge_count++;
    if (rst_evt_n === 1'b0) begin
      evt_reset_seen = 1'b1;
    end else if (evt_reset_seen && core_reset_seen && rst_evt_n === 1'b1 && rst_core_n === 1'b1) begin
      evt_armed = 1'b1;
    end
    if (!evt_armed) begin
      return;
    end

    // reset windows at the event side
    if (core_reset_active && rst_core_n === 1'b0 && evt_edge_count > core_fall_evt_edge + 4) begin
      if (evt_ready !== 1'b0) begin
        fail($sformatf("evt_ready is %b more than four clk_evt edges after rst_core_n fell", evt_ready));
      end
    end
    // evt_ready may already be low for a full event queue, so its fall is taken as late as allowed
    if (core_reset_active && rst_core_n === 1'b0 && evt_ready === 1'b0 && ready_low_cycle < 0
        && evt_edge_count > core_fall_evt_edge + 4) begin
      ready_low_cycle = core_cycle;
    end
    if (core_reset_active && rst_core_n === 1'b1) begin
      if (evt_ready === 1'b1) begin
        core_reset_active = 1'b0;
        ready_high_cycle = core_cycle;
        note($sformatf("evt_ready seen high %0d clk_evt edges after rst_core_n rose", evt_edge_count - core_rise_evt_edge));
      end else if (evt_edge_count > core_rise_evt_edge + 6 && rst_evt_n === 1'b1) begin
        fail($sformatf("evt_ready is %b more than six clk_evt edges after rst_core_n rose", evt_ready));
        core_reset_active = 1'b0;
        ready_high_cycle = core_cycle;
      end
    end
    if (evt_reset_active && rst_evt_n === 1'b0 && evt_edge_count > evt_fall_edge + 4) begin
      if (evt_ready !== 1'b0) begin
        fail($sformatf("evt_ready is %b more than four clk_evt edges after rst_evt_n fell", evt_ready));
      end
      if (cpl_valid !== 1'b0) begin
        fail($sformatf("cpl_valid is %b more than four clk_evt edges after rst_evt_n fell", cpl_valid));
      end
    end
    if (evt_reset_active && rst_evt_n === 1'b1 && evt_edge_count > evt_rise_edge + 4) begin
      if (evt_ready !== 1'b1 && !core_reset_active) begin
        fail($sformatf("evt_ready is %b more than four clk_evt edges after rst_evt_n rose", evt_ready));
      end
      evt_reset_active = 1'b0;
    end

    // completion port
    if (cpl_valid === 1'b1) begin
      if (!completion_shown) begin
        show_completion(cpl_data);
        completion_shown = 1'b1;
        completion_held = cpl_data;
      end else if (cpl_data !== completion_held) begin
        fail($sformatf("cpl_data changed from %h to %h before cpl_ready", completion_held, cpl_data));
      end
      if (cpl_ready === 1'b1) begin
        completion_shown = 1'b0;
        taken_completions++;
        if (model.outstanding.size() != 0) begin
          void'(model.outstanding.pop_front());
        end
      end
    end else if (cpl_valid === 1'b0) begin
      if (completion_shown && !evt_reset_active) begin
        fail("cpl_valid fell before cpl_ready");
      end
      completion_shown = 1'b0;
    end else if (started) begin
      fail($sformatf("cpl_valid is %b", cpl_valid));
    end

    // event port
    evt_ready_seen = evt_ready === 1'b1;
    if (evt_ready !== 1'b0 && evt_ready !== 1'b1 && started) begin
      fail($sformatf("evt_ready is %b", evt_ready));
    end
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      if (!model.event_known(evt_data)) begin
        fail($sformatf("bench error: event %h names tables the bench has not written", evt_data));
      end
      item = model.accept_event(evt_data);
      accept_cycle[item.serial] = core_cycle;
      last_accepted = item;
      accepted_events++;
      if (core_reset_active || evt_reset_active) begin
        item.maybe_dropped = 1'b1;
      end
      void'(event_queue.pop_front());
      if (model.outstanding.size() > 10) begin
        fail($sformatf("%0d events taken and not completed, more than ten", model.outstanding.size()));
      end
    end
  endfunction

  // every monitor at a clk_core edge, completions first so that a lookup taken at the same edge sees them
  always @(posedge clk_core) begin
    if (running) begin
      core_cycle++;
      if (rst_core_n === 1'b0) begin
        core_reset_seen = 1'b1;
      end else if (core_reset_seen && rst_core_n === 1'b1) begin
        core_armed = 1'b1;
      end
      if (clk_evt) begin
        event_edge();
      end
      for (int p = 0; p < 8; p++) begin
        lookup_edge(p);
      end
      if (check_outputs) begin
        check_reset_outputs();
        check_outputs = 1'b0;
      end
    end
  end

  function automatic void check_reset_outputs();
    for (int p = 0; p < 8; p++) begin
      if (lookup_rsp_valid[p] !== 1'b0) begin
        fail($sformatf("after reset lookup%0d_rsp_valid is %b", p, lookup_rsp_valid[p]));
      end
    end
    if (evt_ready !== 1'b0 && evt_ready !== 1'b1) begin
      fail($sformatf("after reset evt_ready is %b", evt_ready));
    end
    if (cpl_valid !== 1'b0) begin
      fail($sformatf("after reset cpl_valid is %b", cpl_valid));
    end
    if (pready !== 1'b0 && pready !== 1'b1) begin
      fail($sformatf("after reset pready is %b", pready));
    end
    if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
      fail($sformatf("after reset pslverr is %b", pslverr));
    end
  endfunction

  // descriptor bus

  always @(negedge clk_fab) begin
    if (running) begin
      if (desc_random) begin
        desc_in = random_desc();
      end else begin
        desc_in = desc_value;
      end
    end
  end

  always @(posedge clk_fab) begin
    if (running) begin
      fab_cycle++;
      desc_seen.push_back(desc_in);
      // the first edges of a new marker are cleared here and not by the tests, because a value that a class
      // method writes and reads back across a wait was seen stale in the simulator
      if (desc_marker !== desc_marker_seen) begin
        desc_marker_seen = desc_marker;
        desc_marker_in = -1;
        desc_marker_out = -1;
      end
      if (desc_in === desc_marker && desc_marker_in < 0) begin
        desc_marker_in = fab_cycle;
      end
      if (desc_out === desc_marker && desc_marker_out < 0) begin
        desc_marker_out = fab_cycle;
      end
      if (desc_seen.size() > DESC_LATENCY + 1) begin
        void'(desc_seen.pop_front());
      end
      if (fab_cycle > DESC_LATENCY + 1 && desc_out !== desc_seen[0]) begin
        fail($sformatf("desc_out differs from desc_in of %0d clk_fab cycles before", DESC_LATENCY));
      end
    end
  end

  // apb

  always @(posedge pclk) begin
    if (running) begin
      pclk_cycle++;
      if (presetn === 1'b0) begin
        apb_reset_seen = 1'b1;
      end else if (apb_reset_seen && presetn === 1'b1) begin
        apb_armed = 1'b1;
      end
    end
    if (running && apb_armed) begin
      if (pready !== 1'b0 && pready !== 1'b1 && started) begin
        fail($sformatf("pready is %b", pready));
      end
      if (apb_reset_active && presetn === 1'b0 && pclk_cycle > apb_fall_edge + 3 && pready !== 1'b0) begin
        fail($sformatf("pready is %b more than three pclk edges after presetn fell", pready));
      end
    end
  end

  // one process runs every transfer and table command, so that the tests hold no copy of the handshake.
  // Outputs are taken at the falling edge before the rising edge that ends the access, where they are settled.
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    logic ready;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    forever begin
      ready = pready;
      read_data = prdata;
      error = pslverr;
      @(posedge pclk);
      if (ready === 1'b1 || waited > 2000) begin
        break;
      end
      waited++;
      @(negedge pclk);
    end
    if (waited > 2000) begin
      fail($sformatf("APB access to %h never ended, pready %b", address, ready));
    end
    psel <= 1'b0;
    penable <= 1'b0;
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("pslverr is %b on an access to %h", error, address));
    end
  endtask

  initial begin
    apb_request_t request;
    logic [31:0] value;
    logic error;
    int polls;
    forever begin
      wait (apb_issued != apb_served);
      request = apb_requests[0];
      case (request.kind)
        KIND_ACCESS: begin
          bus_transfer(request.write, request.address, request.data, value, error);
          request.data = value;
          request.error = error;
        end
        KIND_DATA: begin
          request.error = 1'b0;
          for (int w = 0; w < 8; w++) begin
            if (w < request.count && (!data_shadow_valid[w] || data_shadow[w] !== request.words[32*w +: 32])) begin
              bus_transfer(1'b1, REG_DATA + 12'(4 * w), request.words[32*w +: 32], value, error);
              request.error = request.error | error;
              data_shadow[w] = request.words[32*w +: 32];
              data_shadow_valid[w] = 1'b1;
            end
          end
        end
        KIND_START: begin
          bus_transfer(1'b1, REG_COMMAND, request.command, value, error);
          request.error = error;
          command_count++;
          if (!request.command[2]) begin
            for (int w = 0; w < 8; w++) begin
              data_shadow_valid[w] = 1'b0;
            end
          end
          if (request.command[2]) begin
            table_write_active = 1'b1;
          end
        end
        KIND_WAIT: begin
          polls = 0;
          forever begin
            bus_transfer(1'b0, REG_STATUS, 32'h0, value, error);
            if (value[STATUS_BUSY] !== 1'b1 || polls > 3000) begin
              break;
            end
            polls++;
          end
          if (polls > 3000) begin
            fail("table command still busy after 3000 polls");
          end
          request.data = value;
          request.error = error;
          table_write_active = 1'b0;
          quiet_after = core_cycle + 16;
        end
        // a COMMAND write with rst_core_n rising or falling in its access phase
        KIND_RELEASE, KIND_RESET: begin
          @(negedge pclk);
          psel = 1'b1;
          penable = 1'b0;
          pwrite = 1'b1;
          paddr = REG_COMMAND;
          pwdata = request.command;
          @(posedge pclk);
          @(negedge pclk);
          penable = 1'b1;
          #2ns;
          if (request.kind == KIND_RELEASE) begin
            core_reset_n = 1'b1;
            core_rise_evt_edge = evt_edge_count;
          end else begin
            core_reset_fall();
            table_write_active = request.command[2];
          end
          #2.9ns;
          request.data = {31'h0, pready};
          request.error = pslverr;
          @(posedge pclk);
          psel <= 1'b0;
          penable <= 1'b0;
        end
        default: begin
          request.error = 1'b0;
          for (int w = 0; w < 8; w++) begin
            if (w < request.count) begin
              bus_transfer(1'b0, REG_DATA + 12'(4 * w), 32'h0, value, error);
              request.words[32*w +: 32] = value;
              request.error = request.error | error;
            end
          end
        end
      endcase
      apb_results.push_back(request);
      void'(apb_requests.pop_front());
      apb_served++;
    end
  end

  initial begin
    longint seed;
    pic_tb_tests tests;
    running = 1'b0;
    started = 1'b0;
    failures = 0;
    check_outputs = 1'b0;
    apb_issued = 0;
    apb_served = 0;
    core_reset_n = 1'b0;
    evt_reset_n = 1'b0;
    apb_reset_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      lookup_req_valid[p] = 1'b0;
      lookup_req_index[p] = '0;
    end
    desc_in = '0;
    desc_marker = '0;
    desc_marker_seen = '0;
    desc_marker_in = -1;
    desc_marker_out = -1;
    evt_valid = 1'b0;
    evt_data = '0;
    cpl_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    tests = new();
    tests.run_test();
  end

  initial begin
    longint limit_us;
    limit_us = 600;
    if ($value$plusargs("watchdog_us=%d", limit_us)) begin
    end
    #(limit_us * 1us);
    $display("BENCH FAIL watchdog: %s still running after %0d us of simulated time", test_name, limit_us);
    $finish;
  end

endmodule
