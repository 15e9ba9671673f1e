// Samarskite-PMU top: ports, reset synchronizers, port gating and the wiring between the units

module pmu #(
    parameter int TRACKER_ENTRIES = 15
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        l2_req_valid,
    output logic        l2_req_ready,
    input  logic [63:0] l2_req_data,
    output logic        l2_rsp_valid,
    input  logic        l2_rsp_ready,
    output logic [63:0] l2_rsp_data,

    input  logic        snoop_req_valid,
    output logic        snoop_req_ready,
    input  logic [63:0] snoop_req_data,
    output logic        snoop_rsp_valid,
    input  logic        snoop_rsp_ready,
    output logic [31:0] snoop_rsp_data,

    output logic        drain_cmd_valid,
    input  logic        drain_cmd_ready,
    output logic [63:0] drain_cmd_data,
    input  logic        drain_ack_valid,
    output logic        drain_ack_ready,
    input  logic [15:0] drain_ack_data,

    output logic        copy_cmd_valid,
    input  logic        copy_cmd_ready,
    output logic [63:0] copy_cmd_data,
    input  logic        copy_cpl_valid,
    output logic        copy_cpl_ready,
    input  logic [31:0] copy_cpl_data,

    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic        ring_in_frame,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic        ring_out_frame,
    output logic [15:0] ring_out_data,

    input  logic        scan_enable,
    input  logic        test_mode,
    // read only once the flow stitches the chains
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

    localparam int ENTRIES = TRACKER_ENTRIES;
    localparam int BUFFER_ENTRIES = 6;
    localparam int FREE_BITS = $clog2(BUFFER_ENTRIES + 1);

    // resets
    logic core_reset_n;
    logic core_reset;
    logic ring_reset_n;

    reset_synchronizer core_reset_sync (
        .clock      (core_clk),
        .reset_in_n (core_rst_n),
        .test_mode  (test_mode),
        .reset_out_n(core_reset_n)
    );

    reset_synchronizer ring_reset_sync (
        .clock      (ring_clk),
        .reset_in_n (ring_rst_n),
        .test_mode  (test_mode),
        .reset_out_n(ring_reset_n)
    );

    assign core_reset = !core_reset_n;

    // Scan chains are stitched by the flow, which replaces this tie.
    assign scan_out = '0;

    // table clear
    logic       clear_active;
    logic [7:0] clear_index;
    logic       tables_ready;

    table_clear table_clearing (
        .clock       (core_clk),
        .reset       (core_reset),
        .clear_active(clear_active),
        .clear_index (clear_index),
        .tables_ready(tables_ready)
    );

    // registers and ring
    logic        access_valid;
    logic        access_write;
    logic [6:0]  access_address;
    logic [31:0] access_write_data;
    logic        access_done;
    logic        access_error;
    logic [31:0] access_read_data;
    logic        count_enable;
    logic        migrate_enable;
    logic [11:0] threshold;
    logic        release_valid;
    logic [29:0] release_page;
    logic        release_ready;
    logic [2:0]  nomination_count;
    logic [2:0]  queue_drop_count;
    logic        slot_refusal;
    logic        commit_done;
    logic        copy_error;
    logic        ack_drop;
    logic        completion_drop;
    logic        snoop_retry;
    logic        release_done;
    logic        release_miss;
    logic [4:0]  entries_in_use;
    logic        drain_active;
    logic        ring_in_ready_internal;
    logic        ring_out_valid_internal;

    ring_node ring (
        .ring_clock       (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .test_enable      (scan_enable),
        .ring_in_valid    (ring_in_valid),
        .ring_in_ready    (ring_in_ready_internal),
        .ring_in_frame    (ring_in_frame),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid_internal),
        .ring_out_ready   (ring_out_ready),
        .ring_out_frame   (ring_out_frame),
        .ring_out_data    (ring_out_data),
        .core_clock       (core_clk),
        .core_reset       (core_reset),
        .core_in_service  (tables_ready),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .access_done      (access_done),
        .access_error     (access_error),
        .access_read_data (access_read_data)
    );

    pmu_registers #(
        .TRACKER_ENTRIES(ENTRIES)
    ) registers (
        .clock            (core_clk),
        .reset            (core_reset),
        .test_enable      (scan_enable),
        .tables_ready     (tables_ready),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .access_done      (access_done),
        .access_error     (access_error),
        .access_read_data (access_read_data),
        .count_enable     (count_enable),
        .migrate_enable   (migrate_enable),
        .threshold        (threshold),
        .release_valid    (release_valid),
        .release_page     (release_page),
        .release_ready    (release_ready),
        .nomination_count (nomination_count),
        .queue_drop_count (queue_drop_count),
        .slot_refusal     (slot_refusal),
        .commit_done      (commit_done),
        .copy_error       (copy_error),
        .ack_drop         (ack_drop),
        .completion_drop  (completion_drop),
        .snoop_retry      (snoop_retry),
        .release_done     (release_done),
        .release_miss     (release_miss),
        .entries_in_use   (entries_in_use),
        .drain_active     (drain_active)
    );

    // pipes
    logic             l2_req_ready_internal;
    logic             l2_rsp_valid_internal;
    logic             snoop_req_ready_internal;
    logic             snoop_rsp_valid_internal;

    logic             l2_request_valid;
    logic [1:0]       l2_request_bank;
    logic [3:0]       l2_request_bank_select;
    logic             l2_request_waited;
    logic             snoop_request_valid;
    logic [1:0]       snoop_request_bank;
    logic [3:0]       snoop_request_bank_select;
    logic             snoop_request_waited;

    logic [3:0]       l2_bank_read;
    logic [7:0]       l2_bank_index;
    logic [19:0]      l2_bank_tag;
    logic [4:0]       l2_bank_line;
    logic [3:0]       snoop_bank_read;
    logic [7:0]       snoop_bank_index;
    logic [19:0]      snoop_bank_tag;
    logic [4:0]       snoop_bank_line;
    logic [1:0]       snoop_bank_op;

    logic [3:0]       bank_remapped;
    logic [3:0][1:0]  bank_line_state;
    logic [3:0][23:0] bank_frame;
    logic [3:0]       write_urgent;
    logic [3:0][FREE_BITS-1:0] buffer_free;

    logic [29:0]      l2_probe_page;
    logic [4:0]       l2_probe_line;
    logic             l2_probe_hit;
    logic             l2_probe_drain_issued;
    logic [29:0]      snoop_probe_page;
    logic [4:0]       snoop_probe_line;
    logic [ENTRIES-1:0] snoop_probe_hit;
    logic             snoop_probe_host_copy;

    logic             host_copy_update_valid;
    logic [ENTRIES-1:0] host_copy_update_entry;
    logic [4:0]       host_copy_update_line;
    logic             host_copy_update_value;

    logic [3:0]       increment_valid;
    logic [29:0]      increment_page;
    logic [3:0]       increment_almost_full;

    logic [29:0]      drain_check_page;
    logic [4:0]       drain_check_line;
    logic             drain_check_blocked;

    l2_lookup_pipe l2_pipe (
        .clock                (core_clk),
        .reset                (core_reset),
        .tables_ready         (tables_ready),
        .count_enable         (count_enable),
        .l2_req_valid         (l2_req_valid),
        .l2_req_ready         (l2_req_ready_internal),
        .l2_req_data          (l2_req_data),
        .l2_rsp_valid         (l2_rsp_valid_internal),
        .l2_rsp_ready         (l2_rsp_ready),
        .l2_rsp_data          (l2_rsp_data),
        .request_valid        (l2_request_valid),
        .request_bank         (l2_request_bank),
        .request_bank_select  (l2_request_bank_select),
        .request_waited       (l2_request_waited),
        .rival_valid          (snoop_request_valid),
        .rival_bank           (snoop_request_bank),
        .rival_waited         (snoop_request_waited),
        .bank_read            (l2_bank_read),
        .bank_index           (l2_bank_index),
        .bank_tag             (l2_bank_tag),
        .bank_line            (l2_bank_line),
        .bank_remapped        (bank_remapped),
        .bank_line_state      (bank_line_state),
        .bank_frame           (bank_frame),
        .write_urgent         (write_urgent),
        .probe_page           (l2_probe_page),
        .probe_line           (l2_probe_line),
        .probe_hit            (l2_probe_hit),
        .probe_drain_issued   (l2_probe_drain_issued),
        .increment_valid      (increment_valid),
        .increment_page       (increment_page),
        .increment_almost_full(increment_almost_full),
        .drain_check_page     (drain_check_page),
        .drain_check_line     (drain_check_line),
        .drain_check_blocked  (drain_check_blocked)
    );

    snoop_pipe #(
        .TRACKER_ENTRIES(ENTRIES),
        .FREE_BITS      (FREE_BITS)
    ) snoops (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .tables_ready          (tables_ready),
        .snoop_req_valid       (snoop_req_valid),
        .snoop_req_ready       (snoop_req_ready_internal),
        .snoop_req_data        (snoop_req_data),
        .snoop_rsp_valid       (snoop_rsp_valid_internal),
        .snoop_rsp_ready       (snoop_rsp_ready),
        .snoop_rsp_data        (snoop_rsp_data),
        .request_valid         (snoop_request_valid),
        .request_bank          (snoop_request_bank),
        .request_bank_select   (snoop_request_bank_select),
        .request_waited        (snoop_request_waited),
        .rival_valid           (l2_request_valid),
        .rival_bank            (l2_request_bank),
        .rival_waited          (l2_request_waited),
        .bank_read             (snoop_bank_read),
        .bank_index            (snoop_bank_index),
        .bank_tag              (snoop_bank_tag),
        .bank_line             (snoop_bank_line),
        .bank_op               (snoop_bank_op),
        .bank_remapped         (bank_remapped),
        .bank_line_state       (bank_line_state),
        .write_urgent          (write_urgent),
        .buffer_free           (buffer_free),
        .probe_page            (snoop_probe_page),
        .probe_line            (snoop_probe_line),
        .probe_hit             (snoop_probe_hit),
        .probe_host_copy       (snoop_probe_host_copy),
        .host_copy_update_valid(host_copy_update_valid),
        .host_copy_update_entry(host_copy_update_entry),
        .host_copy_update_line (host_copy_update_line),
        .host_copy_update_value(host_copy_update_value),
        .snoop_retry           (snoop_retry)
    );

    // tracker, drain, copy and commit
    logic             head_valid;
    logic [29:0]      head_page;
    logic             head_pop;
    logic             allocate_valid;
    logic [4:0]       allocate_entry;
    logic [4:0]       drain_entry;
    logic [ENTRIES-1:0] drain_entry_select;
    logic [ENTRIES-1:0] ack_entry_select;
    logic [ENTRIES-1:0] completion_entry_select;
    logic [29:0]      drain_page;
    logic             drain_generation;
    logic             drain_issue_valid;
    logic [4:0]       drain_issue_line;
    logic             ack_valid;
    logic [4:0]       ack_entry;
    logic [4:0]       ack_line;
    logic             ack_generation;
    logic             ack_accept;
    logic             drain_complete_valid;
    logic [4:0]       drain_complete_entry;
    logic [4:0]       copy_entry;
    logic [29:0]      copy_page;
    logic             copy_generation;
    logic             copy_sent;
    logic [4:0]       copy_sent_entry;
    logic             completion_valid;
    logic [4:0]       completion_entry;
    logic             completion_generation;
    logic             completion_error;
    logic [23:0]      completion_frame;
    logic             completion_accept;
    logic             commit_request;
    logic [4:0]       commit_entry;
    logic             commit_grant;
    logic [9:0]       commit_slot;
    logic [4:0]       commit_head;
    logic [9:0]       commit_head_slot;
    logic [63:0]      commit_remap_word;
    logic [63:0]      commit_line_state_word;
    logic             release_request;
    logic [29:0]      release_target;
    logic             release_write;
    logic             release_finish;
    logic             release_found;
    logic [9:0]       release_slot;
    logic             drain_cmd_valid_internal;
    logic             drain_ack_ready_internal;
    logic             copy_cmd_valid_internal;
    logic             copy_cpl_ready_internal;

    migration_tracker #(
        .TRACKER_ENTRIES(ENTRIES)
    ) tracker (
        .clock                 (core_clk),
        .reset                 (core_reset),
        .test_enable           (scan_enable),
        .migrate_enable        (migrate_enable),
        .head_valid            (head_valid),
        .head_page             (head_page),
        .head_pop              (head_pop),
        .slot_refusal          (slot_refusal),
        .entries_in_use        (entries_in_use),
        .allocate_valid        (allocate_valid),
        .allocate_entry        (allocate_entry),
        .l2_probe_page         (l2_probe_page),
        .l2_probe_line         (l2_probe_line),
        .l2_probe_hit          (l2_probe_hit),
        .l2_probe_drain_issued (l2_probe_drain_issued),
        .snoop_probe_page      (snoop_probe_page),
        .snoop_probe_line      (snoop_probe_line),
        .snoop_probe_hit       (snoop_probe_hit),
        .snoop_probe_host_copy (snoop_probe_host_copy),
        .host_copy_update_valid(host_copy_update_valid),
        .host_copy_update_entry(host_copy_update_entry),
        .host_copy_update_line (host_copy_update_line),
        .host_copy_update_value(host_copy_update_value),
        .drain_entry           (drain_entry),
        .drain_entry_select    (drain_entry_select),
        .drain_page            (drain_page),
        .drain_generation      (drain_generation),
        .drain_issue_valid     (drain_issue_valid),
        .drain_issue_line      (drain_issue_line),
        .ack_valid             (ack_valid),
        .ack_entry             (ack_entry),
        .ack_line              (ack_line),
        .ack_generation        (ack_generation),
        .ack_entry_select      (ack_entry_select),
        .ack_accept            (ack_accept),
        .drain_complete_valid  (drain_complete_valid),
        .drain_complete_entry  (drain_complete_entry),
        .copy_entry            (copy_entry),
        .copy_page             (copy_page),
        .copy_generation       (copy_generation),
        .copy_sent             (copy_sent),
        .copy_sent_entry       (copy_sent_entry),
        .completion_valid      (completion_valid),
        .completion_entry      (completion_entry),
        .completion_generation (completion_generation),
        .completion_error      (completion_error),
        .completion_frame      (completion_frame),
        .completion_entry_select(completion_entry_select),
        .completion_accept     (completion_accept),
        .commit_entry          (commit_entry),
        .commit_head           (commit_head),
        .commit_head_slot      (commit_head_slot),
        .commit_remap_word     (commit_remap_word),
        .commit_line_state_word(commit_line_state_word),
        .commit_write          (commit_grant),
        .release_clear         (release_write),
        .release_slot          (release_slot)
    );

    drain_sequencer #(
        .TRACKER_ENTRIES(ENTRIES)
    ) drains (
        .clock              (core_clk),
        .reset              (core_reset),
        .tables_ready       (tables_ready),
        .allocate_valid     (allocate_valid),
        .allocate_entry     (allocate_entry),
        .drain_entry        (drain_entry),
        .drain_entry_select (drain_entry_select),
        .drain_page         (drain_page),
        .drain_generation   (drain_generation),
        .drain_issue_valid  (drain_issue_valid),
        .drain_issue_line   (drain_issue_line),
        .drain_check_page   (drain_check_page),
        .drain_check_line   (drain_check_line),
        .drain_check_blocked(drain_check_blocked),
        .drain_cmd_valid    (drain_cmd_valid_internal),
        .drain_cmd_ready    (drain_cmd_ready),
        .drain_cmd_data     (drain_cmd_data),
        .drain_ack_valid    (drain_ack_valid),
        .drain_ack_ready    (drain_ack_ready_internal),
        .drain_ack_data     (drain_ack_data),
        .ack_valid          (ack_valid),
        .ack_entry          (ack_entry),
        .ack_line           (ack_line),
        .ack_generation     (ack_generation),
        .ack_entry_select   (ack_entry_select),
        .ack_accept         (ack_accept),
        .ack_drop           (ack_drop),
        .drain_active       (drain_active)
    );

    copy_commit #(
        .TRACKER_ENTRIES(ENTRIES)
    ) copies (
        .clock                (core_clk),
        .reset                (core_reset),
        .tables_ready         (tables_ready),
        .drain_complete_valid (drain_complete_valid),
        .drain_complete_entry (drain_complete_entry),
        .copy_entry           (copy_entry),
        .copy_page            (copy_page),
        .copy_generation      (copy_generation),
        .copy_sent            (copy_sent),
        .copy_sent_entry      (copy_sent_entry),
        .copy_cmd_valid       (copy_cmd_valid_internal),
        .copy_cmd_ready       (copy_cmd_ready),
        .copy_cmd_data        (copy_cmd_data),
        .copy_cpl_valid       (copy_cpl_valid),
        .copy_cpl_ready       (copy_cpl_ready_internal),
        .copy_cpl_data        (copy_cpl_data),
        .completion_valid     (completion_valid),
        .completion_entry     (completion_entry),
        .completion_entry_select(completion_entry_select),
        .completion_generation(completion_generation),
        .completion_error     (completion_error),
        .completion_frame     (completion_frame),
        .completion_accept    (completion_accept),
        .commit_head          (commit_head),
        .commit_head_slot     (commit_head_slot),
        .commit_request       (commit_request),
        .commit_entry         (commit_entry),
        .commit_slot          (commit_slot),
        .commit_grant         (commit_grant),
        .release_valid        (release_valid),
        .release_page         (release_page),
        .release_ready        (release_ready),
        .release_request      (release_request),
        .release_target       (release_target),
        .release_finish       (release_finish),
        .release_found        (release_found),
        .commit_done          (commit_done),
        .copy_error           (copy_error),
        .completion_drop      (completion_drop),
        .release_done         (release_done),
        .release_miss         (release_miss)
    );

    // table banks
    logic [1:0] release_bank;
    logic [3:0] commit_grants;
    logic [3:0] release_writes;
    logic [3:0] release_finishes;
    logic [3:0] release_founds;

    assign release_bank = release_target[1:0] ^ release_target[3:2] ^ release_target[5:4]
                          ^ release_target[7:6] ^ release_target[9:8];
    assign release_slot = {release_bank, release_target[9:2]};

    for (genvar b = 0; b < 4; b++) begin : bank
        table_bank #(
            .BUFFER_ENTRIES(BUFFER_ENTRIES)
        ) tables (
            .clock                 (core_clk),
            .reset                 (core_reset),
            .test_enable           (scan_enable),
            .clear_active          (clear_active),
            .clear_index           (clear_index),
            .l2_read_possible      (l2_request_bank_select[b]),
            .l2_read               (l2_bank_read[b]),
            .l2_index              (l2_bank_index),
            .l2_tag                (l2_bank_tag),
            .l2_line               (l2_bank_line),
            .snoop_read_possible   (snoop_request_bank_select[b]),
            .snoop_read            (snoop_bank_read[b]),
            .snoop_index           (snoop_bank_index),
            .snoop_tag             (snoop_bank_tag),
            .snoop_line            (snoop_bank_line),
            .snoop_op              (snoop_bank_op),
            .result_remapped       (bank_remapped[b]),
            .result_line_state     (bank_line_state[b]),
            .result_frame          (bank_frame[b]),
            .commit_request        (commit_request & (commit_slot[9:8] == 2'(b))),
            .commit_index          (commit_slot[7:0]),
            .commit_remap_word     (commit_remap_word),
            .commit_line_state_word(commit_line_state_word),
            .commit_grant          (commit_grants[b]),
            .release_request       (release_request & (release_bank == 2'(b))),
            .release_index         (release_target[9:2]),
            .release_tag           (release_target[29:10]),
            .release_write         (release_writes[b]),
            .release_finish        (release_finishes[b]),
            .release_found         (release_founds[b]),
            .write_urgent          (write_urgent[b]),
            .buffer_free           (buffer_free[b])
        );
    end

    assign commit_grant = |commit_grants;
    assign release_write = |release_writes;
    assign release_finish = |release_finishes;
    assign release_found = |release_founds;

    // counters and hot-page queue
    logic [3:0]       nominate_valid;
    logic [3:0][29:0] nominate_page;
    logic             count_clear_waiting;
    logic [3:0]       count_clear_valid;
    logic [29:0]      count_clear_page;
    logic [3:0]       count_clear_ready;
    logic [3:0]       nomination_dropped;

    for (genvar b = 0; b < 4; b++) begin : counter
        counter_bank #(
            .BANK(b)
        ) counts (
            .clock                (core_clk),
            .reset                (core_reset),
            .test_enable          (scan_enable),
            .clear_active         (clear_active),
            .clear_index          (clear_index),
            .increment_valid      (increment_valid[b]),
            .increment_page       (increment_page),
            .increment_almost_full(increment_almost_full[b]),
            .count_clear_waiting  (count_clear_waiting),
            .count_clear_valid    (count_clear_valid[b]),
            .count_clear_page     (count_clear_page),
            .count_clear_ready    (count_clear_ready[b]),
            .threshold            (threshold),
            .migrate_enable       (migrate_enable),
            .nomination_dropped   (nomination_dropped[b]),
            .nominate_valid       (nominate_valid[b]),
            .nominate_page        (nominate_page[b])
        );
    end

    hot_page_queue hot_pages (
        .clock            (core_clk),
        .reset            (core_reset),
        .test_enable      (scan_enable),
        .nomination_dropped(nomination_dropped),
        .nominate_valid   (nominate_valid),
        .nominate_page    (nominate_page),
        .head_valid       (head_valid),
        .head_page        (head_page),
        .head_pop         (head_pop),
        .count_clear_waiting(count_clear_waiting),
        .count_clear_valid(count_clear_valid),
        .count_clear_page (count_clear_page),
        .count_clear_ready(count_clear_ready),
        .nomination_count (nomination_count),
        .queue_drop_count (queue_drop_count)
    );

    // port gating
    // Ready and valid outputs fall with the asynchronous edge of the reset, so no transfer completes in reset.
    assign l2_req_ready = l2_req_ready_internal & core_reset_n;
    assign l2_rsp_valid = l2_rsp_valid_internal & core_reset_n;
    assign snoop_req_ready = snoop_req_ready_internal & core_reset_n;
    assign snoop_rsp_valid = snoop_rsp_valid_internal & core_reset_n;
    assign drain_cmd_valid = drain_cmd_valid_internal & core_reset_n;
    assign drain_ack_ready = drain_ack_ready_internal & core_reset_n;
    assign copy_cmd_valid = copy_cmd_valid_internal & core_reset_n;
    assign copy_cpl_ready = copy_cpl_ready_internal & core_reset_n;
    assign ring_in_ready = ring_in_ready_internal & ring_reset_n;
    assign ring_out_valid = ring_out_valid_internal & ring_reset_n;

endmodule
