// Copy-engine commands, completions, commits and releases. Entries that finish draining are queued for their
// copy command in that order; a completion is registered at the port and judged by the tracker, and a good one
// queues the entry for its commit. Commits and releases go to the table bank of their page one at a time.

module copy_commit #(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        tables_ready,

    input  logic        drain_complete_valid,
    input  logic [4:0]  drain_complete_entry,

    output logic [4:0]  copy_entry,
    input  logic [29:0] copy_page,
    input  logic        copy_generation,
    output logic        copy_sent,
    output logic [4:0]  copy_sent_entry,

    output logic        copy_cmd_valid,
    input  logic        copy_cmd_ready,
    output logic [63:0] copy_cmd_data,
    input  logic        copy_cpl_valid,
    output logic        copy_cpl_ready,
    // bit 31 is reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] copy_cpl_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        completion_valid,
    output logic [4:0]  completion_entry,
    output logic [TRACKER_ENTRIES-1:0] completion_entry_select,
    output logic        completion_generation,
    output logic        completion_error,
    output logic [23:0] completion_frame,
    input  logic        completion_accept,

    output logic [4:0]  commit_head,
    input  logic [9:0]  commit_head_slot,
    output logic        commit_request,
    output logic [4:0]  commit_entry,
    output logic [9:0]  commit_slot,
    input  logic        commit_grant,

    input  logic        release_valid,
    input  logic [29:0] release_page,
    output logic        release_ready,
    output logic        release_request,
    output logic [29:0] release_target,
    input  logic        release_finish,
    input  logic        release_found,

    output logic        commit_done,
    output logic        copy_error,
    output logic        completion_drop,
    output logic        release_done,
    output logic        release_miss
);

    logic        copy_waiting;
    logic        copy_load;
    logic        copy_ready;
    logic [35:0] copy_command;
    // only the head of the command stage is looked at
    /* verilator lint_off UNUSEDSIGNAL */
    logic        copy_spare_valid;
    logic [35:0] copy_spare_command;
    /* verilator lint_on UNUSEDSIGNAL */
    logic commit_waiting;
    logic commit_load;

    // copy commands in drain-finish order
    entry_queue #(
        .ENTRIES(TRACKER_ENTRIES)
    ) copy_order (
        .clock      (clock),
        .reset      (reset),
        .push       (drain_complete_valid),
        .push_entry (drain_complete_entry),
        .pop        (copy_load),
        .head_valid (copy_waiting),
        .head_entry (copy_entry),
        /* verilator lint_off PINCONNECTEMPTY */
        .head_select()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign copy_load = copy_waiting & copy_ready;

    // command register, with a spare entry behind it so that copy_cmd_ready reaches only these registers
    skid_buffer #(
        .WIDTH(36)
    ) command_output (
        .clock      (clock),
        .reset      (reset),
        .in_valid   (copy_waiting),
        .in_ready   (copy_ready),
        .in_data    ({copy_generation, copy_entry, copy_page}),
        .hold       (1'b0),
        .head_valid (copy_cmd_valid),
        .head_data  (copy_command),
        .head_pop   (copy_cmd_ready),
        .spare_valid(copy_spare_valid),
        .spare_data (copy_spare_command)
    );

    assign copy_cmd_data = {28'd0, copy_command};
    assign copy_sent = copy_cmd_valid & copy_cmd_ready;
    assign copy_sent_entry = copy_command[34:30];

    // completions
    always_ff @(posedge clock) begin
        if (reset) begin
            copy_cpl_ready <= 1'b0;
            completion_valid <= 1'b0;
        end else begin
            copy_cpl_ready <= tables_ready;
            completion_valid <= copy_cpl_valid & copy_cpl_ready;
        end
    end

    always_ff @(posedge clock) begin
        if (copy_cpl_valid & copy_cpl_ready) begin
            completion_frame <= copy_cpl_data[23:0];
            completion_entry <= copy_cpl_data[28:24];
            completion_generation <= copy_cpl_data[29];
            completion_error <= copy_cpl_data[30];
        end
    end

    // entry of the registered completion as a one-hot, for clock gate enables
    always_ff @(posedge clock) begin
        if (reset) begin
            completion_entry_select <= '0;
        end else begin
            for (int e = 0; e < TRACKER_ENTRIES; e++) begin
                completion_entry_select[e] <= copy_cpl_valid & copy_cpl_ready & (copy_cpl_data[28:24] == 5'(e));
            end
        end
    end

    assign completion_drop = completion_valid & !completion_accept;
    assign copy_error = completion_accept & completion_error;

    // commits in completion order
    entry_queue #(
        .ENTRIES(TRACKER_ENTRIES)
    ) commit_order (
        .clock      (clock),
        .reset      (reset),
        .push       (completion_accept & !completion_error),
        .push_entry (completion_entry),
        .pop        (commit_load),
        .head_valid (commit_waiting),
        .head_entry (commit_head),
        /* verilator lint_off PINCONNECTEMPTY */
        .head_select()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    assign commit_load = commit_waiting & (!commit_request | commit_grant);

    always_ff @(posedge clock) begin
        if (reset) begin
            commit_request <= 1'b0;
        end else if (commit_load) begin
            commit_request <= 1'b1;
        end else if (commit_grant) begin
            commit_request <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (commit_load) begin
            commit_entry <= commit_head;
            commit_slot <= commit_head_slot;
        end
    end

    assign commit_done = commit_grant;

    // release
    assign release_ready = tables_ready & !release_request;

    always_ff @(posedge clock) begin
        if (reset) begin
            release_request <= 1'b0;
        end else if (release_valid & release_ready) begin
            release_request <= 1'b1;
        end else if (release_finish) begin
            release_request <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (release_valid & release_ready) begin
            release_target <= release_page;
        end
    end

    assign release_done = release_finish & release_found;
    assign release_miss = release_finish & !release_found;

endmodule
