`timescale 1ns/1ps

// Self-checking top-level testbench of the page-migration unit
module pmu_tb;
  import pmu_model_pkg::*;
  import pmu_bench_pkg::*;

  bench_context bench;
  realtime core_fall_time;
  realtime ring_fall_time;
  longint trace_from;
  longint trace_to;

  // Clocks and resets
  real core_period;
  real ring_period;
  real ring_phase;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  // Ports
  logic l2_req_valid;
  logic l2_req_ready;
  logic [63:0] l2_req_data;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [63:0] l2_rsp_data;
  logic snoop_req_valid;
  logic snoop_req_ready;
  logic [63:0] snoop_req_data;
  logic snoop_rsp_valid;
  logic snoop_rsp_ready;
  logic [31:0] snoop_rsp_data;
  logic drain_cmd_valid;
  logic drain_cmd_ready;
  logic [63:0] drain_cmd_data;
  logic drain_ack_valid;
  logic drain_ack_ready;
  logic [15:0] drain_ack_data;
  logic copy_cmd_valid;
  logic copy_cmd_ready;
  logic [63:0] copy_cmd_data;
  logic copy_cpl_valid;
  logic copy_cpl_ready;
  logic [31:0] copy_cpl_data;
  logic ring_in_valid;
  logic ring_in_ready;
  logic ring_in_frame;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic ring_out_frame;
  logic [15:0] ring_out_data;
  logic scan_enable;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  pmu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_data(l2_req_data),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_data(l2_rsp_data),
    .snoop_req_valid(snoop_req_valid),
    .snoop_req_ready(snoop_req_ready),
    .snoop_req_data(snoop_req_data),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_ready(snoop_rsp_ready),
    .snoop_rsp_data(snoop_rsp_data),
    .drain_cmd_valid(drain_cmd_valid),
    .drain_cmd_ready(drain_cmd_ready),
    .drain_cmd_data(drain_cmd_data),
    .drain_ack_valid(drain_ack_valid),
    .drain_ack_ready(drain_ack_ready),
    .drain_ack_data(drain_ack_data),
    .copy_cmd_valid(copy_cmd_valid),
    .copy_cmd_ready(copy_cmd_ready),
    .copy_cmd_data(copy_cmd_data),
    .copy_cpl_valid(copy_cpl_valid),
    .copy_cpl_ready(copy_cpl_ready),
    .copy_cpl_data(copy_cpl_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  longint seed;

  // Core clock edge: monitors, scoreboard and neighbours
  always @(posedge core_clk) if (bench != null) begin
    bit l2_request_transfer;
    bit snoop_request_transfer;
    bit l2_response_transfer;
    bit snoop_response_transfer;
    bit drain_transfer;
    bit ack_transfer;
    bit copy_transfer;
    bit completion_transfer;
    bench.cycle = bench.cycle + 1;

    l2_request_transfer = l2_req_valid && l2_req_ready;
    snoop_request_transfer = snoop_req_valid && snoop_req_ready;
    l2_response_transfer = l2_rsp_valid && l2_rsp_ready;
    snoop_response_transfer = snoop_rsp_valid && snoop_rsp_ready;
    drain_transfer = drain_cmd_valid && drain_cmd_ready;
    ack_transfer = drain_ack_valid && drain_ack_ready;
    copy_transfer = copy_cmd_valid && copy_cmd_ready;
    completion_transfer = copy_cpl_valid && copy_cpl_ready;

    // Reset rules
    // an edge in the very instant of the reset fall is left out
    if (bench.armed && !core_rst_n && $realtime - core_fall_time > 0.002) begin
      bench.check(!(l2_request_transfer || snoop_request_transfer || l2_response_transfer || snoop_response_transfer ||
              drain_transfer || ack_transfer || copy_transfer || completion_transfer),
            "a core handshake completed while core_rst_n was low");
      bench.check(l2_req_ready === 1'b0 && snoop_req_ready === 1'b0 && drain_ack_ready === 1'b0 &&
            copy_cpl_ready === 1'b0 && l2_rsp_valid === 1'b0 && snoop_rsp_valid === 1'b0 &&
            drain_cmd_valid === 1'b0 && copy_cmd_valid === 1'b0,
            "a core ready or valid output is not low during core reset");
    end

    if (bench.armed && core_rst_n && bench.core_waiting_ready) begin
      bit any_ready;
      any_ready = l2_req_ready || snoop_req_ready || drain_ack_ready || copy_cpl_ready;
      if (any_ready && bench.cycle - bench.core_rise_cycle <= 256)
        bench.fail($sformatf("a core ready is high %0d cycles after the reset rose, before the 256-cycle table clear",
                       bench.cycle - bench.core_rise_cycle));
      if (l2_req_ready && !bench.l2_ready_seen) begin
        bench.l2_ready_seen = 1;
        bench.first_l2_ready_cycle = bench.cycle;
      end
      if (snoop_req_ready && !bench.snoop_ready_seen) begin
        bench.snoop_ready_seen = 1;
        bench.first_snoop_ready_cycle = bench.cycle;
      end
      if (drain_ack_ready && bench.first_ack_ready_cycle < 0)
        bench.first_ack_ready_cycle = bench.cycle;
      if (copy_cpl_ready && bench.first_completion_ready_cycle < 0)
        bench.first_completion_ready_cycle = bench.cycle;
      if (any_ready && !bench.core_ready_seen) begin
        bench.core_ready_seen = 1;
        if (bench.busy_to.size() > 0)
          bench.busy_to[bench.busy_to.size() - 1] = bench.cycle;
        if (bench.trace)
          $display("trace %0d: core ready after the reset that rose at %0d", bench.cycle, bench.core_rise_cycle);
      end
      if (bench.l2_ready_seen && bench.snoop_ready_seen && bench.first_ack_ready_cycle >= 0 && bench.first_completion_ready_cycle >= 0)
        bench.core_waiting_ready = 0;
      else if (bench.cycle - bench.core_rise_cycle > 301) begin
        bench.fail("core ready outputs not all high within 300 cycles of the reset rising");
        bench.core_waiting_ready = 0;
      end
    end else if (bench.armed && core_rst_n && bench.core_reset_seen && bench.core_ready_seen) begin
      bench.check(drain_ack_ready === 1'b1 && copy_cpl_ready === 1'b1,
            "drain_ack_ready or copy_cpl_ready low while the core is out of reset");
    end

    // Held outputs
    if (bench.armed && core_rst_n) begin
      if (bench.l2_rsp_previous_valid && !bench.l2_rsp_previous_ready)
        bench.check(l2_rsp_valid === 1'b1 && l2_rsp_data === bench.l2_rsp_previous_data,
              "l2_rsp_valid or data changed before the transfer");
      if (bench.snoop_rsp_previous_valid && !bench.snoop_rsp_previous_ready)
        bench.check(snoop_rsp_valid === 1'b1 && snoop_rsp_data === bench.snoop_rsp_previous_data,
              "snoop_rsp_valid or data changed before the transfer");
      if (bench.drain_previous_valid && !bench.drain_previous_ready)
        bench.check(drain_cmd_valid === 1'b1 && drain_cmd_data === bench.drain_previous_data,
              "drain_cmd_valid or data changed before the transfer");
      if (bench.copy_previous_valid && !bench.copy_previous_ready)
        bench.check(copy_cmd_valid === 1'b1 && copy_cmd_data === bench.copy_previous_data,
              "copy_cmd_valid or data changed before the transfer");
    end
    bench.l2_rsp_previous_valid = core_rst_n && l2_rsp_valid;
    bench.l2_rsp_previous_ready = l2_rsp_ready;
    bench.l2_rsp_previous_data = l2_rsp_data;
    bench.snoop_rsp_previous_valid = core_rst_n && snoop_rsp_valid;
    bench.snoop_rsp_previous_ready = snoop_rsp_ready;
    bench.snoop_rsp_previous_data = snoop_rsp_data;
    bench.drain_previous_valid = core_rst_n && drain_cmd_valid;
    bench.drain_previous_ready = drain_cmd_ready;
    bench.drain_previous_data = drain_cmd_data;
    bench.copy_previous_valid = core_rst_n && copy_cmd_valid;
    bench.copy_previous_ready = copy_cmd_ready;
    bench.copy_previous_data = copy_cmd_data;

    if (bench.armed && core_rst_n) begin
      // Request readies: four unanswered requests close an input, and a bank conflict closes both for a cycle
      if (bench.l2_outstanding.size() >= 4)
        bench.check(!l2_req_ready, $sformatf("l2_req_ready high with %0d lookups unanswered",
                                             bench.l2_outstanding.size()));
      if (bench.snoop_outstanding.size() >= 4)
        bench.check(!snoop_req_ready, $sformatf("snoop_req_ready high with %0d snoops unanswered",
                                                bench.snoop_outstanding.size()));
      if (bench.conflict_edge >= 0 && !l2_req_ready && !snoop_req_ready)
        bench.conflict_edge = -1;
      if (bench.conflict_edge >= 0 && bench.cycle > bench.conflict_edge + 6) begin
        bench.fail($sformatf("lookup and snoop accepted together for one table bank at cycle %0d, and the request readies were not both low in a cycle after",
                             bench.conflict_edge));
        bench.conflict_edge = -1;
      end
      // only with the responses never stalled, since a stalled response holds its request back from the bank
      if (l2_request_transfer && snoop_request_transfer && bench.conflict_edge < 0 &&
          bank_of(l2_req_data[41:12]) == bank_of(snoop_req_data[41:12]) &&
          bench.ready_mode[PORT_L2_RESPONSE] == READY_ALWAYS && bench.ready_mode[PORT_SNOOP_RESPONSE] == READY_ALWAYS)
        bench.conflict_edge = bench.cycle;

      // Response stalls, counted for the latency
      if (l2_rsp_valid && !l2_rsp_ready)
        bench.l2_stalls++;
      if (snoop_rsp_valid && !snoop_rsp_ready)
        bench.snoop_stalls++;

      // Requests
      if (l2_request_transfer) begin
        if (!bench.l2_presenting) begin
          bench.fail("l2 request transferred with no request presented");
        end else begin
          bench.l2_current.accepted_at = bench.cycle;
          bench.l2_current.stall_base = bench.l2_stalls;
          bench.l2_current.accepted = 1;
          bench.l2_outstanding.push_back(bench.l2_current);
          bench.l2_presenting = 0;
          if (bench.first_l2_accept_cycle < 0)
            bench.first_l2_accept_cycle = bench.cycle;
          bench.l2_accepted_total++;
        end
      end
      if (snoop_request_transfer) begin
        if (!bench.snoop_presenting) begin
          bench.fail("snoop request transferred with no request presented");
        end else begin
          bench.snoop_current.accepted_at = bench.cycle;
          bench.snoop_current.stall_base = bench.snoop_stalls;
          bench.snoop_current.accepted = 1;
          bench.snoop_outstanding.push_back(bench.snoop_current);
          bench.snoop_presenting = 0;
          if (bench.first_snoop_accept_cycle < 0)
            bench.first_snoop_accept_cycle = bench.cycle;
          bench.snoop_accepted_total++;
        end
      end
      if (bench.trace && bench.measuring && (l2_req_valid && !l2_req_ready || snoop_req_valid && !snoop_req_ready || !l2_req_valid ||
                                 !snoop_req_valid) || bench.trace && bench.cycle >= trace_from && bench.cycle <= trace_to)
        $display("trace %0d: l2 valid %b ready %b bank %0d, snoop valid %b ready %b bank %0d", bench.cycle, l2_req_valid,
                 l2_req_ready, bank_of(l2_req_data[41:12]), snoop_req_valid, snoop_req_ready,
                 bank_of(snoop_req_data[41:12]));
      if (bench.measuring) begin
        bench.window_cycles++;
        if (l2_request_transfer)
          bench.window_l2++;
        if (snoop_request_transfer)
          bench.window_snoop++;
      end

      // Responses
      if (l2_response_transfer) begin
        if (bench.l2_outstanding.size() == 0) begin
          bench.fail("lookup response with no request outstanding");
        end else begin
          request_item item;
          item = bench.l2_outstanding.pop_front();
          item.responded_at = bench.cycle;
          item.response = l2_rsp_data;
          item.latency = int'(bench.cycle - item.accepted_at - (bench.l2_stalls - item.stall_base));
          item.done = 1;
          if (item.latency > bench.worst_lookup)
            bench.worst_lookup = item.latency;
          bench.check(item.latency <= 5, $sformatf("lookup id %h latency %0d cycles, above 5", item.id, item.latency));
          bench.lookup_checks.push_back(item);
        end
      end
      if (snoop_response_transfer) begin
        if (bench.snoop_outstanding.size() == 0) begin
          bench.fail("snoop response with no snoop outstanding");
        end else begin
          request_item item;
          item = bench.snoop_outstanding.pop_front();
          item.responded_at = bench.cycle;
          item.response = {32'b0, snoop_rsp_data};
          item.latency = int'(bench.cycle - item.accepted_at - (bench.snoop_stalls - item.stall_base));
          item.done = 1;
          if (item.latency > bench.worst_snoop)
            bench.worst_snoop = item.latency;
          bench.check(item.latency <= 5, $sformatf("snoop id %h latency %0d cycles, above 5", item.id, item.latency));
          bench.model.snoop_response(item, bench.cycle);
        end
      end

      // Drain commands and the drain time
      if (drain_cmd_valid) begin
        if (!bench.drain_seen)
          bench.model.drain_presented(drain_cmd_data, bench.cycle);
        bench.drain_seen = !drain_transfer;
      end else begin
        bench.drain_seen = 0;
      end
      if (bench.drain_in_progress && !(drain_cmd_ready && l2_rsp_ready))
        bench.drain_clean = 0;
      if (drain_transfer) begin
        int line;
        line = drain_cmd_data[34:30];
        if (bench.trace && drain_cmd_data[34:30] == 0)
          $display("trace %0d: drain page %h entry %0d generation %0d", bench.cycle, drain_cmd_data[29:0],
                   drain_cmd_data[39:35], drain_cmd_data[40]);
        bench.model.drain_transferred(drain_cmd_data, bench.cycle);
        bench.schedule_ack(drain_cmd_data);
        if (line == 0) begin
          bench.drain_first_edge = bench.cycle;
          bench.drain_clean = l2_rsp_ready;
          bench.drain_in_progress = 1;
        end
        if (line == LINES - 1 && bench.drain_in_progress) begin
          int cycles;
          cycles = int'(bench.cycle - bench.drain_first_edge + 1);
          bench.drain_in_progress = 0;
          if (bench.drain_clean) begin
            bench.drained_clean_pages++;
            if (cycles > bench.worst_drain)
              bench.worst_drain = cycles;
            bench.check(cycles <= 32, $sformatf("page %h drained in %0d cycles with both readies high",
                                          drain_cmd_data[29:0], cycles));
          end
        end
      end

      // Copy commands
      if (copy_cmd_valid) begin
        if (!bench.copy_seen)
          bench.model.copy_presented(copy_cmd_data, bench.cycle);
        bench.copy_seen = !copy_transfer;
      end else begin
        bench.copy_seen = 0;
      end
      if (copy_transfer) begin
        if (bench.trace)
          $display("trace %0d: copy page %h entry %0d", bench.cycle, copy_cmd_data[29:0], copy_cmd_data[34:30]);
        bench.model.copy_transferred(copy_cmd_data, bench.cycle);
        bench.schedule_completion(copy_cmd_data);
      end

      // Returns from the neighbours
      if (ack_transfer) begin
        if (bench.ack_presenting)
          bench.model.ack_transferred(bench.ack_presented, bench.cycle);
        else
          bench.model.ack_transferred(drain_ack_data, bench.cycle);
        if (bench.bogus_ack_cycle == 0)
          bench.bogus_ack_cycle = bench.cycle;
        bench.ack_presenting = 0;
      end
      if (completion_transfer && bench.trace)
        $display("trace %0d: completion %h", bench.cycle, copy_cpl_data);
      if (completion_transfer) begin
        if (bench.completion_presenting)
          bench.model.completion_transferred(bench.completion_presented, bench.cycle);
        else
          bench.model.completion_transferred(copy_cpl_data, bench.cycle);
        if (bench.bogus_completion_cycle == 0)
          bench.bogus_completion_cycle = bench.cycle;
        bench.completion_presenting = 0;
      end

      // Lookups wait for every snoop accepted before their response
      while (bench.lookup_checks.size() > 0 &&
             (bench.snoop_outstanding.size() == 0 || bench.snoop_outstanding[0].accepted_at > bench.lookup_checks[0].responded_at))
        bench.model.lookup_response(bench.lookup_checks.pop_front(), bench.cycle);
      begin
        longint horizon;
        horizon = FOREVER;
        if (bench.lookup_checks.size() > 0)
          horizon = bench.lookup_checks[0].accepted_at;
        if (bench.l2_outstanding.size() > 0)
          horizon = min2(horizon, bench.l2_outstanding[0].accepted_at);
        bench.model.verify_allocations(horizon, bench.cycle);
      end
    end

    // Drive the request ports
    if (!core_rst_n && !bench.hold_in_reset) begin
      l2_req_valid <= 0;
      snoop_req_valid <= 0;
      bench.l2_presenting = 0;
      bench.snoop_presenting = 0;
    end else begin
      if (!bench.l2_presenting && bench.l2_send.size() > 0 && !bench.chance(bench.l2_gap_percent)) begin
        bench.l2_current = bench.l2_send.pop_front();
        bench.l2_presenting = 1;
      end
      l2_req_valid <= bench.l2_presenting;
      if (bench.l2_presenting)
        l2_req_data <= bench.l2_current.data;
      if (!bench.snoop_presenting && bench.snoop_send.size() > 0 && !bench.chance(bench.snoop_gap_percent)) begin
        bench.snoop_current = bench.snoop_send.pop_front();
        bench.snoop_presenting = 1;
      end
      snoop_req_valid <= bench.snoop_presenting;
      if (bench.snoop_presenting)
        snoop_req_data <= bench.snoop_current.data;
    end

    // Drive the returns
    if (!core_rst_n) begin
      bench.ack_presenting = 0;
      bench.completion_presenting = 0;
      drain_ack_valid <= bench.hold_in_reset;
      drain_ack_data <= 16'(bench.random32());
      copy_cpl_valid <= bench.hold_in_reset;
      copy_cpl_data <= bench.random32();
    end else begin
      if (!bench.ack_presenting) begin
        return_item item;
        item = bench.pick_due(bench.ack_pending, 1);
        while (item != null && !item.legal && (bench.model.ack_ambiguous(item.data[4:0], item.data[9:5], item.data[10]) ||
                                               bench.too_late(item, item.data[9:5])))
          item = bench.pick_due(bench.ack_pending, 1);
        if (item != null) begin
          bench.ack_presenting = 1;
          bench.ack_presented = item.data[15:0];
        end
      end
      drain_ack_valid <= bench.ack_presenting;
      drain_ack_data <= bench.ack_presenting ? bench.ack_presented : 16'(bench.random32());
      if (!bench.completion_presenting) begin
        return_item item;
        item = bench.pick_due(bench.completion_pending, 0);
        while (item != null && !item.legal && !item.forced &&
               (bench.model.completion_ambiguous(item.data[28:24], item.data[29]) || bench.too_late(item, item.data[28:24])))
          item = bench.pick_due(bench.completion_pending, 0);
        if (item != null) begin
          bench.completion_presenting = 1;
          bench.completion_presented = item.data;
        end
      end
      copy_cpl_valid <= bench.completion_presenting;
      copy_cpl_data <= bench.completion_presenting ? bench.completion_presented : bench.random32();
    end

    l2_rsp_ready <= bench.next_ready(PORT_L2_RESPONSE);
    snoop_rsp_ready <= bench.next_ready(PORT_SNOOP_RESPONSE);
    drain_cmd_ready <= bench.next_ready(PORT_DRAIN);
    copy_cmd_ready <= bench.next_ready(PORT_COPY);
  end

  // Core reset: the neighbours on core_clk are reset with it
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    if (bench != null && bench.armed) begin
      bench.core_reset_seen = 1;
      bench.busy_from.push_back(bench.cycle);
      if (bench.trace)
        $display("trace %0d: core reset falls", bench.cycle);
      bench.busy_to.push_back(FOREVER);
      bench.model.reset_core();
      bench.l2_outstanding.delete();
      bench.snoop_outstanding.delete();
      bench.lookup_checks.delete();
      bench.ack_pending.delete();
      bench.completion_pending.delete();
      bench.ack_presenting = 0;
      bench.completion_presenting = 0;
      bench.drain_seen = 0;
      bench.copy_seen = 0;
      bench.drain_in_progress = 0;
      bench.l2_rsp_previous_valid = 0;
      bench.drain_previous_valid = 0;
      bench.snoop_rsp_previous_valid = 0;
      bench.copy_previous_valid = 0;
      bench.core_waiting_ready = 0;
      bench.core_ready_seen = 0;
      bench.conflict_edge = -1;
      bench.threshold_uncertain = 0;
      bench.control_uncertain = 0;
      if (!bench.hold_in_reset) begin
        bench.l2_presenting = 0;
        bench.snoop_presenting = 0;
      end
      #0.001;
      bench.check(l2_req_ready === 1'b0 && snoop_req_ready === 1'b0 && drain_ack_ready === 1'b0 &&
            copy_cpl_ready === 1'b0 && l2_rsp_valid === 1'b0 && snoop_rsp_valid === 1'b0 &&
            drain_cmd_valid === 1'b0 && copy_cmd_valid === 1'b0,
            $sformatf("core outputs did not fall with core_rst_n: readies %b %b %b %b, valids %b %b %b %b", l2_req_ready,
                      snoop_req_ready, drain_ack_ready, copy_cpl_ready, l2_rsp_valid, snoop_rsp_valid, drain_cmd_valid,
                      copy_cmd_valid));
    end
  end

  always @(posedge core_rst_n) if (bench != null) begin
    if (bench.armed) begin
      bench.core_rise_cycle = bench.cycle;
      bench.core_waiting_ready = 1;
      bench.core_ready_seen = 0;
      bench.l2_ready_seen = 0;
      bench.snoop_ready_seen = 0;
      bench.first_ack_ready_cycle = -1;
      bench.first_completion_ready_cycle = -1;
      bench.first_l2_accept_cycle = -1;
      bench.first_snoop_accept_cycle = -1;
    end
  end

  // Ring clock edge: ring master and ring monitor
  always @(posedge ring_clk) if (bench != null) begin
    bit in_transfer;
    bit out_transfer;
    bench.ring_cycle = bench.ring_cycle + 1;
    in_transfer = ring_in_valid && ring_in_ready;
    out_transfer = ring_out_valid && ring_out_ready;

    if (bench.armed && !ring_rst_n && $realtime - ring_fall_time > 0.002) begin
      bench.check(!in_transfer && !out_transfer, "a ring handshake completed while ring_rst_n was low");
      bench.check(ring_in_ready === 1'b0 && ring_out_valid === 1'b0, "ring_in_ready or ring_out_valid high during ring reset");
    end

    if (bench.armed && ring_rst_n && bench.ring_waiting_ready) begin
      bench.ring_cycles_since_rise++;
      if (ring_in_ready) begin
        bench.ring_waiting_ready = 0;
        bench.ring_first_ready_cycle = bench.ring_cycle;
      end else if (bench.ring_cycles_since_rise >= 5) begin
        bench.fail("ring_in_ready not high within four ring cycles of ring_rst_n rising");
        bench.ring_waiting_ready = 0;
      end
    end

    if (bench.armed && ring_rst_n) begin
      if (bench.ring_previous_valid && !bench.ring_previous_ready)
        bench.check(ring_out_valid === 1'b1 && {ring_out_frame, ring_out_data} === bench.ring_previous_flit,
              "ring_out_valid or flit changed before the transfer");

      // Flits into the node
      if (in_transfer) begin
        if (!bench.ring_presenting) begin
          bench.fail("ring flit transferred with none presented");
        end else begin
          if (bench.ring_flit_index == 0) begin
            if (bench.ring_current == bench.ring_probe)
              bench.ring_probe_cycle = bench.ring_cycle;
            bench.ring_current.header_cycle = bench.cycle;
            bench.ring_expected.push_back(bench.ring_current);
          end
          bench.ring_flit_index++;
          bench.ring_presenting = 0;
          if (bench.ring_flit_index == bench.ring_current.flits.size()) begin
            bench.ring_current = null;
            bench.ring_flit_index = 0;
          end
        end
      end

      // Flits out of the node
      if (out_transfer) begin
        bench.check(ring_out_frame == (bench.ring_received.size() == 0), "ring_out_frame not on the first flit of a packet only");
        bench.ring_received.push_back(ring_out_data);
        if (bench.ring_received.size() == bench.ring_packet_length(bench.ring_received[0])) begin
          ring_packet packet;
          if (bench.ring_expected.size() == 0) begin
            bench.fail($sformatf("ring packet %h left with none expected", bench.ring_received[0]));
          end else begin
            packet = bench.ring_expected.pop_front();
            if (packet.consumed) begin
              bit [15:0] header;
              header = bench.ring_received[0];
              packet.error = header[13];
              packet.read_data = {bench.ring_received[2], bench.ring_received[1]};
              packet.response_cycle = bench.cycle;
              bench.check(header[15:14] == packet.kind + 2 && header[12:7] == 0 && header[6:0] == packet.address,
                    $sformatf("ring response header %h to a request for register %h of type %0d", header,
                              packet.address, packet.kind));
              if (packet.kind == RING_WRITE || packet.error)
                bench.check(packet.read_data == 0, $sformatf("ring response to register %h carries data %h", packet.address,
                                                       packet.read_data));
            end else begin
              bit same;
              same = bench.ring_received.size() == packet.expected.size();
              for (int k = 0; k < bench.ring_received.size() && same; k++)
                same = bench.ring_received[k] == packet.expected[k];
              bench.check(same, $sformatf("forwarded ring packet %h left as %h", packet.expected[0], bench.ring_received[0]));
            end
            packet.done = 1;
          end
          bench.ring_received.delete();
        end
      end
    end
    bench.ring_previous_valid = ring_rst_n && ring_out_valid;
    bench.ring_previous_ready = ring_out_ready;
    bench.ring_previous_flit = {ring_out_frame, ring_out_data};

    // Drive the ring input
    if (!ring_rst_n && !bench.ring_hold_in_reset) begin
      ring_in_valid <= 0;
      bench.ring_presenting = 0;
    end else begin
      if (!bench.ring_presenting) begin
        if (bench.ring_current == null && bench.ring_send.size() > 0) begin
          bench.ring_current = bench.ring_send.pop_front();
          bench.ring_flit_index = 0;
        end
        if (bench.ring_current != null && !bench.chance(bench.ring_gap_percent, 1))
          bench.ring_presenting = 1;
      end
      ring_in_valid <= bench.ring_presenting;
      if (bench.ring_presenting) begin
        ring_in_frame <= bench.ring_flit_index == 0;
        ring_in_data <= bench.ring_current.flits[bench.ring_flit_index];
      end else begin
        ring_in_frame <= bench.random32(1) % 2;
        ring_in_data <= 16'(bench.random32(1));
      end
    end
    ring_out_ready <= bench.next_ready(PORT_RING_OUT);
  end

  // Ring reset: the ring master loses every access in flight
  always @(negedge ring_rst_n) begin
    ring_fall_time = $realtime;
    if (bench != null && bench.armed) begin
      foreach (bench.ring_expected[k])
        bench.ring_expected[k].lost = 1;
      foreach (bench.ring_send[k])
        bench.ring_send[k].lost = 1;
      if (bench.ring_current != null && !bench.ring_hold_in_reset)
        bench.ring_current.lost = 1;
      bench.ring_expected.delete();
      bench.ring_send.delete();
      bench.ring_received.delete();
      bench.ring_previous_valid = 0;
      bench.ring_waiting_ready = 1;
      bench.ring_cycles_since_rise = 0;
      if (bench.ring_current != null)
        bench.ring_current.lost = 1;
      bench.ring_current = null;
      bench.ring_presenting = 0;
      bench.ring_flit_index = 0;
      // a read waits at the input through the reset and must go in the first cycle ready is high
      if (bench.ring_hold_in_reset) begin
        bench.ring_probe = bench.ring_request(RING_READ, REG_IDENTITY, 0, 0);
        bench.ring_probe_cycle = -1;
        bench.ring_current = bench.ring_probe;
        bench.ring_presenting = 1;
      end
      #0.001;
      bench.check(ring_in_ready === 1'b0 && ring_out_valid === 1'b0,
                  $sformatf("ring_in_ready %b and ring_out_valid %b did not fall with ring_rst_n", ring_in_ready,
                            ring_out_valid));
      if (bench.trace && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        $display("trace: ring reset fell at %0.3f ns", $realtime - 0.001);
    end
  end

  // Waiting helpers
  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_tick(int cycles = 1);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_done(request_item item, int limit = 2000);
    int waited;
    waited = 0;
    while (!item.done && waited < limit) begin
      tick();
      waited++;
    end
    if (!item.done)
      bench.fail($sformatf("request id %h for page %h got no response in %0d cycles", item.id, item.page, limit));
  endtask

  task automatic wait_core_ready(int limit = 400);
    int waited;
    waited = 0;
    while (!(core_rst_n && bench.core_ready_seen && !bench.core_waiting_ready) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench.fail("core did not come out of reset");
  endtask

  task automatic wait_ring_ready();
    int waited;
    waited = 0;
    while (!(ring_rst_n && !bench.ring_waiting_ready) && waited < 20) begin
      ring_tick();
      waited++;
    end
  endtask

  function automatic bit migrations_idle(int held);
    int waiting;
    waiting = 0;
    foreach (bench.completion_pending[k])
      if (bench.completion_pending[k].legal)
        waiting++;
    return bench.ack_pending.size() == 0 && !bench.ack_presenting && !bench.completion_presenting && !drain_cmd_valid &&
           !copy_cmd_valid && bench.model.busy_entries() <= held && (waiting == held || held == 0 && waiting == 0);
  endfunction

  // Idle, and still idle 200 cycles later, since a nomination takes time to reach the tracker
  task automatic wait_idle(int limit = 20000, int held = 0);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 200 && waited < limit) begin
      if (bench.requests_idle() && migrations_idle(held))
        quiet++;
      else
        quiet = 0;
      tick();
      waited++;
    end
    if (waited >= limit)
      bench.fail($sformatf("unit not idle after %0d cycles (%0d entries busy, %0d acks and %0d completions pending)", limit,
                     bench.model.busy_entries(), bench.ack_pending.size(), bench.completion_pending.size()));
  endtask

  task automatic wait_until_drained(bit [29:0] page, int limit = 5000);
    int waited;
    waited = 0;
    while (!bench.model.fully_drained(page) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench.fail($sformatf("page %h was not drained within %0d cycles", page, limit));
  endtask

  task automatic wait_until_copy(bit [29:0] page, int limit = 5000);
    int waited;
    bit found;
    waited = 0;
    found = 0;
    while (!found && waited < limit) begin
      foreach (bench.completion_pending[k])
        if (bench.completion_pending[k].legal && bench.completion_pending[k].page == page)
          found = 1;
      if (!found) begin
        tick();
        waited++;
      end
    end
    if (!found)
      bench.fail($sformatf("no copy command for page %h within %0d cycles", page, limit));
  endtask

  task automatic wait_until_state(bit [29:0] page, int state, int limit = 5000);
    int waited;
    waited = 0;
    while (!(bench.model.state_now(page) == state && bench.model.settled(page, bench.cycle)) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      bench.fail($sformatf("page %h did not become %s within %0d cycles", page, state_name(state), limit));
  endtask

  // Ring master
  task automatic ring_run(ring_packet packet, int limit = 400);
    bench.ring_send.push_back(packet);
    ring_wait(packet, limit);
  endtask

  task automatic ring_wait(ring_packet packet, int limit = 400);
    int waited;
    waited = 0;
    while (!packet.done && !packet.lost && waited < limit) begin
      ring_tick();
      waited++;
    end
    if (!packet.done && !packet.lost)
      bench.fail($sformatf("ring packet %h got nothing back in %0d ring cycles", packet.flits[0], limit));
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] value, output bit error, output bit lost);
    ring_packet packet;
    packet = bench.ring_request(RING_READ, address, 0, 0);
    ring_run(packet);
    bench.read_result(packet, value, error, lost);
  endtask

  task automatic reg_write(bit [6:0] address, bit [31:0] value, output bit error, output bit lost);
    ring_packet packet;
    packet = bench.ring_request(RING_WRITE, address, value, 0);
    ring_run(packet);
    bench.write_result(packet, error, lost);
  endtask

  task automatic read_expect(bit [6:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    bit error;
    bit lost;
    reg_read(address, value, error, lost);
    bench.check(!lost && !error && value == expected, $sformatf("%s read %0d (error %0d, lost %0d), expected %0d", name, value,
                                                         error, lost, expected));
  endtask

  task automatic write_ok(bit [6:0] address, bit [31:0] value);
    bit error;
    bit lost;
    reg_write(address, value, error, lost);
    bench.check(!lost && !error, $sformatf("write of %h to register %h failed (error %0d, lost %0d)", value, address, error,
                                     lost));
  endtask

  task automatic wait_release_done(int limit = 50);
    bit [31:0] value;
    bit error;
    bit lost;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(REG_STATUS, value, error, lost);
      if (!error && !lost && !value[9])
        return;
    end
    bench.fail("STATUS still shows a release pending");
  endtask

  // Statistics against the model, read once the unit is idle
  task automatic check_statistics(bit nominations_known, int nomination_adjust = 0, int queue_drops = 0,
                                  int refusals = -1);
    bit [6:0] addresses[$];
    int expected[$];
    bit exact;
    bit [31:0] value;
    bit error;
    bit lost;
    addresses = '{REG_COMMITS, REG_COPY_ERRORS, REG_ACK_DROPS, REG_COMPLETION_DROPS, REG_SNOOP_RETRIES, REG_RELEASES,
                  REG_RELEASE_MISSES, REG_QUEUE_DROPS, REG_NOMINATIONS, REG_SLOT_REFUSALS, REG_STATUS};
    expected = '{bench.model.commits, bench.model.copy_errors, bench.model.ack_drops, bench.model.completion_drops, bench.model.snoop_retries,
                 bench.model.releases, bench.model.release_misses, queue_drops, bench.model.nominations + nomination_adjust, refusals,
                 bench.model.busy_entries()};
    exact = bench.model.counts_exact();
    foreach (addresses[k]) begin
      reg_read(addresses[k], value, error, lost);
      if (addresses[k] == REG_STATUS)
        bench.check(!error && value[4:0] == expected[k] && !value[8] && !value[9],
              $sformatf("STATUS %h with %0d entries busy and the unit idle", value, expected[k]));
      else if ((addresses[k] != REG_NOMINATIONS || nominations_known && exact) && (addresses[k] != REG_SLOT_REFUSALS || refusals >= 0 && exact))
        bench.check(!lost && !error && value == expected[k], $sformatf("statistics register %h read %0d (error %0d), expected %0d",
                                                                 addresses[k], value, error, expected[k]));
      else if (addresses[k] == REG_NOMINATIONS)
        bench.check(!lost && !error && int'(value) >= bench.model.sure_nominations,
                    $sformatf("NOMINATIONS read %0d (error %0d), below the %0d nominations predicted from known counts",
                              value, error, bench.model.sure_nominations));
    end
  endtask

  // Resets
  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic pulse_both_resets(real length_ns, real ring_offset_ns);
    fork
      pulse_core_reset(length_ns);
      begin
        // a zero delay would leave the change unseen by the design under Verilator's default scheduling
        if (ring_offset_ns > 0.0)
          #(ring_offset_ns);
        pulse_ring_reset(length_ns);
      end
    join
  endtask

  // Resets away from the clock edges
  task automatic align_off_edge();
    @(negedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic start_up();
    bit [31:0] value;
    bit error;
    bit lost;
    align_off_edge();
    bench.armed = 1;
    core_rst_n = 0;
    ring_rst_n = 0;
    #(40.0);
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_core_ready();
    wait_ring_ready();
    reg_read(REG_IDENTITY, value, error, lost);
    bench.check(!error && !lost && value[31:16] == 16'h504D && value[15:8] == REVISION && value[7:0] >= 8 && value[7:0] <= 24,
          $sformatf("IDENTITY read %h", value));
    if (value[7:0] >= 8 && value[7:0] <= 24)
      bench.model.entries = value[7:0];
  endtask

  task automatic make_hot(bit [29:0] page, int count, int spacing = 0);
    request_item item;
    for (int k = 0; k < count; k++) begin
      item = bench.lookup(page, bench.below(32));
      if (spacing > 0)
        tick(spacing);
    end
    wait_done(item);
  endtask

  task automatic lookup_all_lines(bit [29:0] page, int expected_line_state);
    request_item items[$];
    for (int line = 0; line < LINES; line++)
      items.push_back(bench.lookup(page, line));
    foreach (items[k]) begin
      wait_done(items[k]);
      if (expected_line_state >= 0)
        bench.check(items[k].response[17:16] == REMAPPED && items[k].response[19:18] == expected_line_state,
              $sformatf("page %h line %0d: state %0d line state %0d, expected remapped with line state %0d", page, k,
                        items[k].response[17:16], items[k].response[19:18], expected_line_state));
    end
  endtask

  task automatic traffic(int cycles, int depth = 3);
    for (int k = 0; k < cycles; k++) begin
      while (bench.l2_send.size() < depth && bench.snoop_send.size() < depth)
        bench.traffic_pair();
      tick();
    end
  endtask

  // Sustained workload: spread traffic, every output ready, migrations in the window
  task automatic run_workload();
    int warm_up;
    int window;
    int commits_before;
    int drained_before;
    int bursts_before;
    real l2_rate;
    real snoop_rate;
    int pool_limit;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 12;
    bench.completion_delay_min = 8;
    bench.completion_delay_max = 40;
    bench.traffic_hot_percent = 45;
    bench.traffic_burst_percent = 3;
    bench.traffic_spread = 1;
    warm_up = 1200;
    window = 4000;
    pool_limit = 20;

    for (int k = 0; k < warm_up + window + 200; k++) begin
      int warming;
      if (k == warm_up) begin
        bench.measuring = 1;
        bench.window_cycles = 0;
        bench.window_l2 = 0;
        bench.window_snoop = 0;
        commits_before = bench.model.commits;
        drained_before = bench.model.drained_pages;
        bursts_before = bench.bursts_started;
      end
      if (k == warm_up + window) begin
        bench.measuring = 0;
      end
      warming = 0;
      foreach (bench.pool[j])
        if (bench.model.state_now(bench.pool[j]) == HOST && !bench.model.is_draining_or_later(bench.pool[j]) && bench.pool_lookups[j] < 100)
          warming++;
      if (warming < pool_limit && k < warm_up + window - 600) begin
        bench.pool.push_back(bench.fresh_page(bench.below(4), 0, 127));
        bench.pool_lookups.push_back(0);
      end
      // retire pages that have migrated and served enough traffic
      for (int j = bench.pool.size() - 1; j >= 0; j--)
        if (bench.pool.size() > 60 && bench.model.state_now(bench.pool[j]) == REMAPPED && bench.chance(2)) begin
          bench.pool.delete(j);
          bench.pool_lookups.delete(j);
        end
      while (bench.l2_send.size() < 3 && bench.snoop_send.size() < 3)
        bench.traffic_pair();
      tick();
    end
    wait_idle(20000);

    l2_rate = bench.window_cycles > 0 ? real'(bench.window_l2) / real'(bench.window_cycles) : 0.0;
    snoop_rate = bench.window_cycles > 0 ? real'(bench.window_snoop) / real'(bench.window_cycles) : 0.0;
    $display("workload window %0d cycles: %0d lookups, %0d snoops, %0d pages drained, %0d commits, %0d snoop bursts",
             bench.window_cycles, bench.window_l2, bench.window_snoop, bench.model.drained_pages - drained_before,
             bench.model.commits - commits_before, bench.bursts_started - bursts_before);
    bench.check(bench.model.commits - commits_before >= 10, "fewer than 10 commits within the measuring window");
    bench.check(bench.bursts_started - bursts_before >= 3, "fewer than 3 snoop bursts within the measuring window");
    bench.check(l2_rate >= 1.0, $sformatf("l2 request rate %f below 1.0", l2_rate));
    bench.check(snoop_rate >= 1.0, $sformatf("snoop request rate %f below 1.0", snoop_rate));
    $display("FIGURE l2_request_rate %0.4f", l2_rate);
    $display("FIGURE snoop_request_rate %0.4f", snoop_rate);
    check_statistics(1, 0, 0, 0);
  endtask

  // Accepted requests per cycle over a window of lookups to a fixed pattern of pages
  task automatic measure_l2_rate(bit [29:0] first, bit [29:0] second, int warm, int window, output real rate);
    for (int k = 0; k < warm + window; k++) begin
      if (k == warm) begin
        bench.measuring = 1;
        bench.window_cycles = 0;
        bench.window_l2 = 0;
        bench.window_snoop = 0;
      end
      while (bench.l2_send.size() < 4) begin
        void'(bench.lookup(first, bench.below(32)));
        void'(bench.lookup(second, bench.below(32)));
      end
      tick();
    end
    bench.measuring = 0;
    rate = real'(bench.window_l2) / real'(bench.window_cycles);
    bench.l2_send.delete();
    wait_idle();
  endtask

  // Bank conflicts, the counter-bank rate and a commit under alternating same-bank traffic
  task automatic run_conflicts();
    real rate;
    request_item item;
    bit [29:0] page;
    bit [29:0] other;
    bit [29:0] held;
    longint completion_edge;
    int late_lookups;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 8;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 30;

    // latency without conflict
    tick(20);
    item = bench.lookup(bench.fresh_page(1, 0, 127), 3);
    wait_done(item);
    bench.check(item.latency == 3, $sformatf("lookup latency on an idle unit is %0d cycles, the specification gives 3",
                                       item.latency));
    item = bench.snoop(bench.fresh_page(2, 0, 127), 3, OP_READ);
    wait_done(item);
    bench.check(item.latency == 3, $sformatf("snoop latency on an idle unit is %0d cycles, the specification gives 3",
                                       item.latency));

    // lookup and snoop on one table bank in every cycle, with migrations in that bank
    write_ok(REG_THRESHOLD, 4);
    for (int bank = 0; bank < 4; bank++) begin
      bit [29:0] local_pool[$];
      for (int k = 0; k < 6; k++)
        local_pool.push_back(bench.fresh_page(bank, 0, 127));
      for (int k = 0; k < 300; k++) begin
        while (bench.l2_send.size() < 3) begin
          void'(bench.lookup(bench.chance(60) ? local_pool[bench.below(6)] : bench.cold_page(bank), bench.below(32)));
          void'(bench.snoop(bench.chance(50) ? local_pool[bench.below(6)] : bench.cold_page(bank), bench.below(32), bench.random_op()));
        end
        tick();
      end
    end
    wait_idle();

    // different words of one counter bank: one update every two cycles
    write_ok(REG_THRESHOLD, 0);
    page = page_from(20'h12345, 8'd40, 2'd0);
    other = page_from(20'h12345, 8'd41, 2'd0);
    measure_l2_rate(page, other, 300, 1000, rate);
    $display("counter bank, different words: %0.4f lookups per cycle (specified 0.5)", rate);
    bench.check(rate >= 0.498, $sformatf("same-bank counter rate %f below the specified one update every two cycles", rate));

    // one word: lookups coalesce and need no second read
    other = page_from(20'h54321, 8'd40, 2'd0);
    measure_l2_rate(page, other, 100, 600, rate);
    $display("counter bank, one word, two pages: %0.4f lookups per cycle", rate);
    bench.check(rate >= 1.0, $sformatf("lookups to one counter word accepted at %f per cycle, not every cycle", rate));
    measure_l2_rate(page, page, 100, 600, rate);
    $display("counter bank, one page: %0.4f lookups per cycle", rate);
    bench.check(rate >= 1.0, $sformatf("lookups to one page accepted at %f per cycle, not every cycle", rate));

    // a commit pending under alternating same-bank traffic
    write_ok(REG_THRESHOLD, 1);
    bench.completion_hold = 1;
    held = bench.fresh_page(2, 0, 127);
    make_hot(held, 1);
    wait_until_copy(held);
    write_ok(REG_THRESHOLD, 0);
    completion_edge = 0;
    late_lookups = 0;
    for (int k = 0; k < 400; k++) begin
      if (k == 100) begin
        bench.completion_release[held] = 1;
      end
      if (completion_edge == 0 && bench.model.state_now(held) == REMAPPED && bench.model.pages[held].committed_at != FOREVER)
        completion_edge = bench.model.pages[held].committed_at;
      if (k % 2 == 0) begin
        void'(bench.lookup(held, bench.below(32)));
        void'(bench.snoop(bench.cold_page((2 + 1 + bench.below(3)) % 4), bench.below(32), OP_READ));
      end else begin
        void'(bench.lookup(bench.cold_page((2 + 1 + bench.below(3)) % 4), bench.below(32)));
        void'(bench.snoop(page_from(20'(bench.random32()), 8'(bench.between(128, 255)), 2'd2), bench.below(32), OP_READ));
      end
      tick();
    end
    wait_idle();
    bench.check(completion_edge != 0, "the held completion was never accepted");
    bench.check(bench.model.state_now(held) == REMAPPED, "page committed under same-bank traffic is not remapped");
    bench.completion_hold = 0;
    bench.completion_release.delete();
    check_statistics(0);
    bench.print_drain_figure = 1;
  endtask

  // Random traffic with long random back-pressure on every output
  task automatic run_backpressure();
    start_up();
    bench.all_ready(READY_LONG, 60);
    bench.l2_gap_percent = 20;
    bench.snoop_gap_percent = 20;
    bench.ring_gap_percent = 30;
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 30;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 60;
    bench.completion_error_percent = 10;
    write_ok(REG_THRESHOLD, 3);
    bench.traffic_hot_percent = 60;
    bench.traffic_burst_percent = 2;
    bench.traffic_spread = 0;
    for (int k = 0; k < 40; k++) begin
      bench.pool.push_back(bench.fresh_page(bench.below(4), 0, 127));
      bench.pool_lookups.push_back(0);
    end
    fork
      traffic(7000);
      begin
        bit [31:0] value;
        bit error;
        bit lost;
        for (int k = 0; k < 12; k++) begin
          reg_read(REG_STATUS, value, error, lost);
          reg_read(REG_COMMITS, value, error, lost);
          bench.check(!error && value <= bench.model.commits, $sformatf("COMMITS read %0d above the %0d accepted completions",
                                                           value, bench.model.commits));
          ring_tick(20);
        end
      end
    join
    bench.all_ready(READY_ALWAYS, 100);
    wait_idle(20000);
    bench.check(bench.model.commits >= 10, $sformatf("only %0d commits under back-pressure", bench.model.commits));
    check_statistics(0);
  endtask

  // Out-of-order, duplicate, unexpected, late and error returns
  task automatic run_returns();
    bit [29:0] pages[$];
    bit [29:0] retried[$];
    bit [29:0] slow;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    write_ok(REG_THRESHOLD, 2);
    bench.ack_delay_min = 0;
    bench.ack_delay_max = 80;
    bench.ack_bad_percent = 25;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 80;
    bench.completion_error_percent = 30;
    bench.completion_bad_percent = 40;

    // one acknowledgement held back: the copy command must wait for it
    slow = bench.fresh_page(3, 0, 127);
    bench.ack_slow_enable = 1;
    bench.ack_slow_page = slow;
    bench.ack_slow_line = 7;
    bench.ack_slow_delay = 400;
    bench.completion_fail[slow] = 0;
    make_hot(slow, 2);

    for (int k = 0; k < 30; k++) begin
      pages.push_back(bench.fresh_page(bench.below(4), 0, 127));
      make_hot(pages[k], 2, 3);
    end

    // lookups of draining pages between drain and acknowledgement
    for (int k = 0; k < 3000; k++) begin
      if (k % 3 == 0) begin
        bit [29:0] page;
        page = pages[bench.below(pages.size())];
        if (bench.model.is_draining_or_later(page) || bench.model.state_now(page) == REMAPPED)
          void'(bench.lookup(page, bench.below(32)));
      end
      tick();
    end
    wait_idle(20000);
    bench.check(bench.model.state_now(slow) == REMAPPED, "page with the held acknowledgement did not commit");

    // pages that ended in error migrate again
    bench.completion_error_percent = 0;
    foreach (pages[k])
      if (bench.model.state_now(pages[k]) == HOST) begin
        retried.push_back(pages[k]);
        make_hot(pages[k], 2, 2);
      end
    wait_idle(20000);
    foreach (retried[k])
      bench.check(bench.model.state_now(retried[k]) == REMAPPED, $sformatf("page %h not migrated after its error", retried[k]));
    $display("returns: %0d commits, %0d copy errors, %0d acknowledgements and %0d completions dropped",
             bench.model.commits, bench.model.copy_errors, bench.model.ack_drops, bench.model.completion_drops);
    bench.check(bench.model.copy_errors > 0 && bench.model.ack_drops > 0 && bench.model.completion_drops > 0,
          "the run produced no error, dropped acknowledgement or dropped completion");
    check_statistics(1, 0, 0, 0);
    bench.print_drain_figure = 1;
  endtask

  task automatic read_counter(bit [6:0] address, output int value);
    bit [31:0] data;
    bit error;
    bit lost;
    reg_read(address, data, error, lost);
    bench.check(!error && !lost, $sformatf("read of register %h failed (error %0d, lost %0d)", address, error, lost));
    value = data;
  endtask

  // Every tracker entry migrating, with its completion held back
  task automatic hold_tracker();
    bit [29:0] holders[$];
    write_ok(REG_THRESHOLD, 2);
    bench.completion_hold = 1;
    for (int k = 0; k < bench.model.entries; k++) begin
      holders.push_back(bench.fresh_page(bench.below(4), 0, 127));
      make_hot(holders[k], 2);
    end
    foreach (holders[k])
      wait_until_copy(holders[k]);
    bench.check(bench.model.busy_entries() == bench.model.entries, "tracker not full with every completion held");
  endtask

  // Lookups of one page as fast as the port takes them
  task automatic count_many(bit [29:0] page, int count);
    for (int k = 0; k < count; k++) begin
      void'(bench.lookup(page, k % LINES));
      if (bench.l2_send.size() > 8)
        tick();
    end
  endtask

  // One lookup for each page on its own counter word, taken in bank runs of the given length
  task automatic nominate_pages(ref bit [29:0] pages[$], input int count, input int run);
    for (int k = 0; k < count; k++) begin
      if (k >= pages.size())
        pages.push_back(bench.fresh_page((k / run) % 4, 0, 127));
      void'(bench.lookup(pages[k], 0));
    end
    while (!bench.requests_idle())
      tick();
    tick(50);
  endtask

  // Core reset between parts of a test
  task automatic restart_core();
    align_off_edge();
    pulse_core_reset(40.0);
    wait_core_ready();
    tick(bench.ring_clear_lag);
    // no page is remapped after a core reset, so every slot is free again
    bench.slot_taken.delete();
  endtask

  // The tracker and queue filled at THRESHOLD 1 with every drain acknowledgement held, then 145 nominations
  // dropped at one lookup a cycle, 60 of them for pages of the given counter bank, and one more drop of each
  // of those 60
  task automatic drops_at_full_queue(int bank, int other, bit paired, ref bit [29:0] dropped[$],
                                     ref bit [29:0] filled[$]);
    bit [29:0] spilled[$];
    bit [31:0] status;
    bit error;
    bit lost;
    int value;
    write_ok(REG_THRESHOLD, 1);
    bench.ack_hold = 1;

    // tracker and queue full
    for (int k = 0; k < bench.model.entries + 64; k++) begin
      filled.push_back(bench.fresh_page(k % 4, 0, 127));
      void'(bench.lookup(filled[k], 0));
    end
    while (!bench.requests_idle())
      tick();
    tick(100);
    read_expect(REG_NOMINATIONS, filled.size(), "NOMINATIONS with the tracker and queue full");
    read_expect(REG_QUEUE_DROPS, 0, "QUEUE_DROPS with the tracker and queue full");

    // 25 new pages of the other bank, then the 60 pages of the given bank, in pairs on one counter word if
    // asked, each behind a new page of another bank
    for (int k = 0; k < 25; k++)
      spilled.push_back(bench.fresh_page(other, 0, 127));
    for (int k = 0; k < 60; k++) begin
      spilled.push_back(bench.fresh_page((bank + 1 + k % 3) % 4, 0, 127));
      if (paired && k % 2 == 1)
        dropped.push_back(page_from(tag_of(dropped[k - 1]) ^ 20'h3C3C3, index_of(dropped[k - 1]), 2'(bank)));
      else
        dropped.push_back(bench.fresh_page(bank, 0, 255));
      spilled.push_back(dropped[k]);
    end
    foreach (spilled[k])
      void'(bench.lookup(spilled[k], 0));
    while (!bench.requests_idle())
      tick();
    tick(100);
    read_expect(REG_QUEUE_DROPS, spilled.size(), "QUEUE_DROPS after one lookup a cycle of new pages at a full queue");
    reg_read(REG_STATUS, status, error, lost);
    bench.check(!error && !lost && status[4:0] == bench.model.entries && !status[10],
                $sformatf("STATUS %h after %0d drops at one lookup a cycle", status, spilled.size()));
    foreach (spilled[k])
      bench.model.drop_nomination(spilled[k]);

    // Each count was cleared at its drop, so one more lookup of each page of bank B nominates it again
    // into the full queue.
    foreach (dropped[k]) begin
      void'(bench.lookup(dropped[k], 1));
      tick(30);
    end
    while (!bench.requests_idle())
      tick();
    tick(100);
    read_counter(REG_QUEUE_DROPS, value);
    bench.check(value == spilled.size() + dropped.size(),
                $sformatf("QUEUE_DROPS rose by %0d over one more lookup of each of %0d dropped pages of counter bank %0d, expected %0d",
                          value - spilled.size(), dropped.size(), bank, dropped.size()));
    foreach (dropped[k])
      bench.model.drop_nomination(dropped[k]);

    // acknowledgements returned, every queued page migrates
    bench.ack_hold = 0;
    wait_idle(30000);
    value = 0;
    foreach (filled[k])
      if (bench.model.state_now(filled[k]) != REMAPPED)
        value++;
    bench.check(value == 0, $sformatf("%0d of the %0d pages of the full tracker and queue not migrated", value,
                                      filled.size()));
  endtask

  // Dropped pages of bank B looked up under THRESHOLD 2 while new pages of their bank are queued and migrate
  task automatic stranded_page_case();
    bit [29:0] dropped[$];
    bit [29:0] filled[$];
    bit [29:0] fresh[$];
    int lookups[$];
    int bank;
    int drops;
    int nominations_before;
    int nominations;
    int refusals;
    int value;
    int slot;
    int turn;
    int nominating;
    bit second_due;
    longint start;
    bank = bench.below(4);
    drops_at_full_queue(bank, (bank + 1 + bench.below(3)) % 4, 0, dropped, filled);
    read_counter(REG_QUEUE_DROPS, drops);
    write_ok(REG_THRESHOLD, 2);
    read_counter(REG_NOMINATIONS, nominations_before);

    // One lookup a cycle: new pages of bank B, two lookups each, and once 30 of them are under way every other
    // lookup one of the dropped pages in turn, until it is seen migrating. New pages, and the dropped pages'
    // nominating lookups, are held to 30 nominations ahead of the drain port each, so the queue never fills.
    // A dropped page whose lookup would nominate it past that keeps its turn. The rest are lookups of
    // remapped pages, which are not counted.
    foreach (dropped[k])
      lookups.push_back(0);
    slot = 0;
    turn = 0;
    nominating = 0;
    second_due = 0;
    start = bench.cycle;
    while (bench.cycle - start < 3917 || fresh.size() < 120 || second_due) begin
      if (bench.l2_send.size() < 2) begin
        bit [29:0] page;
        int fresh_ahead;
        int dropped_ahead;
        fresh_ahead = fresh.size();
        foreach (fresh[k])
          if (bench.model.state_now(fresh[k]) != HOST)
            fresh_ahead--;
        dropped_ahead = nominating;
        foreach (dropped[k])
          if (bench.model.state_now(dropped[k]) != HOST)
            dropped_ahead--;
        page = filled[bench.below(filled.size())];
        if (slot % 2 == 1 && fresh.size() >= 30) begin
          int k;
          bit nominates;
          for (int step = 0; step < dropped.size() && bench.model.state_now(dropped[turn % dropped.size()]) != HOST; step++)
            turn++;
          k = turn % dropped.size();
          nominates = bench.model.state_now(dropped[k]) == HOST && bench.model.count_of(dropped[k]) == 1;
          if (bench.model.state_now(dropped[k]) == HOST && (!nominates || dropped_ahead < 30)) begin
            page = dropped[k];
            lookups[k]++;
            nominating += nominates;
            turn++;
          end
        end else if (second_due) begin
          page = fresh[fresh.size() - 1];
          second_due = 0;
        end else if (fresh.size() < 120 && fresh_ahead < 30) begin
          fresh.push_back(bench.fresh_page(bank, 0, 255));
          page = fresh[fresh.size() - 1];
          second_due = 1;
        end
        void'(bench.lookup(page, bench.below(LINES)));
        slot++;
      end
      tick();
    end
    while (!bench.requests_idle())
      tick();
    wait_idle(30000);

    // every dropped page nominated and migrated once
    // A page that was not must have had at least 18 lookups, or the traffic is at fault.
    begin
      int missed[$];
      int fewest;
      foreach (dropped[k])
        if (!(bench.model.state_now(dropped[k]) == REMAPPED && bench.model.pages[dropped[k]].epochs.size() == 3))
          missed.push_back(k);
      fewest = 0;
      if (missed.size() > 0) begin
        fewest = lookups[missed[0]];
        foreach (missed[m])
          fewest = int'(min2(fewest, lookups[missed[m]]));
        bench.fail($sformatf("dropped page %h of counter bank %0d not nominated by %0d lookups at THRESHOLD 2 while pages of its bank were queued",
                             dropped[missed[0]], bank, lookups[missed[0]]));
      end
      bench.check(missed.size() == 0, $sformatf("%0d of %0d dropped pages of counter bank %0d not nominated and migrated once",
                                                missed.size(), dropped.size(), bank));
      bench.check(missed.size() == 0 || fewest >= 18,
                  $sformatf("bench: a dropped page that was not nominated was looked up only %0d times", fewest));
    end

    // every new page migrated
    value = 0;
    foreach (fresh[k])
      if (bench.model.state_now(fresh[k]) != REMAPPED)
        value++;
    bench.check(value == 0, $sformatf("%0d of %0d new pages of counter bank %0d not migrated", value, fresh.size(), bank));

    // A dropped page looked up while queued may be nominated again by lookups counted behind its pop's
    // clear, and its own busy slot refuses it.
    read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS after the lookups of dropped pages among new pages of their bank");
    read_counter(REG_NOMINATIONS, nominations);
    read_counter(REG_SLOT_REFUSALS, refusals);
    bench.check(nominations - nominations_before == fresh.size() + dropped.size() + refusals,
                $sformatf("NOMINATIONS rose by %0d and SLOT_REFUSALS by %0d over %0d new pages and %0d dropped pages at THRESHOLD 2",
                          nominations - nominations_before, refusals, fresh.size(), dropped.size()));
    $display("queue: counter bank %0d, %0d new pages, dropped pages looked up %0d to %0d times, %0d refusals",
             bank, fresh.size(), lookups.min()[0], lookups.max()[0], refusals);
    check_statistics(1, 0, drops, -1);
  endtask

  // A third page of each counter word whose two pages were dropped, under THRESHOLD 1 with the queue empty
  task automatic closed_word_case();
    bit [29:0] dropped[$];
    bit [29:0] filled[$];
    bit [29:0] third[$];
    int bank;
    int drops;
    int nominations_before;
    int nominations;
    int refusals_before;
    int refusals;
    int value;
    bank = bench.below(4);
    drops_at_full_queue(bank, (bank + 1 + bench.below(3)) % 4, 1, dropped, filled);
    read_counter(REG_QUEUE_DROPS, drops);
    read_counter(REG_NOMINATIONS, nominations_before);
    read_counter(REG_SLOT_REFUSALS, refusals_before);

    // 40 lookups of each third page, one every 4 cycles
    for (int k = 0; k < dropped.size() / 2; k++) begin
      third.push_back(page_from(tag_of(dropped[2 * k]) ^ 20'h0F0F0, index_of(dropped[2 * k]), 2'(bank)));
      for (int n = 0; n < 40; n++) begin
        void'(bench.lookup(third[k], n % LINES));
        tick(4);
      end
    end
    while (!bench.requests_idle())
      tick();
    wait_idle(30000);

    // every third page nominated and migrated once
    value = 0;
    foreach (third[k])
      if (!(bench.model.state_now(third[k]) == REMAPPED && bench.model.pages[third[k]].epochs.size() == 3)) begin
        if (value == 0)
          bench.fail($sformatf("page %h, third on a counter word of bank %0d whose two pages were dropped, not nominated by 40 lookups at THRESHOLD 1",
                               third[k], bank));
        value++;
      end
    bench.check(value == 0, $sformatf("%0d of %0d third pages on counter words of dropped pairs not nominated and migrated once",
                                      value, third.size()));

    // A lookup counted behind the pop's clear may nominate a page again, and its own busy slot refuses it.
    read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS after the lookups of the third pages");
    read_counter(REG_NOMINATIONS, nominations);
    read_counter(REG_SLOT_REFUSALS, refusals);
    bench.check(nominations - nominations_before == third.size() + refusals - refusals_before,
                $sformatf("NOMINATIONS rose by %0d and SLOT_REFUSALS by %0d over %0d third pages at THRESHOLD 1",
                          nominations - nominations_before, refusals - refusals_before, third.size()));
    $display("queue: counter bank %0d, %0d third pages, %0d refusals", bank, third.size(), refusals - refusals_before);
    check_statistics(1, 0, drops, -1);
  endtask

  // Drops at a full queue, counting with migration paused, saturation, a full queue, two pages on one slot,
  // three pages on one counter word and bursts of drops
  task automatic run_queue();
    bit [29:0] paused;
    bit [29:0] saturated[2];
    bit [29:0] climber;
    bit [29:0] holders[$];
    bit [29:0] queued[$];
    bit [29:0] dropped;
    bit [29:0] first;
    bit [29:0] second;
    bit [29:0] owner;
    bit [29:0] rival;
    bit [29:0] outsider;
    int drops;
    int refusals;
    int nominations_before;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.completion_delay_min = 3;
    bench.completion_delay_max = 20;
    drops = 0;
    refusals = 0;

    // dropped pages among queued pages of their bank, and counter words of dropped pairs
    stranded_page_case();
    restart_core();
    closed_word_case();
    restart_core();

    // migration paused: a page counted past the threshold with CONTROL.migrate 0 is nominated by its first
    // counted lookup once migration is on
    write_ok(REG_CONTROL, 1);
    paused = bench.fresh_page(0, 0, 127);
    count_many(paused, 4200);
    wait_idle();
    bench.check(bench.model.pages[paused].epochs.size() == 1, "page nominated with CONTROL.migrate 0");
    write_ok(REG_CONTROL, 3);
    make_hot(paused, 1);
    tick(100);
    bench.check(bench.model.pages[paused].epochs.size() > 1,
                "page counted 4200 times with CONTROL.migrate 0 not nominated by its first counted lookup after CONTROL.migrate was set");
    wait_until_state(paused, REMAPPED);
    count_many(paused, 2999);
    wait_idle();
    bench.check(bench.model.state_now(paused) == REMAPPED && bench.model.pages[paused].epochs.size() == 3,
                "page counted with migration paused not migrated exactly once");
    read_expect(REG_NOMINATIONS, 1, "NOMINATIONS after the page counted with migration paused");

    // saturation at 4094, below the mark: with a nomination of its bank queued, a saturated count is still
    // nominated by its next lookup, where a mark would nominate nothing and a wrapped count would stay below
    // THRESHOLD
    hold_tracker();
    make_hot(bench.fresh_page(1, 0, 127), 2);
    write_ok(REG_CONTROL, 1);
    foreach (saturated[way]) begin
      saturated[way] = bench.fresh_page(1, 0, 127);
      // a companion page in the same word takes entry 0, so that the second count saturates in entry 1
      if (way == 1)
        make_hot(page_from(tag_of(saturated[way]) ^ 20'h0F0F0, index_of(saturated[way]), bank_of(saturated[way])), 1);
      count_many(saturated[way], 4200);
    end
    while (!bench.requests_idle())
      tick();
    write_ok(REG_THRESHOLD, 4000);
    write_ok(REG_CONTROL, 3);
    foreach (saturated[way]) begin
      read_counter(REG_NOMINATIONS, nominations_before);
      make_hot(saturated[way], 1);
      tick(50);
      read_expect(REG_NOMINATIONS, nominations_before + 1,
                  $sformatf("NOMINATIONS after one lookup of a page whose count saturated in entry %0d with CONTROL.migrate 0, THRESHOLD 4000",
                            way));
    end
    bench.completion_hold = 0;
    wait_idle();
    foreach (saturated[way])
      bench.check(bench.model.state_now(saturated[way]) == REMAPPED,
                  $sformatf("page with a count saturated in entry %0d not migrated", way));

    // a full climb to 4095
    write_ok(REG_THRESHOLD, 4095);
    climber = bench.fresh_page(1, 0, 127);
    count_many(climber, 4094);
    wait_idle();
    bench.check(bench.model.state_now(climber) == HOST && bench.model.pages[climber].epochs.size() == 1,
          "page nominated before its count reached 4095");
    make_hot(climber, 1);
    wait_until_state(climber, REMAPPED);

    // a full queue: every entry held, 64 pages queued, then one more dropped twice
    hold_tracker();
    for (int k = 0; k < 64; k++) begin
      queued.push_back(bench.fresh_page(bench.below(4), 0, 127));
      make_hot(queued[k], 2);
    end
    tick(50);
    dropped = bench.fresh_page(2, 0, 127);
    make_hot(dropped, 2);
    tick(50);
    bench.model.drop_nomination(dropped);
    drops++;
    read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS after a nomination at a full queue");
    make_hot(dropped, 2);
    tick(50);
    bench.model.drop_nomination(dropped);
    drops++;
    read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS after a second nomination at a full queue");
    begin
      bit [31:0] value;
      bit error;
      bit lost;
      reg_read(REG_STATUS, value, error, lost);
      bench.check(value[4:0] == bench.model.entries, $sformatf("STATUS shows %0d entries in use, expected %0d", value[4:0],
                                                   bench.model.entries));
    end

    // free the tracker; once the queue has room the dropped page is nominated again
    begin
      int allocations_before;
      allocations_before = bench.model.allocations;
      bench.completion_hold = 0;
      while (bench.model.allocations < allocations_before + 2)
        tick();
    end
    make_hot(dropped, 2);
    wait_idle(30000);
    // pages queued one after another drain oldest first
    begin
      int last_position;
      last_position = -1;
      foreach (queued[k])
        foreach (bench.model.drain_order[position])
          if (bench.model.drain_order[position] == queued[k]) begin
            bench.check(position > last_position, $sformatf("queued page %0d drained out of order", k));
            last_position = position;
          end
    end
    foreach (queued[k])
      bench.check(bench.model.state_now(queued[k]) == REMAPPED, $sformatf("queued page %h not migrated", queued[k]));
    bench.check(bench.model.state_now(dropped) == REMAPPED, "dropped page not migrated once it was nominated again");

    // two pages on one slot nominated together: the second is refused
    first = bench.fresh_page(1, 0, 127);
    second = page_from(tag_of(first) ^ 20'h00F0F, index_of(first), bank_of(first));
    void'(bench.lookup(first, 1));
    void'(bench.lookup(second, 2));
    void'(bench.lookup(first, 3));
    void'(bench.lookup(second, 4));
    wait_idle();
    refusals++;
    bench.check(bench.model.state_now(first) == REMAPPED, "first page on the shared slot not migrated");
    bench.check(bench.model.pages[second].epochs.size() == 1, "second page on the shared slot was migrated");
    bench.model.settle_refusals();
    make_hot(second, 2);
    wait_idle();
    refusals++;
    bench.check(bench.model.pages[second].epochs.size() == 1, "page on a remapped slot was migrated");
    bench.model.settle_refusals();
    read_expect(REG_SLOT_REFUSALS, refusals, "SLOT_REFUSALS for two pages on one slot");

    // three pages of one counter word at THRESHOLD 1
    // Once the first two are marked and queued, the third takes no entry, so lookups alternating between it
    // and a marked page nominate nothing.
    bench.completion_hold = 1;
    holders.delete();
    for (int k = 0; k < bench.model.entries; k++) begin
      holders.push_back(bench.fresh_page(bench.below(4), 0, 127));
      make_hot(holders[k], 2);
    end
    foreach (holders[k])
      wait_until_copy(holders[k]);
    write_ok(REG_THRESHOLD, 1);
    owner = bench.fresh_page(3, 0, 127);
    rival = page_from(tag_of(owner) ^ 20'h0A0A0, index_of(owner), bank_of(owner));
    outsider = page_from(tag_of(owner) ^ 20'h50505, index_of(owner), bank_of(owner));
    read_counter(REG_NOMINATIONS, nominations_before);
    make_hot(owner, 1);
    make_hot(rival, 1);
    tick(50);
    read_expect(REG_NOMINATIONS, nominations_before + 2,
                "NOMINATIONS after one lookup each of two pages of one counter word at THRESHOLD 1");
    for (int k = 0; k < 2; k++) begin
      make_hot(outsider, 1);
      make_hot(owner, 1);
    end
    tick(50);
    read_expect(REG_NOMINATIONS, nominations_before + 2,
                "NOMINATIONS after lookups alternating between a third page and a marked page of a word with both entries marked and queued");

    // with both marks cleared at their pops, the third page is counted and nominated, then refused on the
    // slot that the first page holds
    bench.completion_hold = 0;
    wait_idle(20000);
    refusals++;
    bench.model.settle_refusals();
    // every lookup of the word was counted before the two pops, whose clears left both entries free
    bench.model.word(owner).uncertain = 0;
    bench.check(bench.model.state_now(owner) == REMAPPED && bench.model.pages[owner].epochs.size() == 3,
                "first page of the shared counter word not migrated exactly once");
    bench.check(bench.model.pages[rival].epochs.size() == 1, "second page of the shared counter word was migrated");
    read_counter(REG_NOMINATIONS, nominations_before);
    make_hot(outsider, 1);
    wait_idle();
    refusals++;
    bench.model.settle_refusals();
    read_expect(REG_NOMINATIONS, nominations_before + 1,
                "NOMINATIONS after one lookup of the third page once both marked entries of its word were cleared");
    bench.check(bench.model.pages[outsider].epochs.size() == 1, "third page of the shared counter word was migrated");
    check_statistics(1, 0, drops, refusals);

    // a marked count does not change: a page counted 4095 times while queued is nominated once
    begin
      bit [29:0] page;
      int nominations;
      int refusals_before;
      hold_tracker();
      page = bench.fresh_page(1, 0, 127);
      read_counter(REG_NOMINATIONS, nominations_before);
      read_counter(REG_SLOT_REFUSALS, refusals_before);
      count_many(page, COUNT_MARK);
      while (!bench.requests_idle())
        tick();
      tick(50);
      bench.check(bench.model.pages[page].nominations == 1,
                  $sformatf("model predicts %0d nominations of the page counted 4095 times while queued",
                            bench.model.pages[page].nominations));
      read_counter(REG_NOMINATIONS, nominations);
      bench.check(nominations - nominations_before == 1,
                  $sformatf("NOMINATIONS rose by %0d for a page counted 4095 times while queued, expected 1",
                            nominations - nominations_before));
      bench.completion_hold = 0;
      wait_idle(20000);
      bench.check(bench.model.state_now(page) == REMAPPED && bench.model.pages[page].epochs.size() == 3,
                  "page counted 4095 times while queued not migrated exactly once");
      // every lookup of the page was counted before its pop, which left the count at zero
      bench.model.word(page).uncertain = 0;
      read_counter(REG_SLOT_REFUSALS, refusals);
      bench.check(refusals == refusals_before, $sformatf("SLOT_REFUSALS rose by %0d once the page left the queue",
                                                        refusals - refusals_before));
    end

    // drops in bursts: every dropped page has its count cleared in its own counter bank, in entry 0 and in
    // entry 1, and no clear is lost
    begin
      bit [29:0] spread[$];
      bit [29:0] runs[$];
      bit [29:0] dropped_pages[$];
      bit [29:0] queued_again[$];
      int nominations;
      hold_tracker();
      // every other page of the runs finds a page below THRESHOLD in entry 0 of its word and takes entry 1
      for (int k = 0; k < 32; k++) begin
        runs.push_back(bench.fresh_page((k / 8) % 4, 0, 127));
        if (k % 2 == 1)
          make_hot(page_from(tag_of(runs[k]) ^ 20'h5A5A5, index_of(runs[k]), bank_of(runs[k])), 1);
      end

      // every bank has a nomination queued until the tracker is freed
      for (int k = 0; k < 64; k++) begin
        queued_again.push_back(bench.fresh_page(k % 4, 0, 127));
        make_hot(queued_again[k], 2);
      end
      tick(50);
      write_ok(REG_THRESHOLD, 1);
      read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS before the bursts");

      // drops spread over the banks, then in runs of eight to one bank
      // A run of drops to one bank comes faster than that bank can apply the clears beside its counted
      // lookups, so the clears wait in the bank's own buffer.
      nominate_pages(spread, 16, 1);
      nominate_pages(runs, 32, 8);
      drops += spread.size() + runs.size();
      read_expect(REG_QUEUE_DROPS, drops, "QUEUE_DROPS after the bursts");
      read_expect(REG_STATUS, bench.model.entries, "STATUS after the bursts");
      dropped_pages = {spread, runs};
      foreach (dropped_pages[k])
        bench.model.drop_nomination(dropped_pages[k]);

      // one lookup of each dropped page in turn, with every bank's nominations still queued
      // Each count was cleared, so each lookup nominates again at THRESHOLD 1 and is dropped again.
      foreach (dropped_pages[k]) begin
        int value;
        request_item item;
        item = bench.lookup(dropped_pages[k], 2);
        wait_done(item);
        tick(20);
        read_counter(REG_QUEUE_DROPS, value);
        bench.check(value == drops + 1,
                    $sformatf("QUEUE_DROPS rose from %0d to %0d after one lookup of dropped page %h, whose count was cleared at its drop",
                              drops, value, dropped_pages[k]));
        drops = value;
        bench.model.drop_nomination(dropped_pages[k]);
      end
      read_expect(REG_STATUS, bench.model.entries, "STATUS after the second drops");

      // counted afresh: two lookups of each dropped page stay below THRESHOLD 5, and three more nominate it
      bench.completion_hold = 0;
      wait_idle(30000);
      write_ok(REG_THRESHOLD, 5);
      read_counter(REG_NOMINATIONS, nominations_before);
      foreach (dropped_pages[k]) begin
        void'(bench.lookup(dropped_pages[k], 3));
        void'(bench.lookup(dropped_pages[k], 4));
      end
      wait_idle();
      read_expect(REG_NOMINATIONS, nominations_before,
                  "NOMINATIONS after two lookups of each dropped page at THRESHOLD 5");
      foreach (dropped_pages[k])
        make_hot(dropped_pages[k], 3);
      wait_idle(30000);
      read_counter(REG_NOMINATIONS, nominations);
      bench.check(nominations - nominations_before == dropped_pages.size(),
                  $sformatf("NOMINATIONS rose by %0d over five lookups of each of %0d dropped pages at THRESHOLD 5",
                            nominations - nominations_before, dropped_pages.size()));
      foreach (dropped_pages[k])
        bench.check(bench.model.state_now(dropped_pages[k]) == REMAPPED,
                    $sformatf("dropped page %h not migrated", dropped_pages[k]));
    end
    check_statistics(1, 0, drops, refusals);

    // STATUS after a core reset
    read_expect(REG_STATUS, 0, "STATUS before a core reset");
    align_off_edge();
    pulse_core_reset(40.0);
    wait_core_ready();
    tick(bench.ring_clear_lag);
    read_expect(REG_STATUS, 0, "STATUS after a core reset");
    bench.print_drain_figure = 1;
  endtask

  int sweeps_across_commit;

  // Snoops to every line, one each stride cycles, with the completion released lead cycles after the first
  task automatic snoop_sweep(int lead, int stride, int op);
    bit [29:0] page;
    request_item items[$];
    page = bench.fresh_page(bench.below(4), 0, 127);
    bench.completion_hold = 1;
    make_hot(page, 1);
    wait_until_drained(page);
    for (int line = 0; line < LINES; line++)
      items.push_back(bench.snoop(page, line, OP_RELEASE));
    foreach (items[k])
      wait_done(items[k]);
    items.delete();
    wait_until_copy(page);
    tick(10);
    for (int line = 0; line < LINES; line++) begin
      items.push_back(bench.snoop(page, line, op));
      for (int k = 1; k < stride; k++)
        void'(bench.snoop(bench.cold_page((bank_of(page) + 1) % 4), 0, OP_READ));
    end
    // the completion is presented at the next edge and transfers at the one after
    if (lead > 0)
      tick(lead);
    bench.completion_release[page] = 1;
    foreach (items[k])
      wait_done(items[k]);
    wait_until_state(page, REMAPPED);
    bench.completion_hold = 0;
    begin
      int before_commit;
      before_commit = 0;
      foreach (items[k])
        if (items[k].response[17:16] == MIGRATING)
          before_commit++;
      $display("snoop sweep over cycles %0d to %0d after the completion: %0d snoops saw the page migrating, %0d remapped",
               items[0].accepted_at - bench.model.pages[page].committed_at,
               items[LINES - 1].accepted_at - bench.model.pages[page].committed_at, before_commit, LINES - before_commit);
      if (before_commit > 0 && before_commit < LINES)
        sweeps_across_commit++;
    end
    for (int line = 0; line < LINES; line++)
      if (op == OP_READ)
        bench.check(items[line].response[19:18] == LINE_SHARED,
              $sformatf("read snoop of line %0d around the commit answered line state %0d", line,
                        items[line].response[19:18]));
    lookup_all_lines(page, op == OP_READ ? LINE_SHARED : -1);
    bench.pool.push_back(page);
    bench.pool_lookups.push_back(0);
  endtask

  // Snoops around the commit, snoop spacing, bursts, drain ordering and release
  task automatic run_commit();
    bit [29:0] page;
    bit [29:0] remapped;
    bit [29:0] migrating;
    request_item first_item;
    request_item second_item;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.completion_delay_min = 3;
    bench.completion_delay_max = 20;
    write_ok(REG_THRESHOLD, 1);

    // a host copy taken before allocation is shared after the commit
    page = bench.fresh_page(0, 0, 127);
    void'(bench.snoop(page, 3, OP_READ));
    void'(bench.snoop(page, 4, OP_RELEASE));
    void'(bench.snoop(page, 5, OP_OWN));
    tick(10);
    make_hot(page, 1);
    wait_until_state(page, REMAPPED);
    lookup_all_lines(page, LINE_SHARED);
    remapped = page;

    // a snoop swept over the commit cycle
    snoop_sweep(4, 1, OP_READ);
    snoop_sweep(12, 1, OP_OWN);
    snoop_sweep(2, 2, OP_READ);
    snoop_sweep(8, 2, OP_OWN);
    bench.check(sweeps_across_commit >= 3, "snoop sweeps did not straddle the commit");

    // snoop then lookup or snoop to one line, 1 to 10 cycles apart
    for (int spacing = 1; spacing <= 10; spacing++) begin
      int line;
      line = spacing;
      for (int variant = 0; variant < 4; variant++) begin
        first_item = bench.snoop(remapped, line, variant % 2 == 0 ? OP_OWN : OP_RELEASE);
        tick(spacing);
        if (variant < 2)
          second_item = bench.lookup(remapped, line);
        else
          second_item = bench.snoop(remapped, line, OP_READ);
        wait_done(second_item);
        wait_done(first_item);
      end
    end

    // 32-line snoop bursts with lookups among them
    for (int burst = 0; burst < 4; burst++) begin
      for (int line = 0; line < LINES; line++) begin
        void'(bench.snoop(remapped, line, bench.random_op()));
        if (bench.chance(50))
          void'(bench.lookup(remapped, bench.below(32)));
      end
      tick(40);
    end
    wait_idle();

    // lookups between drain and acknowledgement, with the responses stalled
    page = bench.fresh_page(2, 0, 127);
    bench.ack_delay_min = 60;
    bench.ack_delay_max = 120;
    bench.set_ready(PORT_L2_RESPONSE, READY_LONG, 12);
    make_hot(page, 1);
    for (int k = 0; k < 600; k++) begin
      if (bench.l2_send.size() < 4)
        void'(bench.lookup(page, bench.below(32)));
      tick();
    end
    bench.set_ready(PORT_L2_RESPONSE, READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    wait_idle();

    // release of a remapped page, then releases that miss
    // software stops GPU access to the page first, while the host may still snoop it
    write_ok(REG_THRESHOLD, 0);
    wait_idle();
    write_ok(REG_RELEASE, remapped);
    for (int k = 0; k < 20; k++) begin
      void'(bench.snoop(remapped, bench.below(32), OP_READ));
      tick();
    end
    wait_release_done();
    read_expect(REG_RELEASE, remapped, "RELEASE");
    lookup_all_lines(remapped, -1);
    bench.check(bench.model.state_now(remapped) == HOST, "released page not host resident");
    write_ok(REG_RELEASE, bench.fresh_page(1, 0, 127));
    wait_release_done();

    // a second release written while the first is pending waits for it
    begin
      ring_packet first_release;
      ring_packet second_release;
      bit error;
      bit lost;
      first_release = bench.ring_request(RING_WRITE, REG_RELEASE, bench.pool[0], 0);
      second_release = bench.ring_request(RING_WRITE, REG_RELEASE, bench.pool[1], 0);
      bench.ring_send.push_back(first_release);
      ring_run(second_release);
      ring_wait(first_release);
      bench.write_result(first_release, error, lost);
      bench.write_result(second_release, error, lost);
      wait_release_done();
      lookup_all_lines(bench.pool[0], -1);
      lookup_all_lines(bench.pool[1], -1);
      bench.check(bench.model.state_now(bench.pool[0]) == HOST && bench.model.state_now(bench.pool[1]) == HOST,
                  "pages released back to back not host resident");
    end
    write_ok(REG_THRESHOLD, 1);
    migrating = bench.fresh_page(3, 0, 127);
    bench.completion_hold = 1;
    make_hot(migrating, 1);
    wait_until_copy(migrating);
    write_ok(REG_THRESHOLD, 0);
    write_ok(REG_RELEASE, migrating);
    wait_release_done();
    bench.completion_hold = 0;
    wait_idle();
    bench.check(bench.model.state_now(migrating) == REMAPPED, "page released while migrating did not commit");

    // a released page can migrate again; its count kept climbing while host resident
    write_ok(REG_THRESHOLD, bench.model.count_of(remapped) + 1);
    make_hot(remapped, 1);
    wait_until_state(remapped, REMAPPED);
    check_statistics(1, 0, 0, 0);
  endtask

  // Register ring: registers, errors and forwarding
  task automatic run_ring();
    bit [31:0] value;
    bit error;
    bit lost;
    bit [29:0] page;
    ring_packet forwarded[$];
    ring_packet packet;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.set_ready(PORT_RING_OUT, READY_RANDOM, 60);
    bench.ring_gap_percent = 30;
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.completion_delay_min = 3;
    bench.completion_delay_max = 20;

    // reset values
    read_expect(REG_IDENTITY, {16'h504D, REVISION, 8'(bench.model.entries)}, "IDENTITY");
    read_expect(REG_CONTROL, 3, "CONTROL");
    read_expect(REG_THRESHOLD, 16, "THRESHOLD");
    read_expect(REG_STATUS, 0, "STATUS");
    read_expect(REG_RELEASE, 0, "RELEASE");
    for (int address = 8; address <= 17; address++)
      read_expect(7'(address), 0, $sformatf("statistics register %h", address));

    // writable fields
    write_ok(REG_THRESHOLD, 32'h123);
    read_expect(REG_THRESHOLD, 32'h123, "THRESHOLD");
    write_ok(REG_THRESHOLD, 32'hFFFF_FFFF);
    read_expect(REG_THRESHOLD, 32'hFFF, "THRESHOLD with reserved bits written");
    write_ok(REG_CONTROL, 0);
    read_expect(REG_CONTROL, 0, "CONTROL");
    write_ok(REG_CONTROL, 32'hFFFF_FFFC);
    read_expect(REG_CONTROL, 0, "CONTROL with reserved bits written");
    write_ok(REG_CONTROL, 32'hFFFF_FFFF);
    read_expect(REG_CONTROL, 3, "CONTROL");
    write_ok(REG_THRESHOLD, 16);

    // bad addresses and read-only registers
    for (int k = 0; k < 6; k++) begin
      bit [6:0] address;
      address = k == 0 ? 7'h05 : k == 1 ? 7'h06 : k == 2 ? 7'h07 : k == 3 ? 7'h12 : k == 4 ? 7'h40 : 7'h7F;
      reg_read(address, value, error, lost);
      reg_write(address, 32'hDEAD_BEEF, error, lost);
    end
    reg_write(REG_IDENTITY, 32'h1234_5678, error, lost);
    reg_write(REG_STATUS, 32'h1F, error, lost);
    reg_write(REG_COMMITS, 32'h55, error, lost);
    reg_read(REG_IDENTITY, value, error, lost);
    read_expect(REG_COMMITS, 0, "COMMITS after a refused write");

    // forwarding, interleaved with accesses for this node
    for (int k = 0; k < 24; k++) begin
      case (bench.below(5))
        0: packet = bench.ring_request(RING_READ, 7'(bench.random32()), 0, 1 + bench.below(127));
        1: packet = bench.ring_request(RING_WRITE, 7'(bench.random32()), bench.random32(), 1 + bench.below(127));
        2: packet = bench.ring_response_packet(RING_READ_RESPONSE, bench.below(2), 7'(bench.random32()), bench.random32());
        3: packet = bench.ring_response_packet(RING_WRITE_RESPONSE, bench.below(2), 7'(bench.random32()), 0);
        default: packet = bench.ring_request(RING_READ, REG_IDENTITY, 0, 0);
      endcase
      bench.ring_send.push_back(packet);
      forwarded.push_back(packet);
      if (bench.chance(30))
        write_ok(REG_THRESHOLD, 16);
    end
    for (int k = 0; k < 400 && forwarded.size() > 0; k++) begin
      while (forwarded.size() > 0 && forwarded[0].done)
        void'(forwarded.pop_front());
      ring_tick();
    end
    bench.check(forwarded.size() == 0, "forwarded ring packets did not all leave");

    // counting switched off, then on
    write_ok(REG_THRESHOLD, 2);
    write_ok(REG_CONTROL, 2);
    page = bench.fresh_page(1, 0, 127);
    make_hot(page, 3);
    tick(50);
    bench.check(bench.model.pages[page].epochs.size() == 1, "page nominated with CONTROL.count 0");
    write_ok(REG_CONTROL, 3);
    make_hot(page, 2);
    wait_until_state(page, REMAPPED);

    // migration switched off: counted but not nominated
    write_ok(REG_CONTROL, 1);
    page = bench.fresh_page(2, 0, 127);
    make_hot(page, 4);
    tick(50);
    bench.check(bench.model.pages[page].epochs.size() == 1, "page nominated with CONTROL.migrate 0");
    write_ok(REG_CONTROL, 3);

    // threshold lowered: a page already above the new THRESHOLD is nominated by its next lookup, once
    write_ok(REG_THRESHOLD, 20);
    page = bench.fresh_page(0, 0, 127);
    make_hot(page, 10);
    tick(50);
    bench.check(bench.model.pages[page].epochs.size() == 1, "page nominated at its tenth lookup with THRESHOLD 20");
    write_ok(REG_THRESHOLD, 5);
    make_hot(page, 1);
    tick(100);
    bench.check(bench.model.pages[page].epochs.size() > 1,
                "page counted 10 times under THRESHOLD 20 not nominated by its first lookup after THRESHOLD was lowered to 5");
    make_hot(page, 29);
    wait_idle();
    bench.check(bench.model.state_now(page) == REMAPPED && bench.model.pages[page].epochs.size() == 3,
                "page counted across the lowered THRESHOLD not migrated exactly once");
    // larger counts: 60 lookups under THRESHOLD 100, then THRESHOLD 50
    write_ok(REG_THRESHOLD, 100);
    page = bench.fresh_page(2, 0, 127);
    make_hot(page, 60);
    tick(50);
    bench.check(bench.model.pages[page].epochs.size() == 1, "page nominated at its 60th lookup with THRESHOLD 100");
    write_ok(REG_THRESHOLD, 50);
    make_hot(page, 1);
    tick(100);
    bench.check(bench.model.pages[page].epochs.size() > 1,
                "page counted 60 times under THRESHOLD 100 not nominated by its first lookup after THRESHOLD was lowered to 50");
    count_many(page, 4099);
    wait_idle();
    bench.check(bench.model.state_now(page) == REMAPPED && bench.model.pages[page].epochs.size() == 3,
                "page counted 60 times across the lowered THRESHOLD of 50 not migrated exactly once");

    // a retry and a commit show in the statistics
    write_ok(REG_THRESHOLD, 1);
    bench.completion_hold = 1;
    page = bench.fresh_page(3, 0, 127);
    make_hot(page, 1);
    wait_until_drained(page);
    void'(bench.snoop(page, 9, OP_OWN));
    tick(20);
    read_expect(REG_SNOOP_RETRIES, 1, "SNOOP_RETRIES");
    reg_read(REG_STATUS, value, error, lost);
    bench.check(!error && value[4:0] == 1, $sformatf("STATUS %h with one entry in use", value));
    bench.completion_hold = 0;
    wait_idle();
    check_statistics(1, 0, 0, 0);

    // accesses during a core reset and the table clear are refused
    write_ok(REG_THRESHOLD, 77);
    align_off_edge();
    core_rst_n = 0;
    fork
      begin
        #(400.0);
        core_rst_n = 1;
      end
      begin
        reg_read(REG_THRESHOLD, value, error, lost);
        bench.check(error, "THRESHOLD read during core reset not refused");
        reg_write(REG_THRESHOLD, 99, error, lost);
        bench.check(error, "THRESHOLD write during core reset not refused");
      end
    join
    reg_read(REG_THRESHOLD, value, error, lost);
    wait_core_ready();
    read_expect(REG_THRESHOLD, 16, "THRESHOLD after a core reset");
    read_expect(REG_IDENTITY, {16'h504D, REVISION, 8'(bench.model.entries)}, "IDENTITY after a core reset");
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after each
  task automatic first_accesses_after_core_reset();
    request_item first_lookup;
    request_item first_snoop;
    first_lookup = bench.lookup(bench.fresh_page(0, 0, 127), 0);
    first_snoop = bench.snoop(bench.fresh_page(1, 0, 127), 0, OP_READ);
    bench.bogus_ack_cycle = 0;
    bench.bogus_completion_cycle = 0;
    bench.ack_pending.push_back(bench.make_ack(0, 5, 31, 0, 0, 0));
    bench.completion_pending.push_back(bench.make_completion(0, 0, 31, 0, 0, 0, 0));
    wait_core_ready();
    wait_done(first_lookup);
    wait_done(first_snoop);
    bench.check(bench.first_l2_accept_cycle == bench.first_l2_ready_cycle,
          $sformatf("lookup waiting at reset accepted at %0d, ready first high at %0d", bench.first_l2_accept_cycle,
                    bench.first_l2_ready_cycle));
    bench.check(bench.first_snoop_accept_cycle == bench.first_snoop_ready_cycle,
          $sformatf("snoop waiting at reset accepted at %0d, ready first high at %0d", bench.first_snoop_accept_cycle,
                    bench.first_snoop_ready_cycle));
    bench.check(bench.bogus_ack_cycle == bench.first_ack_ready_cycle, "acknowledgement waiting at reset not taken in the first cycle");
    bench.check(bench.bogus_completion_cycle == bench.first_completion_ready_cycle,
          "completion waiting at reset not taken in the first cycle");
  endtask

  task automatic ring_first_access_after_reset();
    int waited;
    wait_ring_ready();
    waited = 0;
    while (bench.ring_probe != null && !bench.ring_probe.done && !bench.ring_probe.lost && waited < 400) begin
      ring_tick();
      waited++;
    end
    bench.check(bench.ring_probe != null && bench.ring_probe.done && !bench.ring_probe.lost, "ring access waiting at the ring reset got no answer");
    bench.check(bench.ring_probe_cycle == bench.ring_first_ready_cycle,
          $sformatf("ring access waiting at the reset went in at ring cycle %0d, ring_in_ready first high at %0d",
                    bench.ring_probe_cycle, bench.ring_first_ready_cycle));
    if (bench.ring_probe != null && bench.ring_probe.done) begin
      bit [31:0] value;
      bit error;
      bit lost;
      // refused if the core is still clearing its tables
      bench.read_result(bench.ring_probe, value, error, lost);
    end
    bench.ring_probe = null;
  endtask

  task automatic run_reset_traffic();
    start_up();
    bench.all_ready(READY_RANDOM, 80);
    bench.set_ready(PORT_RING_OUT, READY_RANDOM, 70);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 20;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 40;
    write_ok(REG_THRESHOLD, 3);
    bench.traffic_hot_percent = 60;
    bench.traffic_burst_percent = 2;
    bench.traffic_spread = 0;
    for (int round = 0; round < 2; round++) begin
      bench.pool.delete();
      bench.pool_lookups.delete();
      for (int k = 0; k < 24; k++) begin
        bench.pool.push_back(bench.fresh_page(bench.below(4), 0, 127));
        bench.pool_lookups.push_back(0);
      end

      // core reset alone, with register reads crossing during it
      fork
        traffic(1500);
        begin
          bit [31:0] value;
          bit error;
          bit lost;
          for (int k = 0; k < 40; k++)
            reg_read(REG_STATUS, value, error, lost);
        end
        begin
          tick(600);
          for (int k = 0; k < 800 && !(bench.model.busy_entries() > 0 && bench.ack_pending.size() > 0); k++)
            tick();
          bench.check(bench.model.busy_entries() > 0, "no migration in flight at the core reset");
          align_off_edge();
          bench.hold_in_reset = 1;
          bench.l2_send.delete();
          bench.snoop_send.delete();
          pulse_core_reset(60.0 + 30.0 * round);
          bench.l2_send.delete();
          bench.snoop_send.delete();
          first_accesses_after_core_reset();
          bench.hold_in_reset = 0;
        end
      join
      wait_idle(20000);
      write_ok(REG_THRESHOLD, 3);
      check_statistics(0);

      // ring reset alone: the core keeps its registers and traffic
      write_ok(REG_THRESHOLD, 5);
      fork
        traffic(1200);
        begin
          bit [31:0] value;
          bit error;
          bit lost;
          for (int k = 0; k < 30; k++)
            reg_read(REG_COMMITS, value, error, lost);
        end
        begin
          ring_tick(30);
          bench.ring_hold_in_reset = 1;
          pulse_ring_reset(50.0 + 20.0 * round);
          ring_first_access_after_reset();
          bench.ring_hold_in_reset = 0;
        end
      join
      wait_idle(20000);
      read_expect(REG_THRESHOLD, 5, "THRESHOLD kept over a ring reset");
      write_ok(REG_THRESHOLD, 3);
    end
    check_statistics(0);
  endtask

  // Resets at their minimum length, alone and together, from random states
  task automatic run_reset_minimum();
    start_up();
    bench.set_ready(PORT_RING_OUT, READY_RANDOM, 70);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 20;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 40;
    bench.completion_error_percent = 10;
    bench.traffic_hot_percent = 60;
    bench.traffic_burst_percent = 2;
    bench.traffic_spread = 0;
    for (int round = 0; round < 12; round++) begin
      int kind;
      int length;
      bench.all_ready(bench.chance(50) ? READY_RANDOM : READY_LONG, 70);
      bench.set_ready(PORT_RING_OUT, READY_RANDOM, 70);
      write_ok(REG_THRESHOLD, 2 + bench.below(3));
      bench.pool.delete();
      bench.pool_lookups.delete();
      for (int k = 0; k < 16; k++) begin
        bench.pool.push_back(bench.fresh_page(bench.below(4), 0, 255));
        bench.pool_lookups.push_back(0);
      end
      length = bench.between(50, 700);
      kind = round % 4;
      fork
        traffic(length + 40);
        begin
          bit [31:0] value;
          bit error;
          bit lost;
          for (int k = 0; k < 200 && bench.cycle >= 0; k++) begin
            reg_read(7'(bench.below(18)), value, error, lost);
            if (!bench.traffic_on)
              break;
          end
        end
        begin
          bench.traffic_on = 1;
          tick(length);
          bench.hold_in_reset = bench.chance(50);
          bench.ring_hold_in_reset = bench.chance(50);
          #(core_period * (0.05 + 0.9 * real'(bench.below(100)) / 100.0));
          case (kind)
            0: pulse_core_reset(40.0);
            1: pulse_ring_reset(40.0);
            2: pulse_both_resets(40.0, 0.0);
            default: pulse_both_resets(40.0, 0.5 + real'(bench.below(300)) / 10.0);
          endcase
          bench.traffic_on = 0;
          if (kind != 1) begin
            bench.l2_send.delete();
            bench.snoop_send.delete();
            first_accesses_after_core_reset();
          end
          if (bench.ring_hold_in_reset && kind != 0)
            ring_first_access_after_reset();
          else
            wait_ring_ready();
          bench.hold_in_reset = 0;
          bench.ring_hold_in_reset = 0;
        end
      join
      bench.all_ready(READY_ALWAYS, 100);
      wait_idle(20000);
      bench.threshold_uncertain = 0;
      bench.control_uncertain = 0;
      write_ok(REG_CONTROL, 3);
    end
    check_statistics(0);
  endtask

  // A reset landing in every cycle of a register access crossing between the clocks
  task automatic run_reset_sweep();
    ring_packet packet;
    longint start_time;
    real duration;
    int steps;
    bit [31:0] value;
    bit error;
    bit lost;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ring_gap_percent = 0;

    // length of one write from its header to its response
    packet = bench.ring_request(RING_WRITE, REG_THRESHOLD, 100, 0);
    @(negedge ring_clk);
    start_time = $realtime;
    ring_run(packet);
    duration = $realtime - start_time;
    bench.model.threshold = 100;
    steps = int'((duration + 20.0) / core_period);
    $display("register write takes %0.1f ns on the ring; sweeping %0d reset positions", duration, steps);

    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < steps; step += (mode == 0 ? 1 : 2)) begin
        bit [31:0] old_value;
        bit [31:0] after;
        old_value = bench.model.threshold;
        after = (old_value == 100) ? 200 : 100;
        packet = bench.ring_request(RING_WRITE, REG_THRESHOLD, after, 0);
        @(negedge ring_clk);
        bench.ring_send.push_back(packet);
        if (step > 0)
          #(core_period * real'(step));
        for (int k = 0; k < 3; k++)
          void'(bench.lookup(bench.cold_page(bench.below(4)), bench.below(32)));
        case (mode)
          0: pulse_ring_reset(40.0);
          1: pulse_core_reset(40.0);
          default: pulse_both_resets(40.0, 0.0);
        endcase
        if (mode == 1) begin
          for (int k = 0; k < 400 && !packet.done; k++)
            ring_tick();
          bench.check(packet.done, "register write crossing a core reset got no answer");
        end
        if (mode != 0) begin
          bench.l2_send.delete();
          wait_core_ready();
        end
        wait_ring_ready();
        for (int k = 0; k < 400 && !packet.done && !packet.lost; k++)
          ring_tick();
        // a write either lands wholly or not at all; the read below settles which
        if (mode == 0 && packet.done && !packet.error)
          bench.model.threshold = after;
        else if (!(mode == 1 && packet.done && packet.error)) begin
          bench.threshold_uncertain = 1;
          bench.threshold_alternative = after;
        end
        reg_read(REG_THRESHOLD, value, error, lost);
        bench.check(!error && !lost, "THRESHOLD read after a reset in the sweep failed");
        if (mode == 0)
          bench.check(value == old_value || value == after, $sformatf("THRESHOLD %0d after a ring reset during the write of %0d over %0d",
                                                             value, after, old_value));
        else if (mode == 1 && packet.done && !packet.error)
          bench.check(value == 16 || value == after, $sformatf("THRESHOLD %0d after a core reset during an accepted write",
                                                         value));
        else
          bench.check(value == 16 || value == after, $sformatf("THRESHOLD %0d after resets during a write", value));
        if (bench.trace)
          $display("trace %0d: sweep mode %0d step %0d: write %0s%0s, THRESHOLD %0d (error %0d lost %0d)", bench.cycle, mode,
                   step, packet.done ? "answered" : "", packet.lost ? "lost" : "", value, error, lost);
        bench.model.threshold = value;
        if (value != 100 && value != 200) begin
          write_ok(REG_THRESHOLD, 100);
        end
        tick(5);
      end
    end
    wait_idle();
  endtask

  // Lookups just ahead of the drain with their responses stalled at random. Install 1 answers then enter every
  // place of the response buffer, also in a cycle in which the head leaves, and wait there while their line's
  // drain command is due.
  task automatic drain_behind_responses(bit [29:0] page, int ready_percent);
    bench.set_ready(PORT_L2_RESPONSE, READY_RANDOM, ready_percent);
    make_hot(page, 2);
    for (int k = 0; k < 1500 && !bench.model.fully_drained(page); k++) begin
      if (bench.l2_send.size() == 0 && bench.l2_outstanding.size() < 2) begin
        int line;
        line = bench.below(LINES);
        if (bench.model.drain_entry >= 0 && bench.model.drain_next_line < LINES &&
            bench.model.tracker[bench.model.drain_entry].page == page)
          line = bench.model.drain_next_line + bench.between(2, 6);
        void'(bench.lookup(page, line < LINES ? line : LINES - 1));
      end
      tick();
    end
    bench.check(bench.model.fully_drained(page) || bench.model.state_now(page) == REMAPPED,
                $sformatf("page %h not drained under stalled lookup responses", page));
    bench.set_ready(PORT_L2_RESPONSE, READY_ALWAYS, 100);
    wait_idle();
  endtask

  // Host-copy changes followed at once by own snoops, which answer with the host-copy bit
  task automatic host_copy_snoops(bit [29:0] page, int base);
    int lines[11];
    int ops[11];
    lines = '{base, base, base + 1, base + 7, base, base, 0, 31, 0, base + 16, base + 17};
    ops = '{OP_RELEASE, OP_OWN, OP_RELEASE, OP_OWN, OP_READ, OP_OWN, OP_RELEASE, OP_RELEASE, OP_OWN, OP_RELEASE, OP_OWN};
    foreach (lines[k])
      void'(bench.snoop(page, lines[k] % LINES, ops[k]));
  endtask

  task automatic early_completions();
    for (int entry = 0; entry < bench.model.entries; entry++)
      for (int generation = 0; generation < 2; generation++) begin
        return_item item;
        item = bench.make_completion(0, 24'(bench.random32()), entry, generation, 0, 0, 0);
        item.forced = 1;
        bench.completion_pending.push_back(item);
      end
    while (bench.completion_pending.size() > 0 || bench.completion_presenting)
      tick();
    tick(5);
  endtask

  // Tracker: a full tracker with host-copy snoops, a refusal decided in the cycle of an error completion
  // and completions for entries without a copy command
  task automatic run_tracker();
    bit [29:0] holders[$];
    bit [29:0] failing;
    bit [29:0] rival;
    bit [29:0] page;
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.completion_delay_min = 3;
    bench.completion_delay_max = 20;
    write_ok(REG_THRESHOLD, 2);

    // install 1 answers held in the response buffer ahead of their line's drain
    for (int round = 0; round < 12; round++) begin
      page = bench.fresh_page(round % 4, 0, 127);
      // bit 12 of the page set, which only the drain check reads
      page = page_from(tag_of(page) | 20'h00004, index_of(page), bank_of(page));
      drain_behind_responses(page, 30 + 10 * (round % 6));
    end

    // every entry busy with its completion held, one of them to end in error
    bench.completion_hold = 1;
    for (int k = 0; k < bench.model.entries; k++)
      holders.push_back(bench.fresh_page(bench.below(4), 0, 127));
    failing = holders[bench.model.entries / 2];
    bench.completion_fail[failing] = 1;
    foreach (holders[k])
      make_hot(holders[k], 2);
    foreach (holders[k])
      wait_until_copy(holders[k]);
    bench.check(bench.model.busy_entries() == bench.model.entries, "tracker not full with every completion held");

    // back-to-back snoops to every migrating page
    foreach (holders[k])
      host_copy_snoops(holders[k], (3 * k) % LINES);
    while (!bench.requests_idle())
      tick();

    // a page on the failing page's slot waits at the queue head until the error completion frees both
    rival = page_from(tag_of(failing) ^ 20'h3C3C3, index_of(failing), bank_of(failing));
    make_hot(rival, 2);
    tick(40);
    bench.completion_release[failing] = 1;
    wait_until_copy(rival);
    bench.completion_hold = 0;
    bench.completion_release.delete();
    wait_idle();
    bench.check(bench.model.state_now(failing) == HOST, "page whose copy failed is not host resident");
    bench.check(bench.model.state_now(rival) == REMAPPED,
                "page on the slot freed by an error completion was not migrated");
    foreach (holders[k])
      if (holders[k] != failing)
        lookup_all_lines(holders[k], -1);

    // completions for every entry while all are draining, then while all wait with their copy commands held
    // back; either generation must be dropped
    write_ok(REG_THRESHOLD, 2);
    holders.delete();
    bench.set_ready(PORT_DRAIN, READY_RANDOM, 0);
    for (int k = 0; k < bench.model.entries; k++) begin
      holders.push_back(bench.fresh_page(bench.below(4), 0, 127));
      make_hot(holders[k], 2);
    end
    tick(100);
    early_completions();
    bench.set_ready(PORT_COPY, READY_RANDOM, 0);
    bench.set_ready(PORT_DRAIN, READY_ALWAYS, 100);
    foreach (holders[k])
      wait_until_drained(holders[k]);
    tick(20);
    early_completions();
    bench.set_ready(PORT_COPY, READY_ALWAYS, 100);
    wait_idle();
    foreach (holders[k])
      bench.check(bench.model.state_now(holders[k]) == REMAPPED,
                  $sformatf("page %h did not commit after completions sent ahead of its copy", holders[k]));
    bench.check(bench.model.completion_drops == 4 * bench.model.entries,
                $sformatf("model counts %0d dropped completions, expected %0d", bench.model.completion_drops,
                          4 * bench.model.entries));
    check_statistics(1, 0, 0, 0);
  endtask

  // Counter replacement: a free entry first, else the lower count, entry 0 on a tie
  task automatic replacement_case(int bank, int pattern);
    bit [29:0] pages[3];
    int steps[$];
    int winner;
    pages[0] = bench.fresh_page(bank, 0, 127);
    pages[1] = page_from(tag_of(pages[0]) ^ 20'h11111, index_of(pages[0]), 2'(bank));
    pages[2] = page_from(tag_of(pages[0]) ^ 20'h22222, index_of(pages[0]), 2'(bank));
    case (pattern)
      // the lower count, in entry 1, is replaced
      0: begin
        steps = '{0, 0, 0, 1, 1, 2, 0, 0};
        winner = 0;
      end
      // a tie replaces entry 0
      1: begin
        steps = '{0, 0, 1, 1, 2, 1, 1, 1};
        winner = 1;
      end
      // the lower count, in entry 0, is replaced
      default: begin
        steps = '{0, 1, 1, 1, 2, 1, 1};
        winner = 1;
      end
    endcase
    foreach (steps[k])
      void'(bench.lookup(pages[steps[k]], bench.below(LINES)));
    wait_idle();
    for (int k = 0; k < 3; k++)
      if (k == winner)
        bench.check(bench.model.state_now(pages[k]) == REMAPPED,
                    $sformatf("bank %0d case %0d: page %h did not reach the threshold", bank, pattern, pages[k]));
      else
        bench.check(bench.model.pages[pages[k]].epochs.size() == 1,
                    $sformatf("bank %0d case %0d: page %h was migrated", bank, pattern, pages[k]));
  endtask

  // Line-state changes on seven remapped pages of one bank in back-to-back cycles
  task automatic buffer_fill(int bank);
    bit [29:0] pages[$];
    write_ok(REG_THRESHOLD, 1);
    for (int k = 0; k < 7; k++) begin
      pages.push_back(bench.fresh_page(bank, 0, 127));
      make_hot(pages[k], 1);
    end
    foreach (pages[k])
      wait_until_state(pages[k], REMAPPED);
    write_ok(REG_THRESHOLD, 0);
    for (int round = 0; round < 8; round++) begin
      // own then release on the same lines, so that every snoop changes its line
      foreach (pages[k]) begin
        void'(bench.snoop(pages[k], (round / 2 * 5 + k) % LINES, round % 2 == 0 ? OP_OWN : OP_RELEASE));
        // later rounds keep the bank busy with lookups as well
        if (round >= 4)
          void'(bench.lookup(pages[(k + round) % pages.size()], bench.below(LINES)));
      end
      while (!bench.requests_idle())
        tick();
      foreach (pages[k])
        void'(bench.lookup(pages[k], (round / 2 * 5 + k) % LINES));
      while (!bench.requests_idle())
        tick();
    end
    foreach (pages[k])
      lookup_all_lines(pages[k], -1);
  endtask

  // A commit, then a release, in a bank read in every cycle by one pipe or the other, or by both at once
  task automatic writes_under_traffic(int bank, bit both);
    bit [29:0] held;
    request_item items[$];
    longint committed;
    longint visible;
    int other;
    write_ok(REG_THRESHOLD, 1);
    bench.completion_hold = 1;
    held = bench.fresh_page(bank, 0, 127);
    make_hot(held, 1);
    wait_until_copy(held);
    write_ok(REG_THRESHOLD, 0);
    for (int k = 0; k < 300; k++) begin
      if (k == 60)
        bench.completion_release[held] = 1;
      other = (bank + 1 + bench.below(3)) % 4;
      if (k % 2 == 0) begin
        items.push_back(bench.lookup(held, bench.below(LINES)));
        void'(bench.snoop(both ? page_from(20'(bench.random32()), 8'(bench.between(128, 255)), 2'(bank)) :
                          bench.cold_page(other), bench.below(LINES), OP_READ));
      end else begin
        void'(bench.lookup(both ? held : bench.cold_page(other), bench.below(LINES)));
        void'(bench.snoop(page_from(20'(bench.random32()), 8'(bench.between(128, 255)), 2'(bank)), bench.below(LINES),
                          OP_READ));
      end
      tick();
    end
    wait_idle();
    bench.completion_hold = 0;
    bench.completion_release.delete();
    committed = bench.model.pages[held].committed_at;
    visible = 0;
    foreach (items[k]) begin
      if (items[k].response[17:16] != REMAPPED && items[k].accepted_at - committed > visible)
        visible = items[k].accepted_at - committed;
      if (items[k].accepted_at >= committed + 32)
        bench.check(items[k].response[17:16] == REMAPPED,
                    $sformatf("lookup accepted %0d cycles after the completion in bank %0d does not see the commit",
                              items[k].accepted_at - committed, bank));
    end
    if (both)
      $display("bank %0d read by both pipes in every cycle: commit seen %0d cycles after the completion", bank, visible + 1);
    else
      $display("bank %0d read by one pipe in every cycle: commit seen %0d cycles after the completion", bank, visible + 1);

    // release under the same load, with no lookup of the page
    fork
      for (int k = 0; k < 900; k++) begin
        other = (bank + 1 + bench.below(3)) % 4;
        void'(bench.lookup(k % 2 == 0 || both ? bench.cold_page(bank) : bench.cold_page(other), bench.below(LINES)));
        void'(bench.snoop(k % 2 == 1 || both ? page_from(20'(bench.random32()), 8'(bench.between(128, 255)), 2'(bank)) :
                          bench.cold_page(other), bench.below(LINES), OP_READ));
        tick();
      end
      begin
        bit [31:0] value;
        bit error;
        bit lost;
        tick(40);
        write_ok(REG_RELEASE, held);
        ring_tick(10);
        reg_read(REG_STATUS, value, error, lost);
        bench.check(!error && !lost && !value[9], $sformatf("release in bank %0d still pending under traffic (STATUS %h)",
                                                              bank, value));
      end
    join
    wait_idle();
    wait_release_done();
    lookup_all_lines(held, -1);
  endtask

  // Table banks: counter replacement, the line-state buffer full, and table writes under load
  task automatic run_banks();
    start_up();
    bench.all_ready(READY_ALWAYS, 100);
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.completion_delay_min = 3;
    bench.completion_delay_max = 20;
    write_ok(REG_THRESHOLD, 5);
    for (int bank = 0; bank < 4; bank++)
      for (int pattern = 0; pattern < 3; pattern++)
        replacement_case(bank, pattern);
    for (int bank = 0; bank < 4; bank++)
      buffer_fill(bank);
    for (int bank = 0; bank < 4; bank++) begin
      writes_under_traffic(bank, 0);
      writes_under_traffic(bank, 1);
    end
    check_statistics(1, 0, 0, 0);
  endtask

  // Watchdog, at about three times the longest run
  initial begin
    real limit;
    limit = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH ERROR watchdog expired at %0t", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    real period;
    int seed_argument;
    bench = new();
    sweeps_across_commit = 0;
    core_fall_time = 0;
    ring_fall_time = 0;
    trace_from = 0;
    trace_to = 0;
    begin
      int traced;
      if ($value$plusargs("trace_page=%h", traced)) begin
        bench_log::traced_page = traced;
        bench_log::tracing = 1;
      end
    end
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 40;
    core_period = 1.2195;
    ring_period = 10.0;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    seed_argument = 1;
    if ($value$plusargs("seed=%d", seed_argument))
      ;
    seed = seed_argument;
    bench.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    bench.ring_random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    ring_phase = 1.0 + real'(bench.random32() % 800) / 100.0;

    // Bench state
    bench.cycle = 0;
    bench.ring_cycle = 0;
    bench.armed = 0;
    core_rst_n = 1;
    ring_rst_n = 1;
    core_clk = 0;
    ring_clk = 0;
    l2_req_valid = 0;
    l2_req_data = 0;
    snoop_req_valid = 0;
    snoop_req_data = 0;
    l2_rsp_ready = 1;
    snoop_rsp_ready = 1;
    drain_cmd_ready = 1;
    copy_cmd_ready = 1;
    drain_ack_valid = 0;
    drain_ack_data = 0;
    copy_cpl_valid = 0;
    copy_cpl_data = 0;
    ring_in_valid = 0;
    ring_in_frame = 0;
    ring_in_data = 0;
    ring_out_ready = 1;
    scan_enable = 0;
    test_mode = 0;
    scan_in = 0;
    bench.l2_presenting = 0;
    bench.snoop_presenting = 0;
    bench.l2_stalls = 0;
    bench.snoop_stalls = 0;
    bench.worst_lookup = 0;
    bench.worst_snoop = 0;
    bench.l2_accepted_total = 0;
    bench.snoop_accepted_total = 0;
    bench.next_l2_id = 0;
    bench.next_snoop_id = 16'h8000;
    bench.l2_gap_percent = 0;
    bench.snoop_gap_percent = 0;
    bench.hold_in_reset = 0;
    bench.ack_presenting = 0;
    bench.completion_presenting = 0;
    bench.ack_delay_min = 1;
    bench.ack_delay_max = 10;
    bench.ack_bad_percent = 0;
    bench.completion_delay_min = 5;
    bench.completion_delay_max = 30;
    bench.completion_error_percent = 0;
    bench.completion_bad_percent = 0;
    bench.ack_hold = 0;
    bench.completion_hold = 0;
    bench.ack_slow_enable = 0;
    bench.ack_slow_page = 0;
    bench.ack_slow_line = 0;
    bench.ack_slow_delay = 0;
    bench.first_ack_ready_cycle = -1;
    bench.first_completion_ready_cycle = -1;
    bench.bogus_ack_cycle = -1;
    bench.first_l2_accept_cycle = -1;
    bench.first_snoop_accept_cycle = -1;
    bench.ring_probe = null;
    bench.ring_probe_cycle = -1;
    bench.trace = $test$plusargs("trace");
    bench.bogus_completion_cycle = -1;
    bench.drain_seen = 0;
    bench.copy_seen = 0;
    bench.l2_rsp_previous_valid = 0;
    bench.snoop_rsp_previous_valid = 0;
    bench.drain_previous_valid = 0;
    bench.copy_previous_valid = 0;
    bench.drain_in_progress = 0;
    bench.drain_clean = 0;
    bench.worst_drain = 0;
    bench.drained_clean_pages = 0;
    bench.core_reset_seen = 0;
    bench.core_waiting_ready = 0;
    bench.core_ready_seen = 0;
    bench.l2_ready_seen = 0;
    bench.snoop_ready_seen = 0;
    bench.measuring = 0;
    bench.window_cycles = 0;
    bench.window_l2 = 0;
    bench.window_snoop = 0;
    bench.ring_presenting = 0;
    bench.ring_flit_index = 0;
    bench.ring_gap_percent = 0;
    bench.ring_previous_valid = 0;
    bench.ring_waiting_ready = 0;
    bench.ring_hold_in_reset = 0;
    bench.threshold_uncertain = 0;
    bench.control_uncertain = 0;
    bench.print_drain_figure = 0;
    bench.checks_done = 0;
    bench.traffic_on = 0;
    bench.burst_active = 0;
    bench.bursts_started = 0;
    bench.last_l2_bank = 0;
    bench.traffic_hot_percent = 50;
    bench.traffic_burst_percent = 0;
    bench.traffic_spread = 0;
    for (int port = 0; port < 5; port++)
      bench.set_ready(port, READY_ALWAYS, 100);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "returns": run_returns();
      "queue": run_queue();
      "commit": run_commit();
      "ring": run_ring();
      "reset_traffic": run_reset_traffic();
      "reset_minimum": run_reset_minimum();
      "reset_sweep": run_reset_sweep();
      "tracker": run_tracker();
      "banks": run_banks();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    tick(20);
    bench.check(bench.l2_outstanding.size() == 0 && bench.snoop_outstanding.size() == 0, "requests left without a response");
    bench.check(bench.lookup_checks.size() == 0, "lookup responses left unchecked");
    bench.model.verify_allocations(FOREVER, bench.cycle);
    if (test_name == "workload" || bench.print_drain_figure) begin
      if (bench.drained_clean_pages > 0)
        $display("FIGURE drain_cycles %0d", bench.worst_drain);
    end
    if (bench.l2_accepted_total > 0)
      $display("FIGURE lookup_latency %0d", bench.worst_lookup);
    if (bench.snoop_accepted_total > 0)
      $display("FIGURE snoop_latency %0d", bench.worst_snoop);
    $display("run %s: %0d core cycles, %0d lookups, %0d snoops, %0d commits, %0d checks, %0d errors", test_name, bench.cycle,
             bench.l2_accepted_total, bench.snoop_accepted_total, bench.model.commits, bench.checks_done, bench_log::errors);
    if (bench_log::errors == 0 && bench.checks_done > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Stop early once the errors pile up
  always @(negedge core_clk) begin
    if (bench_log::errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

