// Drains allocated pages one at a time in allocation order, one line command per cycle for lines 0 to 31.
// A command is issued into a two-entry check stage, which sets the line's drain-issued bit, and leaves the
// check stage only when no lookup response with install 1 for its page and line is still waiting at the L2
// port. Both stages have a registered ready, so drain_cmd_ready and l2_rsp_ready reach only the stage
// registers and never the issue. Acknowledgements are registered at the port and judged by the tracker.

module drain_sequencer #(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        tables_ready,

    input  logic        allocate_valid,
    input  logic [4:0]  allocate_entry,

    output logic [4:0]  drain_entry,
    output logic [TRACKER_ENTRIES-1:0] drain_entry_select,
    input  logic [29:0] drain_page,
    input  logic        drain_generation,
    output logic        drain_issue_valid,
    output logic [4:0]  drain_issue_line,

    output logic [29:0] drain_check_page,
    output logic [4:0]  drain_check_line,
    input  logic        drain_check_blocked,

    output logic        drain_cmd_valid,
    input  logic        drain_cmd_ready,
    output logic [63:0] drain_cmd_data,

    input  logic        drain_ack_valid,
    output logic        drain_ack_ready,
    // bits 15:11 are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] drain_ack_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        ack_valid,
    output logic [4:0]  ack_entry,
    output logic [4:0]  ack_line,
    output logic        ack_generation,
    output logic [TRACKER_ENTRIES-1:0] ack_entry_select,
    input  logic        ack_accept,
    output logic        ack_drop,
    output logic        drain_active
);

    logic                     order_valid;
    logic                     order_pop;

    logic [4:0]               line;
    logic                     issue;

    logic                     check_ready;
    logic                     check_valid;
    logic [40:0]              check_command;
    logic                     check_spare_valid;
    logic                     check_move;

    logic                     output_ready;
    logic                     output_spare_valid;
    logic [40:0]              output_command;

    // only the head of each stage is looked at
    /* verilator lint_off UNUSEDSIGNAL */
    logic [40:0]              check_spare_command;
    logic [40:0]              output_spare_command;
    /* verilator lint_on UNUSEDSIGNAL */

    // allocation order
    entry_queue #(
        .ENTRIES(TRACKER_ENTRIES)
    ) order (
        .clock      (clock),
        .reset      (reset),
        .push       (allocate_valid),
        .push_entry (allocate_entry),
        .pop        (order_pop),
        .head_valid (order_valid),
        .head_entry (drain_entry),
        .head_select(drain_entry_select)
    );

    // issue
    assign issue = order_valid & check_ready;
    assign order_pop = issue & (line == 5'd31);

    assign drain_issue_valid = issue;
    assign drain_issue_line = line;

    always_ff @(posedge clock) begin
        if (reset) begin
            line <= '0;
        end else if (issue) begin
            line <= line + 5'd1;
        end
    end

    // check stage
    skid_buffer #(
        .WIDTH(41)
    ) check_stage (
        .clock      (clock),
        .reset      (reset),
        .in_valid   (order_valid),
        .in_ready   (check_ready),
        .in_data    ({drain_generation, drain_entry, line, drain_page}),
        .hold       (1'b0),
        .head_valid (check_valid),
        .head_data  (check_command),
        .head_pop   (check_move),
        .spare_valid(check_spare_valid),
        .spare_data (check_spare_command)
    );

    assign drain_check_page = check_command[29:0];
    assign drain_check_line = check_command[34:30];
    assign check_move = check_valid & !drain_check_blocked & output_ready;

    // command register, with a spare entry behind it
    skid_buffer #(
        .WIDTH(41)
    ) command_output (
        .clock      (clock),
        .reset      (reset),
        .in_valid   (check_move),
        .in_ready   (output_ready),
        .in_data    (check_command),
        .hold       (1'b0),
        .head_valid (drain_cmd_valid),
        .head_data  (output_command),
        .head_pop   (drain_cmd_ready),
        .spare_valid(output_spare_valid),
        .spare_data (output_spare_command)
    );

    assign drain_cmd_data = {23'd0, output_command};

    // acknowledgements
    always_ff @(posedge clock) begin
        if (reset) begin
            drain_ack_ready <= 1'b0;
            ack_valid <= 1'b0;
        end else begin
            drain_ack_ready <= tables_ready;
            ack_valid <= drain_ack_valid & drain_ack_ready;
        end
    end

    always_ff @(posedge clock) begin
        if (drain_ack_valid & drain_ack_ready) begin
            ack_line <= drain_ack_data[4:0];
            ack_entry <= drain_ack_data[9:5];
            ack_generation <= drain_ack_data[10];
        end
    end

    // entry of the registered acknowledgement as a one-hot, for clock gate enables
    always_ff @(posedge clock) begin
        if (reset) begin
            ack_entry_select <= '0;
        end else begin
            for (int e = 0; e < TRACKER_ENTRIES; e++) begin
                ack_entry_select[e] <= drain_ack_valid & drain_ack_ready & (drain_ack_data[9:5] == 5'(e));
            end
        end
    end

    assign ack_drop = ack_valid & !ack_accept;
    assign drain_active = order_valid | check_valid | check_spare_valid | drain_cmd_valid | output_spare_valid;

endmodule
