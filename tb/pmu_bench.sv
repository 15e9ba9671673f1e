// Bench state, neighbours and helpers of the page-migration unit testbench
package pmu_bench_pkg;
  import pmu_model_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG = 2;

  localparam int PORT_L2_RESPONSE = 0;
  localparam int PORT_SNOOP_RESPONSE = 1;
  localparam int PORT_DRAIN = 2;
  localparam int PORT_COPY = 3;
  localparam int PORT_RING_OUT = 4;

  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ_RESPONSE = 2;
  localparam int RING_WRITE_RESPONSE = 3;

  class bench_context;
    // Model and random numbers
    pmu_model model;
    longint unsigned random_state;
    longint unsigned ring_random_state;

    // Requests
    longint cycle;
    bit armed;
    request_item l2_send[$];
    request_item l2_outstanding[$];
    request_item l2_current;
    bit l2_presenting;
    request_item snoop_send[$];
    request_item snoop_outstanding[$];
    request_item snoop_current;
    bit snoop_presenting;
    request_item lookup_checks[$];
    bit [15:0] next_l2_id;
    bit [15:0] next_snoop_id;
    int l2_gap_percent;
    int snoop_gap_percent;
    bit hold_in_reset;

    // Latency and rate
    longint conflict_edge = -1;
    longint l2_stalls;
    longint snoop_stalls;
    int worst_lookup;
    int worst_snoop;
    longint l2_accepted_total;
    longint snoop_accepted_total;
    bit measuring;
    longint window_cycles;
    longint window_l2;
    longint window_snoop;

    // Output readiness
    int ready_mode[5];
    int ready_percent[5];
    int ready_count[5];
    bit ready_level[5];

    // Drain acknowledgement and copy-engine neighbours
    return_item ack_pending[$];
    return_item completion_pending[$];
    bit ack_presenting;
    bit completion_presenting;
    bit [15:0] ack_presented;
    bit [31:0] completion_presented;
    int ack_delay_min;
    int ack_delay_max;
    int ack_bad_percent;
    int completion_delay_min;
    int completion_delay_max;
    int completion_error_percent;
    int completion_bad_percent;
    bit ack_hold;
    bit completion_hold;
    bit completion_release[bit [29:0]];
    bit completion_fail[bit [29:0]];
    bit [29:0] ack_slow_page;
    int ack_slow_line;
    int ack_slow_delay;
    bit ack_slow_enable;

    // Output monitors
    bit drain_seen;
    bit copy_seen;
    bit l2_rsp_previous_valid;
    bit l2_rsp_previous_ready;
    bit [63:0] l2_rsp_previous_data;
    bit snoop_rsp_previous_valid;
    bit snoop_rsp_previous_ready;
    bit [31:0] snoop_rsp_previous_data;
    bit drain_previous_valid;
    bit drain_previous_ready;
    bit [63:0] drain_previous_data;
    bit copy_previous_valid;
    bit copy_previous_ready;
    bit [63:0] copy_previous_data;
    longint drain_first_edge;
    bit drain_clean;
    bit drain_in_progress;
    int worst_drain;
    int drained_clean_pages;

    // Resets
    bit core_reset_seen;
    longint core_rise_cycle;
    bit core_waiting_ready;
    bit core_ready_seen;
    bit l2_ready_seen;
    bit snoop_ready_seen;
    longint busy_from[$];
    longint busy_to[$];
    longint first_l2_ready_cycle;
    longint first_snoop_ready_cycle;
    longint first_l2_accept_cycle;
    longint first_snoop_accept_cycle;
    longint first_ack_ready_cycle;
    longint first_completion_ready_cycle;
    longint bogus_ack_cycle;
    longint bogus_completion_cycle;

    // Register ring
    longint ring_cycle;
    ring_packet ring_send[$];
    ring_packet ring_current;
    int ring_flit_index;
    bit ring_presenting;
    ring_packet ring_expected[$];
    bit [15:0] ring_received[$];
    int ring_gap_percent;
    bit ring_previous_valid;
    bit ring_previous_ready;
    bit [16:0] ring_previous_flit;
    bit ring_waiting_ready;
    int ring_cycles_since_rise;
    longint ring_first_ready_cycle;
    bit ring_hold_in_reset;
    ring_packet ring_probe;
    longint ring_probe_cycle;
    int ring_clear_lag = 40;

    // Register values a reset or lost access leaves open
    bit threshold_uncertain;
    int threshold_alternative;
    bit control_uncertain;
    int control_alternative;

    // Traffic
    bit slot_taken[bit [9:0]];
    bit traffic_on;
    bit [29:0] pool[$];
    int pool_lookups[$];
    int traffic_hot_percent;
    int traffic_burst_percent;
    int traffic_spread;
    bit [29:0] burst_page;
    int burst_line;
    bit burst_active;
    int bursts_started;
    int last_l2_bank;
    int bank_run[4];

    // Run status
    bit print_drain_figure;
    int checks_done;
    bit trace;

    // The ring master draws from a stream of its own. A ring edge can fall in the same instant as a core
    // edge, and the simulator may run the two edge blocks in either order, so one shared stream made the
    // stimulus depend on the simulator's scheduling.
    function int unsigned random32(bit ring = 0);
      if (ring) begin
        ring_random_state ^= ring_random_state << 13;
        ring_random_state ^= ring_random_state >> 7;
        ring_random_state ^= ring_random_state << 17;
        return ring_random_state[47:16];
      end
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int below(int limit, bit ring = 0);
      if (limit <= 1)
        return 0;
      return int'(random32(ring) % limit);
    endfunction

    function bit chance(int percent, bit ring = 0);
      return below(100, ring) < percent;
    endfunction

    function void fail(string text);
      bench_log::error(cycle, text);
    endfunction

    function void check(bit condition, string text);
      checks_done++;
      if (!condition)
        fail(text);
    endfunction

    function bit next_ready(int port);
      case (ready_mode[port])
        READY_ALWAYS: return 1;
        READY_RANDOM: return chance(ready_percent[port], port == PORT_RING_OUT);
        default: begin
          if (ready_count[port] <= 0) begin
            ready_level[port] = !ready_level[port];
            ready_count[port] = ready_level[port] ? 1 + below(30, port == PORT_RING_OUT)
                                                  : 1 + below(ready_percent[port], port == PORT_RING_OUT);
          end
          ready_count[port]--;
          return ready_level[port];
        end
      endcase
    endfunction

    function void set_ready(int port, int mode, int percent);
      ready_mode[port] = mode;
      ready_percent[port] = percent;
      ready_count[port] = 0;
      ready_level[port] = 1;
    endfunction

    function void all_ready(int mode, int percent);
      for (int port = 0; port < 5; port++)
        set_ready(port, mode, percent);
    endfunction

    function request_item lookup(bit [29:0] page, int line);
      request_item item;
      item = new();
      item.page = page;
      item.line = line;
      item.op = 0;
      item.id = next_l2_id;
      next_l2_id++;
      item.data = {6'b0, item.id, address_of(page, line, 7'(random32()))};
      l2_send.push_back(item);
      return item;
    endfunction

    function request_item snoop(bit [29:0] page, int line, int op);
      request_item item;
      item = new();
      item.page = page;
      item.line = line;
      item.op = op;
      item.id = next_snoop_id;
      next_snoop_id++;
      item.data = {4'b0, item.id, 2'(op), address_of(page, line, 7'(random32()))};
      snoop_send.push_back(item);
      return item;
    endfunction

    function return_item make_ack(bit [29:0] page, int line, int entry, bit generation, int delay, bit legal);
      return_item item;
      item = new();
      item.due = cycle + delay;
      item.data = {16'b0, 5'b0, generation, 5'(entry), 5'(line)};
      item.page = page;
      item.legal = legal;
      item.serial = entry < model.entries ? model.tracker[entry].serial : 0;
      return item;
    endfunction

    function return_item make_completion(bit [29:0] page, bit [23:0] frame, int entry, bit generation,
                                                   bit failed, int delay, bit legal);
      return_item item;
      item = new();
      item.due = cycle + delay;
      item.data = {1'b0, failed, generation, 5'(entry), frame};
      item.page = page;
      item.legal = legal;
      item.serial = entry < model.entries ? model.tracker[entry].serial : 0;
      return item;
    endfunction

    // A repeated return reaches the unit before its entry is allocated a second time after the command
    function bit too_late(return_item item, int entry);
      return !item.legal && entry < model.entries && model.tracker[entry].serial - item.serial >= 2;
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function void schedule_ack(bit [63:0] command);
      bit [29:0] page;
      int line;
      int entry;
      bit generation;
      int delay;
      page = command[29:0];
      line = command[34:30];
      entry = command[39:35];
      generation = command[40];
      delay = between(ack_delay_min, ack_delay_max);
      if (ack_slow_enable && page == ack_slow_page && line == ack_slow_line)
        delay = ack_slow_delay;
      ack_pending.push_back(make_ack(page, line, entry, generation, delay, 1));
      if (chance(ack_bad_percent)) begin
        case (below(4))
          0: ack_pending.push_back(make_ack(page, line, entry, generation, delay + between(1, 40), 0));
          1: if (model.entries < 32)
               ack_pending.push_back(make_ack(page, below(32), between(model.entries, 31), below(2), between(0, 20), 0));
          2: ack_pending.push_back(make_ack(page, below(32), entry, !generation, between(0, 20), 0));
          default: begin
            int other;
            other = below(model.entries);
            if (!model.tracker[other].busy && model.tracker[other].generation_known)
              ack_pending.push_back(make_ack(page, below(32), other, model.tracker[other].generation,
                                             between(0, 20), 0));
          end
        endcase
      end
    endfunction

    function void schedule_completion(bit [63:0] command);
      bit [29:0] page;
      int entry;
      bit generation;
      bit failed;
      bit [23:0] frame;
      int delay;
      page = command[29:0];
      entry = command[34:30];
      generation = command[35];
      failed = chance(completion_error_percent);
      if (completion_fail.exists(page)) begin
        failed = completion_fail[page];
        completion_fail.delete(page);
      end
      frame = 24'(random32());
      delay = between(completion_delay_min, completion_delay_max);
      completion_pending.push_back(make_completion(page, frame, entry, generation, failed, delay, 1));
      if (chance(completion_bad_percent)) begin
        case (below(4))
          0: completion_pending.push_back(make_completion(page, 24'(random32()), entry, generation, below(2),
                                                          delay + between(1, 40), 0));
          1: if (model.entries < 32)
               completion_pending.push_back(make_completion(page, 24'(random32()), between(model.entries, 31),
                                                            below(2), 0, between(0, 20), 0));
          2: completion_pending.push_back(make_completion(page, 24'(random32()), entry, !generation, 0,
                                                          between(0, 20), 0));
          default: begin
            int other;
            other = below(model.entries);
            completion_pending.push_back(make_completion(page, 24'(random32()), other,
                                                         model.tracker[other].generation, 0, between(0, 20), 0));
          end
        endcase
      end
    endfunction

    function return_item pick_due(ref return_item pending[$], input bit is_ack);
      int due[$];
      int choice;
      return_item item;
      for (int k = 0; k < pending.size(); k++) begin
        if (pending[k].due > cycle || is_ack && ack_hold)
          continue;
        if (!is_ack && pending[k].legal && completion_hold && !completion_release.exists(pending[k].page))
          continue;
        due.push_back(k);
      end
      if (due.size() == 0)
        return null;
      choice = due[below(due.size())];
      item = pending[choice];
      pending.delete(choice);
      return item;
    endfunction

    function bit core_busy_over(longint from, longint to, output bit partly);
      bit enclosed;
      enclosed = 0;
      partly = 0;
      for (int k = 0; k < busy_from.size(); k++) begin
        if (busy_from[k] <= from && busy_to[k] >= to)
          enclosed = 1;
        else if (busy_from[k] <= to && busy_to[k] >= from)
          partly = 1;
      end
      return enclosed;
    endfunction

    function int ring_packet_length(bit [15:0] header);
      return header[15:14] == RING_READ ? 1 : 3;
    endfunction

    function bit requests_idle();
      return l2_send.size() == 0 && !l2_presenting && l2_outstanding.size() == 0 && lookup_checks.size() == 0 &&
             snoop_send.size() == 0 && !snoop_presenting && snoop_outstanding.size() == 0;
    endfunction

    function ring_packet ring_request(int kind, bit [6:0] address, bit [31:0] data, int hop);
      ring_packet packet;
      packet = new();
      packet.kind = kind;
      packet.address = address;
      packet.write_data = data;
      packet.hop = hop;
      packet.consumed = hop == 0;
      packet.flits.push_back({2'(kind), 7'(hop), address});
      if (kind == RING_WRITE) begin
        packet.flits.push_back(data[15:0]);
        packet.flits.push_back(data[31:16]);
      end
      if (hop != 0) begin
        packet.expected.push_back({2'(kind), 7'(hop - 1), address});
        if (kind == RING_WRITE) begin
          packet.expected.push_back(data[15:0]);
          packet.expected.push_back(data[31:16]);
        end
      end
      return packet;
    endfunction

    function ring_packet ring_response_packet(int kind, bit error, bit [6:0] address, bit [31:0] data);
      ring_packet packet;
      packet = new();
      packet.kind = kind;
      packet.address = address;
      packet.consumed = 0;
      packet.flits.push_back({2'(kind), error, 6'b0, address});
      packet.flits.push_back(data[15:0]);
      packet.flits.push_back(data[31:16]);
      packet.expected = packet.flits;
      return packet;
    endfunction

    // The ring learns that the tables are clear through a synchronizer, so an access arriving up to
    // ring_clear_lag core cycles after the readies rose may still be refused.
    function void check_busy_error(ring_packet packet, bit refused_for_address);
      bit partly;
      bit lagging;
      bit enclosed;
      string window;
      enclosed = core_busy_over(packet.header_cycle - ring_clear_lag, packet.response_cycle, lagging);
      window = $sformatf("between cycles %0d and %0d", packet.header_cycle, packet.response_cycle);
      if (busy_from.size() > 0)
        window = {window, $sformatf(", last core reset from %0d, ready at %0d", busy_from[busy_from.size() - 1],
                                    busy_to[busy_to.size() - 1])};
      if (refused_for_address)
        check(packet.error, $sformatf("ring access to register %h not answered with error", packet.address));
      else if (core_busy_over(packet.header_cycle, packet.response_cycle, partly))
        check(packet.error, $sformatf("ring access to register %h during core reset or table clear not refused (%s)",
                                      packet.address, window));
      else if (!enclosed && !lagging)
        check(!packet.error, $sformatf("ring access to register %h refused with the core running (%s)", packet.address,
                                       window));
    endfunction

    function bit [31:0] expected_register(bit [6:0] address, output bit known);
      known = 1;
      case (address)
        REG_IDENTITY: return {16'h504D, REVISION, 8'(model.entries)};
        REG_CONTROL: begin
          known = !control_uncertain;
          return {30'b0, model.control_migrate, model.control_count};
        end
        REG_THRESHOLD: begin
          known = !threshold_uncertain;
          return model.threshold;
        end
        REG_RELEASE: return {2'b0, model.release_page};
        default: begin
          known = 0;
          return 0;
        end
      endcase
    endfunction

    function void read_result(ring_packet packet, output bit [31:0] value, output bit error, output bit lost);
      bit known;
      bit [31:0] expected;
      bit [6:0] address;
      address = packet.address;
      value = packet.read_data;
      error = packet.error;
      lost = packet.lost || !packet.done;
      if (lost)
        return;
      check_busy_error(packet, !register_exists(address));
      if (error) begin
        check(value == 0, $sformatf("refused read of register %h returned %h", address, value));
        return;
      end
      expected = expected_register(address, known);
      begin
        bit partly;
        // a read that met a core reset may carry the value from before it
        if (core_busy_over(packet.header_cycle - ring_clear_lag, packet.response_cycle, partly) || partly)
          known = 0;
      end
      if (known)
        check(value == expected, $sformatf("register %h read %h, expected %h", address, value, expected));
      if (address == REG_THRESHOLD && threshold_uncertain) begin
        check(value == model.threshold || value == threshold_alternative,
              $sformatf("THRESHOLD read %0d, expected %0d or %0d", value, model.threshold, threshold_alternative));
        model.threshold = value;
        threshold_uncertain = 0;
      end
      if (address == REG_CONTROL && control_uncertain) begin
        check(value == {model.control_migrate, model.control_count} || value == control_alternative,
              $sformatf("CONTROL read %0d", value));
        model.control_count = value[0];
        model.control_migrate = value[1];
        control_uncertain = 0;
      end
      if ((address == REG_THRESHOLD || address == REG_CONTROL) && !threshold_uncertain && !control_uncertain &&
          model.settings_settled_at == FOREVER)
        model.settings_settled_at = cycle;
      if (address == REG_STATUS && !value[9])
        model.releases_done(cycle);
      if (address == REG_STATUS)
        check(value[31:10] == 0 && value[7:5] == 0, $sformatf("STATUS reserved bits set in %h", value));
    endfunction

    function void write_result(ring_packet packet, output bit error, output bit lost);
      bit [6:0] address;
      bit [31:0] value;
      bit partly;
      address = packet.address;
      value = packet.write_data;
      error = packet.error;
      lost = packet.lost || !packet.done;
      if (!lost)
        check_busy_error(packet, !register_exists(address) || !register_writable(address));
      else
        partly = 1;
      if (!lost && error)
        return;
      if (!lost)
        void'(core_busy_over(packet.header_cycle, packet.response_cycle, partly));
      // a write lost to a ring reset, or one that overlapped a core reset, may or may not have landed
      if (partly) begin
        if (address == REG_THRESHOLD || address == REG_CONTROL)
          model.settings_settled_at = FOREVER;
        if (address == REG_THRESHOLD) begin
          threshold_uncertain = 1;
          threshold_alternative = value[11:0];
        end
        if (address == REG_CONTROL) begin
          control_uncertain = 1;
          control_alternative = value[1:0];
        end
        return;
      end
      if ((address == REG_CONTROL || address == REG_THRESHOLD) && !threshold_uncertain && !control_uncertain)
        model.settings_settled_at = cycle;
      case (address)
        REG_CONTROL: begin
          model.control_count = value[0];
          model.control_migrate = value[1];
        end
        REG_THRESHOLD: model.threshold = value[11:0];
        REG_RELEASE: void'(model.release_page_now(value[29:0], packet.header_cycle, cycle));
        default: ;
      endcase
    endfunction

    function bit [29:0] fresh_page(int bank, int index_low, int index_high);
      bit [29:0] page;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        page = page_from(20'(random32()), 8'(between(index_low, index_high)), 2'(bank));
        if (!slot_taken.exists(slot_of(page))) begin
          slot_taken[slot_of(page)] = 1;
          return page;
        end
      end
      fail("bench ran out of free slots");
      return page;
    endfunction

    function bit [29:0] cold_page(int bank);
      return page_from(20'(random32()), 8'(between(128, 255)), 2'(bank));
    endfunction

    function int random_op();
      int pick;
      pick = below(100);
      if (pick < 50)
        return OP_READ;
      if (pick < 70)
        return OP_OWN;
      if (pick < 97)
        return OP_RELEASE;
      return OP_RESERVED;
    endfunction

    function bit [29:0] remapped_pool_page(output bit found);
      int start;
      found = 0;
      if (pool.size() == 0)
        return 0;
      start = below(pool.size());
      for (int k = 0; k < pool.size(); k++) begin
        bit [29:0] page;
        page = pool[(start + k) % pool.size()];
        if (model.state_now(page) == REMAPPED && model.settled(page, cycle)) begin
          found = 1;
          return page;
        end
      end
      return 0;
    endfunction

    // Spread traffic also leaves every table bank one free cycle in three, for the table writes
    function bit bank_rested(int bank);
      return !traffic_spread || bank_run[bank] < 2;
    endfunction

    function void traffic_pair();
      int snoop_bank;
      int l2_bank;
      bit [29:0] snoop_target;
      int allowed[$];
      bit [29:0] target;
      if (!burst_active && chance(traffic_burst_percent)) begin
        bit found;
        burst_page = remapped_pool_page(found);
        if (found) begin
          burst_active = 1;
          burst_line = 0;
          bursts_started++;
        end
      end
      snoop_target = cold_page(below(4));
      if (burst_active && bank_rested(bank_of(burst_page))) begin
        snoop_target = burst_page;
        void'(snoop(snoop_target, burst_line, random_op()));
        burst_line++;
        if (burst_line == LINES)
          burst_active = 0;
      end else begin
        if (pool.size() > 0 && chance(40))
          snoop_target = pool[below(pool.size())];
        for (int attempt = 0; attempt < 8 && !bank_rested(bank_of(snoop_target)); attempt++)
          snoop_target = cold_page(below(4));
        void'(snoop(snoop_target, below(32), random_op()));
      end
      snoop_bank = bank_of(snoop_target);

      for (int bank = 0; bank < 4; bank++)
        if (!traffic_spread || (bank != snoop_bank && bank != last_l2_bank && bank_rested(bank)))
          allowed.push_back(bank);
      if (allowed.size() == 0)
        for (int bank = 0; bank < 4; bank++)
          if (bank != snoop_bank && bank != last_l2_bank)
            allowed.push_back(bank);
      l2_bank = allowed[below(allowed.size())];
      last_l2_bank = l2_bank;
      for (int bank = 0; bank < 4; bank++)
        bank_run[bank] = (bank == l2_bank || bank == snoop_bank) ? bank_run[bank] + 1 : 0;
      target = cold_page(l2_bank);
      if (chance(traffic_hot_percent)) begin
        int choices[$];
        foreach (pool[k])
          if (bank_of(pool[k]) == l2_bank && (pool_lookups[k] < model.threshold || model.state_now(pool[k]) != HOST ||
                                              !traffic_spread))
            choices.push_back(k);
        if (choices.size() > 0) begin
          int k;
          k = choices[below(choices.size())];
          target = pool[k];
          if (model.state_now(target) == HOST)
            pool_lookups[k]++;
        end
      end
      void'(lookup(target, below(32)));
    endfunction

    function new();
      model = new();
    endfunction
  endclass

endpackage
