// Reference model of the page-migration unit at the ports, used by the testbench scoreboard
package pmu_model_pkg;

  localparam longint FOREVER = 64'sd1 <<< 60;
  localparam int LINES = 32;
  localparam int MAX_ENTRIES = 32;

  localparam int HOST = 0;
  localparam int MIGRATING = 1;
  localparam int REMAPPED = 2;

  localparam int OP_READ = 0;
  localparam int OP_OWN = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_RESERVED = 3;

  localparam int LINE_DEVICE = 0;
  localparam int LINE_SHARED = 1;
  localparam int LINE_OWNED = 2;

  localparam bit [7:0] REVISION = 8'h04;

  // Counts saturate one below the nominated mark
  localparam int COUNT_LIMIT = 4094;
  localparam int COUNT_MARK = 4095;

  // Register addresses
  localparam bit [6:0] REG_IDENTITY = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_THRESHOLD = 7'h02;
  localparam bit [6:0] REG_STATUS = 7'h03;
  localparam bit [6:0] REG_RELEASE = 7'h04;
  localparam bit [6:0] REG_NOMINATIONS = 7'h08;
  localparam bit [6:0] REG_QUEUE_DROPS = 7'h09;
  localparam bit [6:0] REG_SLOT_REFUSALS = 7'h0A;
  localparam bit [6:0] REG_COMMITS = 7'h0B;
  localparam bit [6:0] REG_COPY_ERRORS = 7'h0C;
  localparam bit [6:0] REG_ACK_DROPS = 7'h0D;
  localparam bit [6:0] REG_COMPLETION_DROPS = 7'h0E;
  localparam bit [6:0] REG_SNOOP_RETRIES = 7'h0F;
  localparam bit [6:0] REG_RELEASES = 7'h10;
  localparam bit [6:0] REG_RELEASE_MISSES = 7'h11;

  // Address fields
  function automatic bit [1:0] bank_of(bit [29:0] page);
    return page[1:0] ^ page[3:2] ^ page[5:4] ^ page[7:6] ^ page[9:8];
  endfunction

  function automatic bit [7:0] index_of(bit [29:0] page);
    return page[9:2];
  endfunction

  function automatic bit [19:0] tag_of(bit [29:0] page);
    return page[29:10];
  endfunction

  function automatic bit [9:0] slot_of(bit [29:0] page);
    return {bank_of(page), index_of(page)};
  endfunction

  function automatic bit [29:0] page_from(bit [19:0] tag, bit [7:0] index, bit [1:0] bank);
    bit [29:0] page;
    page = {tag, index, 2'b00};
    page[1:0] = bank ^ page[3:2] ^ page[5:4] ^ page[7:6] ^ page[9:8];
    return page;
  endfunction

  function automatic bit [41:0] address_of(bit [29:0] page, int line, bit [6:0] offset);
    bit [4:0] line_bits;
    line_bits = 5'(line);
    return {page, line_bits, offset};
  endfunction

  function automatic longint max2(longint x, longint y);
    return (x > y) ? x : y;
  endfunction

  function automatic longint min2(longint x, longint y);
    return (x < y) ? x : y;
  endfunction

  function automatic bit register_exists(bit [6:0] address);
    return (address <= 7'h04) || (address >= 7'h08 && address <= 7'h11);
  endfunction

  function automatic bit register_writable(bit [6:0] address);
    return address == REG_CONTROL || address == REG_THRESHOLD || address == REG_RELEASE;
  endfunction

  function automatic string state_name(int state);
    case (state)
      HOST: return "host";
      MIGRATING: return "migrating";
      REMAPPED: return "remapped";
      default: return $sformatf("code %0d", state);
    endcase
  endfunction

  // Error log shared by the model and the bench
  class bench_log;
    static int errors = 0;
    static bit [29:0] traced_page = 0;
    static bit tracing = 0;

    static function void trace(bit [29:0] page, longint cycle, string text);
      if (tracing && page == traced_page)
        $display("trace %0d: page %h %s", cycle, page, text);
    endfunction

    static function void error(longint cycle, string text);
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction
  endclass

  // One request on the L2 or snoop port, with what came back for it
  class request_item;
    bit [29:0] page;
    int line;
    int op;
    bit [15:0] id;
    bit [63:0] data;
    longint accepted_at;
    longint stall_base;
    longint responded_at;
    bit [63:0] response;
    bit accepted;
    bit done;
    int latency;
  endclass

  // A drain acknowledgement or completion waiting to be sent
  class return_item;
    longint due;
    bit [31:0] data;
    bit [29:0] page;
    bit legal;
    // sent whatever the model's doubts, where the test knows the entry's phase
    bit forced;
    int serial;
  endclass

  // One packet on the register ring
  class ring_packet;
    int kind;
    bit [6:0] address;
    bit [31:0] write_data;
    int hop;
    bit [15:0] flits[$];
    bit [15:0] expected[$];
    bit consumed;
    bit done;
    bit lost;
    bit error;
    bit [31:0] read_data;
    longint header_cycle;
    longint response_cycle;
  endclass

  // One interval of a page's life: host resident, migrating or remapped. The start of each interval is known
  // only within bounds, which observations at the ports narrow.
  class epoch;
    int kind;
    longint start_lo;
    longint start_hi;
    bit entry_known;
    int entry;
    bit generation;
    bit awaiting_nomination;
    bit [31:0] host_copy;
    longint issue_lo[LINES];
    longint issue_hi[LINES];
    longint drained_at[LINES];
    bit [23:0] frame;
    int version_line[$];
    int version_value[$];
    longint version_lo[$];
    longint version_hi[$];

    function new(int kind, longint start_lo, longint start_hi);
      this.kind = kind;
      this.start_lo = start_lo;
      this.start_hi = start_hi;
      entry_known = 0;
      awaiting_nomination = 0;
      entry = 0;
      generation = 0;
      host_copy = '1;
      frame = 0;
      for (int line = 0; line < LINES; line++) begin
        issue_lo[line] = start_lo;
        issue_hi[line] = FOREVER;
        drained_at[line] = FOREVER;
      end
    endfunction
  endclass

  class page_record;
    bit [29:0] page;
    epoch epochs[$];
    int last_snoop_epoch;
    int nominations;
    longint nominated_at;
    longint last_counted_at;
    longint committed_at;

    function new(bit [29:0] page);
      epoch first;
      this.page = page;
      first = new(HOST, -FOREVER, -FOREVER);
      epochs.push_back(first);
      last_snoop_epoch = 0;
      nominations = 0;
      nominated_at = -FOREVER;
      last_counted_at = -FOREVER;
      committed_at = FOREVER;
    endfunction

    function epoch last();
      return epochs[epochs.size() - 1];
    endfunction
  endclass

  class counter_word;
    bit [19:0] tag[2];
    int count[2];
    bit uncertain;

    function new();
      tag[0] = 0;
      tag[1] = 0;
      count[0] = 0;
      count[1] = 0;
      uncertain = 0;
    endfunction
  endclass

  class tracker_entry;
    bit busy;
    bit generation_known;
    bit generation;
    bit [29:0] page;
    int phase;
    bit [31:0] sent;
    bit [31:0] acked;
    int serial;
    epoch migration;

    function new();
      serial = 0;
      busy = 0;
      generation_known = 0;
      generation = 0;
      page = 0;
      phase = 0;
      sent = 0;
      acked = 0;
    endfunction
  endclass

  localparam int PHASE_DRAIN = 0;
  localparam int PHASE_DRAINED = 1;
  localparam int PHASE_COPY = 2;

  class pmu_model;
    int entries;
    bit control_count;
    bit control_migrate;
    int threshold;
    bit [29:0] release_page;

    page_record pages[bit [29:0]];
    counter_word words[bit [9:0]];
    tracker_entry tracker[MAX_ENTRIES];
    int finished[$];
    int drain_entry;
    int drain_next_line;
    longint accepted_completions[$];
    longint open_release_count;
    page_record unverified[$];
    bit [29:0] drain_order[$];

    // Expected statistics
    int nominations;
    // Nominations predicted from a known word and known settings, a lower bound where the words are not all
    // known
    int sure_nominations;
    // A lookup accepted at or before this edge may have used an earlier CONTROL or THRESHOLD
    longint settings_settled_at;
    int commits;
    int copy_errors;
    int ack_drops;
    int completion_drops;
    int snoop_retries;
    int releases;
    int release_misses;

    // Observed facts for the tests
    int allocations;
    int drained_pages;

    function new();
      entries = 16;
      for (int entry = 0; entry < MAX_ENTRIES; entry++)
        tracker[entry] = new();
      reset_core();
    endfunction

    function void reset_core();
      control_count = 1;
      control_migrate = 1;
      threshold = 16;
      release_page = 0;
      pages.delete();
      words.delete();
      for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
        tracker[entry].busy = 0;
        tracker[entry].generation_known = 0;
        tracker[entry].phase = PHASE_DRAIN;
        tracker[entry].sent = 0;
        tracker[entry].acked = 0;
      end
      finished.delete();
      drain_entry = -1;
      drain_next_line = LINES;
      accepted_completions.delete();
      open_release_count = 0;
      unverified.delete();
      drain_order.delete();
      nominations = 0;
      sure_nominations = 0;
      settings_settled_at = -FOREVER;
      commits = 0;
      copy_errors = 0;
      ack_drops = 0;
      completion_drops = 0;
      snoop_retries = 0;
      releases = 0;
      release_misses = 0;
      allocations = 0;
      drained_pages = 0;
    endfunction

    function page_record record(bit [29:0] page);
      if (!pages.exists(page))
        pages[page] = new(page);
      return pages[page];
    endfunction

    function counter_word word(bit [29:0] page);
      bit [9:0] slot;
      slot = slot_of(page);
      if (!words.exists(slot))
        words[slot] = new();
      return words[slot];
    endfunction

    // Queries for the tests
    function int state_now(bit [29:0] page);
      if (!pages.exists(page))
        return HOST;
      return pages[page].last().kind;
    endfunction

    function bit settled(bit [29:0] page, longint now);
      if (!pages.exists(page))
        return 1;
      return pages[page].last().start_hi < now;
    endfunction

    function bit is_draining_or_later(bit [29:0] page);
      epoch current;
      if (!pages.exists(page))
        return 0;
      current = pages[page].last();
      return current.kind == MIGRATING && current.entry_known;
    endfunction

    function bit fully_drained(bit [29:0] page);
      epoch current;
      if (!pages.exists(page))
        return 0;
      current = pages[page].last();
      if (current.kind != MIGRATING || !current.entry_known)
        return 0;
      for (int line = 0; line < LINES; line++)
        if (current.drained_at[line] == FOREVER)
          return 0;
      return 1;
    endfunction

    function int busy_entries();
      int count;
      count = 0;
      for (int entry = 0; entry < entries; entry++)
        if (tracker[entry].busy)
          count++;
      return count;
    endfunction

    function bit nominable(bit [29:0] page);
      if (!pages.exists(page))
        return word(page).uncertain;
      return pages[page].nominations > 0 || word(page).uncertain;
    endfunction

    // Whether every counter word is known exactly, so that the nomination statistics are predictable
    function bit counts_exact();
      foreach (words[slot])
        if (words[slot].uncertain)
          return 0;
      return 1;
    endfunction

    function int count_of(bit [29:0] page);
      counter_word w;
      w = word(page);
      for (int way = 0; way < 2; way++)
        if (w.count[way] != 0 && w.tag[way] == tag_of(page))
          return w.count[way];
      return 0;
    endfunction

    // Counting
    function void count_lookup(bit [29:0] page, longint accepted_at, longint now);
      counter_word w;
      page_record pr;
      int way;
      int reached;
      bit nominate;
      w = word(page);
      pr = record(page);
      if (pr.last().kind != HOST && !(pr.last().awaiting_nomination && accepted_at < pr.last().start_hi))
        w.uncertain = 1;
      if (pr.nominations > 0)
        pr.last_counted_at = accepted_at;
      way = -1;
      for (int candidate = 0; candidate < 2; candidate++)
        if (way < 0 && w.count[candidate] != 0 && w.tag[candidate] == tag_of(page))
          way = candidate;

      // Marked entry
      if (way >= 0 && w.count[way] == COUNT_MARK)
        return;

      if (way >= 0) begin
        reached = w.count[way] + 1;
      end else begin
        // a marked entry is never replaced, so a word with both marked takes no new page
        if (w.count[0] == COUNT_MARK && w.count[1] == COUNT_MARK)
          return;
        if (w.count[0] == 0)
          way = 0;
        else if (w.count[1] == 0)
          way = 1;
        else if (w.count[1] < w.count[0])
          way = 1;
        else
          way = 0;
        w.tag[way] = tag_of(page);
        reached = 1;
      end
      nominate = control_migrate && threshold != 0 && reached >= threshold;
      w.count[way] = nominate ? COUNT_MARK : int'(min2(reached, COUNT_LIMIT));
      if (!nominate)
        return;

      nominations++;
      if (!w.uncertain && accepted_at > settings_settled_at)
        sure_nominations++;
      if (pr.last().awaiting_nomination) begin
        // taken from the queue already, and cleared behind the mark
        pr.last().awaiting_nomination = 0;
        w.count[way] = 0;
      end else begin
        pr.nominations++;
        pr.nominated_at = accepted_at;
      end
    endfunction

    function void clear_count(bit [29:0] page);
      counter_word w;
      w = word(page);
      for (int way = 0; way < 2; way++)
        if (w.count[way] != 0 && w.tag[way] == tag_of(page))
          w.count[way] = 0;
    endfunction

    // A nomination leaves the model's books, with its page's count cleared. A lookup counted after the
    // nomination may land on either side of the clear, so the word is then unknown.
    function void end_nomination(bit [29:0] page);
      page_record pr;
      pr = record(page);
      if (pr.last_counted_at > pr.nominated_at)
        word(page).uncertain = 1;
      if (pr.nominations > 0)
        pr.nominations--;
      clear_count(page);
    endfunction

    // A nomination dropped at a full queue, whose clear its counter bank applies
    function void drop_nomination(bit [29:0] page);
      end_nomination(page);
      nominations--;
      sure_nominations--;
    endfunction

    // Settle every nomination that the tests know has been taken from the queue and refused
    function void settle_refusals();
      foreach (pages[page])
        while (pages[page].nominations > 0)
          end_nomination(page);
    endfunction

    // Window rules: a request accepted at edge a and answered at edge r matched in between
    function bit admissible(page_record pr, int j, longint a, longint r);
      if (pr.epochs[j].start_lo > r)
        return 0;
      if (j + 1 < pr.epochs.size() && pr.epochs[j + 1].start_hi < a + 1)
        return 0;
      return 1;
    endfunction

    function void tighten(page_record pr, int j, longint a, longint r, longint now);
      epoch current;
      current = pr.epochs[j];
      current.start_hi = min2(current.start_hi, r);
      if (current.start_lo > current.start_hi)
        bench_log::error(now, $sformatf("page %h seen %s before it can have become so", pr.page,
                                        state_name(current.kind)));
      if (j + 1 < pr.epochs.size()) begin
        epoch next;
        next = pr.epochs[j + 1];
        next.start_lo = max2(next.start_lo, a + 1);
        if (next.start_lo > next.start_hi)
          bench_log::error(now, $sformatf("page %h seen %s after it must have become %s", pr.page,
                                          state_name(current.kind), state_name(next.kind)));
      end
    endfunction

    function int commit_value(page_record pr, int j, int line);
      if (j == 0 || pr.epochs[j - 1].kind != MIGRATING)
        return LINE_DEVICE;
      return pr.epochs[j - 1].host_copy[line] ? LINE_SHARED : LINE_DEVICE;
    endfunction

    function int current_line_value(page_record pr, int j, int line);
      epoch current;
      int value;
      current = pr.epochs[j];
      value = commit_value(pr, j, line);
      for (int k = 0; k < current.version_line.size(); k++)
        if (current.version_line[k] == line)
          value = current.version_value[k];
      return value;
    endfunction

    // Line states a lookup may see in remapped interval j
    function bit [3:0] line_values(page_record pr, int j, int line, longint a, longint r);
      epoch current;
      int values[$];
      longint lows[$];
      longint highs[$];
      bit [3:0] allowed;
      current = pr.epochs[j];
      values.push_back(commit_value(pr, j, line));
      lows.push_back(-FOREVER);
      highs.push_back(-FOREVER);
      for (int k = 0; k < current.version_line.size(); k++)
        if (current.version_line[k] == line) begin
          values.push_back(current.version_value[k]);
          lows.push_back(current.version_lo[k]);
          highs.push_back(current.version_hi[k]);
        end
      allowed = 0;
      for (int k = 0; k < values.size(); k++)
        if ((k == 0 || lows[k] <= r) && (k + 1 == values.size() || highs[k + 1] >= a + 1))
          allowed[values[k]] = 1;
      return allowed;
    endfunction

    // An allocation seen before the lookups that nominated it have been checked waits for them
    function void append_allocation(page_record pr, longint seen_by);
      epoch allocation;
      longint earliest;
      earliest = pr.nominations > 0 ? pr.nominated_at + 1 : -FOREVER;
      allocation = new(MIGRATING, earliest, seen_by);
      pr.epochs.push_back(allocation);
      allocations++;
      if (!nominable(pr.page)) begin
        allocation.awaiting_nomination = 1;
        unverified.push_back(pr);
        return;
      end
      end_nomination(pr.page);
    endfunction

    // Allocations whose nominating lookups have all been checked by now
    function void verify_allocations(longint horizon, longint now);
      for (int k = unverified.size() - 1; k >= 0; k--) begin
        epoch current;
        current = null;
        foreach (unverified[k].epochs[j])
          if (unverified[k].epochs[j].awaiting_nomination)
            current = unverified[k].epochs[j];
        if (current == null) begin
          unverified.delete(k);
        end else if (current.start_hi < horizon) begin
          bench_log::error(now, $sformatf("page %h migrating (seen by edge %0d) without having been nominated (count %0d)",
                                          unverified[k].page, current.start_hi, count_of(unverified[k].page)));
          current.awaiting_nomination = 0;
          unverified.delete(k);
        end
      end
    endfunction

    // Whether interval j explains a lookup answer
    function bit lookup_fits(page_record pr, int j, request_item item, int state, int line_state, bit install,
                             bit [23:0] frame, ref string detail);
      epoch current;
      longint a;
      longint r;
      a = item.accepted_at;
      r = item.responded_at;
      current = pr.epochs[j];
      if (current.kind != state || !admissible(pr, j, a, r))
        return 0;
      case (state)
        HOST: begin
          if (line_state == 0 && install && frame == 0)
            return 1;
          detail = "a host page needs line state 0, install 1 and frame 0";
        end
        MIGRATING: begin
          if (line_state != 0 || frame != 0)
            detail = "a migrating page needs line state 0 and frame 0";
          else if (install && current.drained_at[item.line] <= r)
            detail = $sformatf("install 1 left at or after the line's drain command (edge %0d)",
                               current.drained_at[item.line]);
          else if (install && current.issue_hi[item.line] < a + 1)
            detail = $sformatf("install 1 although the line's drain was issued by edge %0d",
                               current.issue_hi[item.line]);
          else if (!install && current.issue_lo[item.line] > r)
            detail = $sformatf("install 0 before the line's drain can have been issued (edge %0d)",
                               current.issue_lo[item.line]);
          else
            return 1;
        end
        default: begin
          bit [3:0] allowed;
          allowed = line_values(pr, j, item.line, a, r);
          if (frame != current.frame)
            detail = $sformatf("frame %h, committed frame %h", frame, current.frame);
          else if (!allowed[line_state])
            detail = $sformatf("line state %0d, allowed set %b", line_state, allowed);
          else if (install != (line_state != LINE_OWNED))
            detail = $sformatf("install %0d with line state %0d", install, line_state);
          else
            return 1;
        end
      endcase
      return 0;
    endfunction

    // Lookup response, taken once every snoop accepted before it has answered
    function void lookup_response(request_item item, longint now);
      page_record pr;
      bit [63:0] data;
      int state;
      int line_state;
      bit install;
      bit [23:0] frame;
      int candidates[$];
      string detail;
      longint a;
      longint r;
      data = item.response;
      a = item.accepted_at;
      r = item.responded_at;
      state = data[17:16];
      line_state = data[19:18];
      install = data[20];
      frame = data[44:21];
      bench_log::trace(item.page, now, $sformatf("lookup line %0d accepted %0d answered %0d: state %0d line %0d install %0d",
                                                 item.line, a, r, state, line_state, install));
      if (data[15:0] != item.id)
        bench_log::error(now, $sformatf("lookup response id %h, expected %h", data[15:0], item.id));
      if (data[63:45] != 0)
        bench_log::error(now, $sformatf("lookup response reserved bits %h", data[63:45]));
      if (state == 3) begin
        bench_log::error(now, $sformatf("lookup of page %h answered with page state 3", item.page));
        return;
      end
      pr = record(item.page);
      detail = "";
      for (int j = 0; j < pr.epochs.size(); j++)
        if (lookup_fits(pr, j, item, state, line_state, install, frame, detail))
          candidates.push_back(j);
      if (candidates.size() == 0 && state == MIGRATING && pr.last().kind == HOST) begin
        append_allocation(pr, r);
        if (lookup_fits(pr, pr.epochs.size() - 1, item, state, line_state, install, frame, detail))
          candidates.push_back(pr.epochs.size() - 1);
      end
      if (candidates.size() == 0) begin
        bench_log::error(now, $sformatf(
          "lookup id %h page %h line %0d accepted %0d answered %0d: %s, line state %0d, install %0d, frame %h not allowed (%s; model now %s)",
          item.id, item.page, item.line, a, r, state_name(state), line_state, install, frame,
          detail == "" ? "no interval of that state in the window" : detail, state_name(pr.last().kind)));
        return;
      end
      if (candidates.size() == 1) begin
        int j;
        j = candidates[0];
        tighten(pr, j, a, r, now);
        if (state == MIGRATING) begin
          epoch current;
          current = pr.epochs[j];
          if (install) begin
            for (int line = item.line; line < LINES; line++)
              current.issue_lo[line] = max2(current.issue_lo[line], a + 1);
          end else begin
            for (int line = 0; line <= item.line; line++)
              current.issue_hi[line] = min2(current.issue_hi[line], r);
          end
          for (int line = 0; line < LINES; line++)
            if (current.issue_lo[line] > current.issue_hi[line]) begin
              bench_log::error(now, $sformatf("page %h line %0d: drain issue order contradicted by lookup id %h",
                                              item.page, line, item.id));
              current.issue_lo[line] = current.issue_hi[line];
            end
        end
      end
      if (state == HOST && control_count)
        count_lookup(item.page, a, now);
    endfunction

    // Snoop response, taken in acceptance order
    function void snoop_response(request_item item, longint now);
      page_record pr;
      bit [31:0] data;
      int state;
      int line_state;
      bit retry;
      int candidates[$];
      int j;
      int expected_state;
      bit expected_retry;
      longint a;
      longint r;
      data = item.response[31:0];
      a = item.accepted_at;
      r = item.responded_at;
      state = data[17:16];
      line_state = data[19:18];
      retry = data[20];
      bench_log::trace(item.page, now, $sformatf("snoop line %0d op %0d accepted %0d answered %0d: state %0d line %0d retry %0d",
                                                 item.line, item.op, a, r, state, line_state, retry));
      if (data[15:0] != item.id)
        bench_log::error(now, $sformatf("snoop response id %h, expected %h", data[15:0], item.id));
      if (data[31:21] != 0)
        bench_log::error(now, $sformatf("snoop response reserved bits %h", data[31:21]));
      if (item.op == OP_RESERVED) begin
        if (state != HOST || line_state != 0 || retry)
          bench_log::error(now, $sformatf("snoop id %h with op 3: state %0d line %0d retry %0d, expected a host read answer",
                                          item.id, state, line_state, retry));
        return;
      end
      pr = record(item.page);
      for (int k = pr.last_snoop_epoch; k < pr.epochs.size(); k++)
        if (pr.epochs[k].kind == state && admissible(pr, k, a, r))
          candidates.push_back(k);
      if (candidates.size() == 0 && state == MIGRATING && pr.last().kind == HOST) begin
        append_allocation(pr, r);
        candidates.push_back(pr.epochs.size() - 1);
      end
      if (candidates.size() == 0) begin
        bench_log::error(now, $sformatf(
          "snoop id %h page %h line %0d op %0d accepted %0d answered %0d: page state %s not allowed (model now %s)",
          item.id, item.page, item.line, item.op, a, r, state_name(state), state_name(pr.last().kind)));
        return;
      end
      j = candidates[0];
      expected_state = 0;
      expected_retry = 0;
      case (state)
        HOST: begin
          expected_state = 0;
        end
        MIGRATING: begin
          epoch current;
          current = pr.epochs[j];
          case (item.op)
            OP_READ: begin
              current.host_copy[item.line] = 1;
              expected_state = LINE_SHARED;
            end
            OP_OWN: begin
              expected_state = current.host_copy[item.line] ? LINE_SHARED : LINE_DEVICE;
              expected_retry = 1;
            end
            default: begin
              current.host_copy[item.line] = 0;
              expected_state = LINE_DEVICE;
            end
          endcase
        end
        REMAPPED: begin
          epoch current;
          int previous;
          current = pr.epochs[j];
          previous = current_line_value(pr, j, item.line);
          case (item.op)
            OP_READ: expected_state = (previous == LINE_DEVICE) ? LINE_SHARED : previous;
            OP_OWN: expected_state = LINE_OWNED;
            default: expected_state = LINE_DEVICE;
          endcase
          current.version_line.push_back(item.line);
          current.version_value.push_back(expected_state);
          current.version_lo.push_back(a + 1);
          current.version_hi.push_back(r);
        end
      endcase
      if (line_state != expected_state || retry != expected_retry)
        bench_log::error(now, $sformatf(
          "snoop id %h page %h line %0d op %0d (%s): line state %0d retry %0d, expected %0d and %0d",
          item.id, item.page, item.line, item.op, state_name(state), line_state, retry, expected_state,
          expected_retry));
      if (candidates.size() == 1)
        tighten(pr, j, a, r, now);
      pr.last_snoop_epoch = j;
      if (retry)
        snoop_retries++;
    endfunction

    // Drain commands
    function void drain_presented(bit [63:0] data, longint now);
      bit [29:0] page;
      int line;
      int entry;
      bit generation;
      page_record pr;
      tracker_entry te;
      page = data[29:0];
      line = data[34:30];
      entry = data[39:35];
      generation = data[40];
      if (data[63:41] != 0)
        bench_log::error(now, $sformatf("drain command reserved bits %h", data[63:41]));
      if (drain_entry >= 0 && drain_next_line < LINES) begin
        te = tracker[drain_entry];
        if (entry != drain_entry || page != te.page || generation != te.generation || line != drain_next_line)
          bench_log::error(now, $sformatf(
            "drain command page %h line %0d entry %0d generation %0d, expected page %h line %0d entry %0d generation %0d",
            page, line, entry, generation, te.page, drain_next_line, drain_entry, te.generation));
        return;
      end
      if (line != 0)
        bench_log::error(now, $sformatf("first drain command of page %h is for line %0d", page, line));
      if (entry >= entries) begin
        bench_log::error(now, $sformatf("drain command for entry %0d of %0d", entry, entries));
        return;
      end
      te = tracker[entry];
      if (te.busy) begin
        bench_log::error(now, $sformatf("drain command for page %h on entry %0d, still held by page %h",
                                        page, entry, te.page));
        return;
      end
      if (te.generation_known && generation == te.generation)
        bench_log::error(now, $sformatf("entry %0d allocated again without its generation changing", entry));
      pr = record(page);
      if (pr.last().kind == MIGRATING && !pr.last().entry_known) begin
        pr.last().start_hi = min2(pr.last().start_hi, now);
      end else if (pr.last().kind == HOST) begin
        append_allocation(pr, now);
      end else begin
        bench_log::error(now, $sformatf("page %h drained while %s", page, state_name(pr.last().kind)));
        return;
      end
      foreach (pages[other])
        if (other != page && slot_of(other) == slot_of(page) && pages[other].last().kind != HOST)
          bench_log::error(now, $sformatf("page %h allocated while page %h holds slot %h", page, other,
                                          slot_of(page)));
      pr.last().entry_known = 1;
      pr.last().entry = entry;
      pr.last().generation = generation;
      te.busy = 1;
      te.serial++;
      te.generation_known = 1;
      te.generation = generation;
      te.page = page;
      te.phase = PHASE_DRAIN;
      te.sent = 0;
      te.acked = 0;
      te.migration = pr.last();
      drain_entry = entry;
      drain_next_line = 0;
      drain_order.push_back(page);
    endfunction

    function void drain_transferred(bit [63:0] data, longint now);
      int line;
      tracker_entry te;
      line = data[34:30];
      if (drain_entry < 0)
        return;
      te = tracker[drain_entry];
      if (line != drain_next_line || data[29:0] != te.page)
        return;
      te.sent[line] = 1;
      te.migration.drained_at[line] = now;
      for (int earlier = 0; earlier <= line; earlier++)
        te.migration.issue_hi[earlier] = min2(te.migration.issue_hi[earlier], now);
      drain_next_line++;
      if (drain_next_line == LINES)
        drained_pages++;
    endfunction

    // Acknowledgements and completions: whether the unit must accept one
    function bit ack_accepted(int line, int entry, bit generation);
      tracker_entry te;
      if (entry >= entries)
        return 0;
      te = tracker[entry];
      return te.busy && te.generation == generation && te.sent[line] && !te.acked[line];
    endfunction

    // An acknowledgement whose fate rests on a drain issued but not yet transferred
    function bit ack_ambiguous(int line, int entry, bit generation);
      tracker_entry te;
      if (entry >= entries)
        return 0;
      te = tracker[entry];
      if (!te.generation_known)
        return 1;
      if (te.busy && te.generation == generation && !te.sent[line])
        return 1;
      if (!te.busy && te.generation != generation)
        return 1;
      return 0;
    endfunction

    function void ack_transferred(bit [15:0] data, longint now);
      int line;
      int entry;
      bit generation;
      tracker_entry te;
      line = data[4:0];
      entry = data[9:5];
      generation = data[10];
      if (!ack_accepted(line, entry, generation)) begin
        ack_drops++;
        return;
      end
      te = tracker[entry];
      te.acked[line] = 1;
      if (te.acked == '1) begin
        te.phase = PHASE_DRAINED;
        finished.push_back(entry);
      end
    endfunction

    function void copy_presented(bit [63:0] data, longint now);
      bit [29:0] page;
      int entry;
      bit generation;
      tracker_entry te;
      page = data[29:0];
      entry = data[34:30];
      generation = data[35];
      if (data[63:36] != 0)
        bench_log::error(now, $sformatf("copy command reserved bits %h", data[63:36]));
      if (finished.size() == 0) begin
        bench_log::error(now, $sformatf("copy command for page %h entry %0d previous any entry finished draining",
                                        page, entry));
        return;
      end
      te = tracker[finished[0]];
      if (entry != finished[0] || page != te.page || generation != te.generation)
        bench_log::error(now, $sformatf(
          "copy command page %h entry %0d generation %0d, expected page %h entry %0d generation %0d",
          page, entry, generation, te.page, finished[0], te.generation));
    endfunction

    function void copy_transferred(bit [63:0] data, longint now);
      int entry;
      entry = data[34:30];
      if (finished.size() == 0 || finished[0] != entry)
        return;
      void'(finished.pop_front());
      tracker[entry].phase = PHASE_COPY;
    endfunction

    function bit completion_accepted(int entry, bit generation);
      tracker_entry te;
      if (entry >= entries)
        return 0;
      te = tracker[entry];
      return te.busy && te.phase == PHASE_COPY && te.generation == generation;
    endfunction

    function bit completion_ambiguous(int entry, bit generation);
      tracker_entry te;
      if (entry >= entries)
        return 0;
      te = tracker[entry];
      if (!te.generation_known)
        return 1;
      if (te.busy && te.generation == generation && te.phase != PHASE_COPY)
        return 1;
      if (!te.busy && te.generation != generation)
        return 1;
      return 0;
    endfunction

    // The commit of a page lands within 32 cycles of its completion while nothing else is in flight, and
    // the bench allows 32 more for each completion or release ahead of it.
    function void completion_transferred(bit [31:0] data, longint now);
      bit [23:0] frame;
      int entry;
      bit generation;
      bit failed;
      tracker_entry te;
      page_record pr;
      epoch after;
      int ahead;
      frame = data[23:0];
      entry = data[28:24];
      generation = data[29];
      failed = data[30];
      if (!completion_accepted(entry, generation)) begin
        completion_drops++;
        return;
      end
      te = tracker[entry];
      te.busy = 0;
      pr = record(te.page);
      ahead = open_release_count;
      foreach (accepted_completions[k])
        if (accepted_completions[k] > now - 64)
          ahead++;
      accepted_completions.push_back(now);
      while (accepted_completions.size() > 64)
        void'(accepted_completions.pop_front());
      after = new(failed ? HOST : REMAPPED, now + 1, now + 32 * (1 + ahead));
      after.frame = frame;
      pr.epochs.push_back(after);
      if (failed) begin
        copy_errors++;
      end else begin
        commits++;
        pr.committed_at = now;
      end
    endfunction

    // Releases, with the edges at which the write entered the ring and its response left
    function bit release_page_now(bit [29:0] page, longint start, longint now);
      page_record pr;
      epoch after;
      pr = record(page);
      release_page = page;
      if (pr.last().kind == REMAPPED && pr.last().start_hi < start) begin
        after = new(HOST, start + 1, FOREVER);
        pr.epochs.push_back(after);
        releases++;
        open_release_count++;
        return 1;
      end
      if (pr.last().kind != REMAPPED && pr.last().start_hi < start) begin
        release_misses++;
        return 1;
      end
      bench_log::error(now, $sformatf("bench: release of page %h during its commit window", page));
      return 0;
    endfunction

    function void releases_done(longint now);
      foreach (pages[page]) begin
        epoch current;
        current = pages[page].last();
        if (current.kind == HOST && current.start_hi == FOREVER) begin
          current.start_hi = now;
          if (current.start_lo > current.start_hi)
            bench_log::error(now, $sformatf("release of page %h reported done previous it started", page));
        end
      end
      open_release_count = 0;
    endfunction
  endclass

endpackage
