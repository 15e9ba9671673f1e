// In-flight migrations. Each entry walks a page through drain, copy and commit, and the 1024-bit slot vector
// marks every remap slot that is remapped or held by an entry. The pipes probe the entries with the page of
// the request they are issuing, so the compare runs beside the SRAM read and only a few result bits reach
// the match stage. Commit data is taken straight from the entry, with a snoop's host-copy change of the same
// cycle merged in.

module migration_tracker #(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic                       clock,
    input  logic                       reset,
    input  logic                       test_enable,
    input  logic                       migrate_enable,

    input  logic                       head_valid,
    input  logic [29:0]                head_page,
    output logic                       head_pop,
    output logic                       slot_refusal,
    output logic [4:0]                 entries_in_use,
    output logic                       allocate_valid,
    output logic [4:0]                 allocate_entry,

    input  logic [29:0]                l2_probe_page,
    input  logic [4:0]                 l2_probe_line,
    output logic                       l2_probe_hit,
    output logic                       l2_probe_drain_issued,

    input  logic [29:0]                snoop_probe_page,
    input  logic [4:0]                 snoop_probe_line,
    output logic [TRACKER_ENTRIES-1:0] snoop_probe_hit,
    output logic                       snoop_probe_host_copy,

    input  logic                       host_copy_update_valid,
    input  logic [TRACKER_ENTRIES-1:0] host_copy_update_entry,
    input  logic [4:0]                 host_copy_update_line,
    input  logic                       host_copy_update_value,

    input  logic [4:0]                 drain_entry,
    input  logic [TRACKER_ENTRIES-1:0] drain_entry_select,
    output logic [29:0]                drain_page,
    output logic                       drain_generation,
    input  logic                       drain_issue_valid,
    input  logic [4:0]                 drain_issue_line,

    input  logic                       ack_valid,
    input  logic [4:0]                 ack_entry,
    input  logic [4:0]                 ack_line,
    input  logic                       ack_generation,
    input  logic [TRACKER_ENTRIES-1:0] ack_entry_select,
    output logic                       ack_accept,
    output logic                       drain_complete_valid,
    output logic [4:0]                 drain_complete_entry,

    input  logic [4:0]                 copy_entry,
    output logic [29:0]                copy_page,
    output logic                       copy_generation,
    input  logic                       copy_sent,
    input  logic [4:0]                 copy_sent_entry,

    input  logic                       completion_valid,
    input  logic [4:0]                 completion_entry,
    input  logic                       completion_generation,
    input  logic                       completion_error,
    input  logic [23:0]                completion_frame,
    input  logic [TRACKER_ENTRIES-1:0] completion_entry_select,
    output logic                       completion_accept,

    input  logic [4:0]                 commit_head,
    output logic [9:0]                 commit_head_slot,
    input  logic [4:0]                 commit_entry,
    output logic [63:0]                commit_remap_word,
    output logic [63:0]                commit_line_state_word,
    input  logic                       commit_write,

    input  logic                       release_clear,
    input  logic [9:0]                 release_slot
);

    localparam int ENTRIES = TRACKER_ENTRIES;

    localparam logic [1:0] PHASE_DRAIN  = 2'd0;
    localparam logic [1:0] PHASE_QUEUED = 2'd1;
    localparam logic [1:0] PHASE_COPY   = 2'd2;
    localparam logic [1:0] PHASE_COMMIT = 2'd3;

    // entries
    logic [ENTRIES-1:0]        entry_valid;
    logic [ENTRIES-1:0][29:0]  entry_page;
    logic [ENTRIES-1:0]        entry_generation;
    logic [ENTRIES-1:0][1:0]   entry_phase;
    logic [ENTRIES-1:0][31:0]  entry_host_copy;
    logic [ENTRIES-1:0][23:0]  entry_frame;

    logic [1023:0] slot_busy;

    logic [ENTRIES-1:0] free_select;
    logic               allocate_attempt;
    logic [9:0]         head_slot;
    logic               head_checked;
    logic               head_busy;
    logic               slot_freeing;
    logic               slot_setting;
    logic               staged_set_valid;
    logic [9:0]         staged_set_slot;
    logic               staged_fail_valid;
    logic [9:0]         staged_fail_slot;
    logic               staged_release_valid;
    logic [9:0]         staged_release_slot;
    logic [15:0]        staged_group;
    logic [ENTRIES-1:0] allocate_select;
    logic [ENTRIES-1:0] entry_gate_enable;
    logic [ENTRIES-1:0] entry_loads;

    logic [ENTRIES-1:0] l2_hit;
    logic [ENTRIES-1:0] drain_select;
    logic [ENTRIES-1:0] ack_select;
    logic [ENTRIES-1:0] copy_select;
    logic [ENTRIES-1:0] sent_select;
    logic [ENTRIES-1:0] completion_select;
    logic [ENTRIES-1:0] commit_select;
    logic [ENTRIES-1:0] free_now;
    logic [ENTRIES-1:0] l2_line_issued;
    logic [ENTRIES-1:0] snoop_line_copy;
    logic [ENTRIES-1:0] ack_line_issued;
    logic [ENTRIES-1:0] ack_line_drained;
    logic [ENTRIES-1:0] ack_last;

    logic               ack_complete;
    logic               completion_fail;
    logic [29:0]        completion_page;
    logic [9:0]         completion_slot;
    logic [29:0]        commit_page;
    logic [29:0]        head_commit_page;
    logic [ENTRIES-1:0] commit_head_select;
    logic [31:0]        entry_commit_host_copy;
    logic [31:0]        commit_host_copy;

    // selects
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            drain_select[e] = (drain_entry == 5'(e));
            ack_select[e] = (ack_entry == 5'(e));
            copy_select[e] = (copy_entry == 5'(e));
            sent_select[e] = (copy_sent_entry == 5'(e));
            completion_select[e] = (completion_entry == 5'(e));
            commit_select[e] = (commit_entry == 5'(e));
            commit_head_select[e] = (commit_head == 5'(e));
        end
    end

    // allocation from the queue head
    always_comb begin
        free_select = '0;
        allocate_entry = '0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!entry_valid[e]) begin
                free_select = '0;
                free_select[e] = 1'b1;
                allocate_entry = 5'(e);
            end
        end
    end

    assign head_slot = {head_page[1:0] ^ head_page[3:2] ^ head_page[5:4] ^ head_page[7:6] ^ head_page[9:8],
                        head_page[9:2]};

    // The slot bit of the head is looked up a cycle ahead, so the 1024-way select stays off the allocation path.
    // Slot vector writes land one edge after their event, so the lookup also applies the staged writes.
    assign slot_freeing = (completion_fail & (completion_slot == head_slot))
                          | (release_clear & (release_slot == head_slot))
                          | (staged_fail_valid & (staged_fail_slot == head_slot))
                          | (staged_release_valid & (staged_release_slot == head_slot));
    assign slot_setting = staged_set_valid & (staged_set_slot == head_slot);

    always_ff @(posedge clock) begin
        if (reset) begin
            head_checked <= 1'b0;
        end else begin
            head_checked <= head_valid & !head_pop;
        end
    end

    always_ff @(posedge clock) begin
        head_busy <= (slot_busy[head_slot] | slot_setting) & !slot_freeing;
    end

    assign allocate_attempt = migrate_enable & head_valid & head_checked & !(&entry_valid);
    assign head_pop = allocate_attempt;
    assign slot_refusal = allocate_attempt & head_busy;
    assign allocate_valid = allocate_attempt & !head_busy;
    assign allocate_select = {ENTRIES{allocate_valid}} & free_select;

    // L2 probe
    always_comb begin
        l2_probe_drain_issued = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            l2_hit[e] = entry_valid[e] & (entry_page[e] == l2_probe_page);
            if (l2_hit[e]) begin
                if (l2_line_issued[e]
                    | (drain_issue_valid & drain_select[e] & (drain_issue_line == l2_probe_line))) begin
                    l2_probe_drain_issued = 1'b1;
                end
            end
        end
    end

    assign l2_probe_hit = |l2_hit;

    // snoop probe, with the host-copy change that the snoop pipe applies at this edge
    always_comb begin
        snoop_probe_host_copy = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            snoop_probe_hit[e] = entry_valid[e] & (entry_page[e] == snoop_probe_page);
            if (snoop_probe_hit[e]) begin
                if (host_copy_update_valid & host_copy_update_entry[e]
                    & (host_copy_update_line == snoop_probe_line)) begin
                    snoop_probe_host_copy = host_copy_update_value;
                end else begin
                    snoop_probe_host_copy = snoop_line_copy[e];
                end
            end
        end
    end

    // field reads by entry number
    always_comb begin
        drain_page = '0;
        drain_generation = 1'b0;
        copy_page = '0;
        copy_generation = 1'b0;
        commit_page = '0;
        head_commit_page = '0;
        entry_commit_host_copy = '0;
        completion_page = '0;
        ack_accept = 1'b0;
        ack_complete = 1'b0;
        completion_accept = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
            drain_page = drain_page | ({30{drain_select[e]}} & entry_page[e]);
            drain_generation = drain_generation | (drain_select[e] & entry_generation[e]);
            copy_page = copy_page | ({30{copy_select[e]}} & entry_page[e]);
            copy_generation = copy_generation | (copy_select[e] & entry_generation[e]);
            commit_page = commit_page | ({30{commit_select[e]}} & entry_page[e]);
            head_commit_page = head_commit_page | ({30{commit_head_select[e]}} & entry_page[e]);
            entry_commit_host_copy = entry_commit_host_copy | ({32{commit_select[e]}} & entry_host_copy[e]);
            completion_page = completion_page | ({30{completion_select[e]}} & entry_page[e]);
            if (ack_select[e] & entry_valid[e] & (entry_phase[e] == PHASE_DRAIN)
                & (entry_generation[e] == ack_generation)
                & ack_line_issued[e] & !ack_line_drained[e]) begin
                ack_accept = ack_valid;
                ack_complete = ack_last[e];
            end
            if (completion_select[e] & entry_valid[e] & (entry_phase[e] == PHASE_COPY)
                & (entry_generation[e] == completion_generation)) begin
                completion_accept = completion_valid;
            end
        end
    end

    assign drain_complete_valid = ack_accept & ack_complete;
    assign drain_complete_entry = ack_entry;
    assign completion_fail = completion_accept & completion_error;
    assign completion_slot = {completion_page[1:0] ^ completion_page[3:2] ^ completion_page[5:4]
                              ^ completion_page[7:6] ^ completion_page[9:8], completion_page[9:2]};

    assign commit_head_slot = {head_commit_page[1:0] ^ head_commit_page[3:2] ^ head_commit_page[5:4]
                               ^ head_commit_page[7:6] ^ head_commit_page[9:8], head_commit_page[9:2]};

    // commit words
    // A snoop that changes a host-copy bit of the committing entry in this cycle is part of the commit.
    always_comb begin
        commit_host_copy = entry_commit_host_copy;
        if (host_copy_update_valid & (|(host_copy_update_entry & commit_select))) begin
            commit_host_copy[host_copy_update_line] = host_copy_update_value;
        end
        for (int line = 0; line < 32; line++) begin
            commit_line_state_word[2*line +: 2] = {1'b0, commit_host_copy[line]};
        end
    end

    always_comb begin
        commit_remap_word = '0;
        commit_remap_word[63] = 1'b1;
        commit_remap_word[43:24] = commit_page[29:10];
        for (int e = 0; e < ENTRIES; e++) begin
            commit_remap_word[23:0] = commit_remap_word[23:0] | ({24{commit_select[e]}} & entry_frame[e]);
        end
    end

    assign free_now = {ENTRIES{commit_write}} & commit_select
                      | {ENTRIES{completion_fail}} & completion_select;

    // entry state
    always_ff @(posedge clock) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (reset) begin
                entry_valid[e] <= 1'b0;
                entry_generation[e] <= 1'b0;
            end else if (allocate_select[e]) begin
                entry_valid[e] <= 1'b1;
                entry_generation[e] <= !entry_generation[e];
            end else if (free_now[e]) begin
                entry_valid[e] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clock) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (allocate_select[e]) begin
                entry_phase[e] <= PHASE_DRAIN;
            end else if (drain_complete_valid & ack_select[e]) begin
                entry_phase[e] <= PHASE_QUEUED;
            end else if (copy_sent & sent_select[e]) begin
                entry_phase[e] <= PHASE_COPY;
            end else if (completion_accept & !completion_error & completion_select[e]) begin
                entry_phase[e] <= PHASE_COMMIT;
            end
        end
    end

    // wide entry fields, each entry on its own gated clock
    for (genvar e = 0; e < ENTRIES; e++) begin : entry
        logic        entry_clock;
        logic [29:0] page;
        logic [31:0] drain_issued;
        logic [31:0] drained;
        logic [31:0] host_copy;
        logic [23:0] frame;

        // The gate opens on registered selects, a superset of the loads below, so that its enable is
        // a few gates from flops. Each field keeps its exact load condition.
        assign entry_gate_enable[e] = (head_checked & !entry_valid[e])
                                      | drain_entry_select[e]
                                      | ack_entry_select[e]
                                      | host_copy_update_entry[e]
                                      | completion_entry_select[e];

        clock_gate gate (
            .clock      (clock),
            .enable     (entry_gate_enable[e]),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (allocate_select[e]) begin
                page <= head_page;
            end
        end

        always_ff @(posedge entry_clock) begin
            if (allocate_select[e]) begin
                drain_issued <= '0;
            end else if (drain_issue_valid & drain_select[e]) begin
                drain_issued[drain_issue_line] <= 1'b1;
            end
        end

        always_ff @(posedge entry_clock) begin
            if (allocate_select[e]) begin
                drained <= '0;
            end else if (ack_accept & ack_select[e]) begin
                drained[ack_line] <= 1'b1;
            end
        end

        always_ff @(posedge entry_clock) begin
            if (allocate_select[e]) begin
                host_copy <= '1;
            end else if (host_copy_update_valid & host_copy_update_entry[e]) begin
                host_copy[host_copy_update_line] <= host_copy_update_value;
            end
        end

        always_ff @(posedge entry_clock) begin
            if (completion_accept & completion_select[e]) begin
                frame <= completion_frame;
            end
        end

        // line bits picked out for the probes and the acknowledgement
        assign l2_line_issued[e] = drain_issued[l2_probe_line];
        assign snoop_line_copy[e] = host_copy[snoop_probe_line];
        assign ack_line_issued[e] = drain_issued[ack_line];
        assign ack_line_drained[e] = drained[ack_line];
        assign ack_last[e] = ((drained | (32'd1 << ack_line)) == '1);

        assign entry_page[e] = page;
        assign entry_host_copy[e] = host_copy;
        assign entry_frame[e] = frame;
    end

    // slot vector, in groups of 64 slots on gated clocks
    // Writes are staged for one cycle with their group already decoded, so each group's clock gate is
    // enabled straight from a flop.
    always_ff @(posedge clock) begin
        if (reset) begin
            staged_set_valid <= 1'b0;
            staged_fail_valid <= 1'b0;
            staged_release_valid <= 1'b0;
            staged_group <= '0;
        end else begin
            staged_set_valid <= allocate_valid;
            staged_fail_valid <= completion_fail;
            staged_release_valid <= release_clear;
            for (int g = 0; g < 16; g++) begin
                staged_group[g] <= (allocate_valid & (head_slot[9:6] == 4'(g)))
                                   | (completion_fail & (completion_slot[9:6] == 4'(g)))
                                   | (release_clear & (release_slot[9:6] == 4'(g)));
            end
        end
    end

    always_ff @(posedge clock) begin
        staged_set_slot <= head_slot;
        staged_fail_slot <= completion_slot;
        staged_release_slot <= release_slot;
    end

    for (genvar g = 0; g < 16; g++) begin : slot_group
        logic        group_enable;
        logic        group_clock;
        logic [63:0] busy;

        assign group_enable = reset | staged_group[g];

        clock_gate gate (
            .clock      (clock),
            .enable     (group_enable),
            .test_enable(test_enable),
            .gated_clock(group_clock)
        );

        always_ff @(posedge group_clock) begin
            if (reset) begin
                busy <= '0;
            end else begin
                if (staged_set_valid & (staged_set_slot[9:6] == 4'(g))) begin
                    busy[staged_set_slot[5:0]] <= 1'b1;
                end
                if (staged_fail_valid & (staged_fail_slot[9:6] == 4'(g))) begin
                    busy[staged_fail_slot[5:0]] <= 1'b0;
                end
                if (staged_release_valid & (staged_release_slot[9:6] == 4'(g))) begin
                    busy[staged_release_slot[5:0]] <= 1'b0;
                end
            end
        end

        assign slot_busy[64*g +: 64] = busy;
    end

    // Every load of an entry field must fall in a cycle in which its clock gate is open.
    assign entry_loads = allocate_select
                         | ({ENTRIES{drain_issue_valid}} & drain_select)
                         | ({ENTRIES{ack_accept}} & ack_select)
                         | ({ENTRIES{host_copy_update_valid}} & host_copy_update_entry)
                         | ({ENTRIES{completion_accept}} & completion_select);

    always @(posedge clock) begin
        if (!reset) begin
            assert (!(|(entry_loads & ~entry_gate_enable)));
        end
    end

    // occupancy
    always_comb begin
        entries_in_use = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            entries_in_use = entries_in_use + {4'd0, entry_valid[e]};
        end
    end

endmodule
