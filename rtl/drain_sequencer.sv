// Drains allocated pages one at a time in allocation order, one line command per cycle for lines 0 to 31.
// A command is issued into a check stage, which sets the line's drain-issued bit, and leaves the check stage
// only when no lookup response with install 1 for its page and line is still waiting at the L2 port.
// Acknowledgements are registered at the port and judged by the tracker.

module drain_sequencer #(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        tables_ready,

    input  logic        allocate_valid,
    input  logic [4:0]  allocate_entry,

    output logic [4:0]  drain_entry,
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
    input  logic        ack_accept,
    output logic        ack_drop,
    output logic        drain_active
);

    logic                     order_valid;
    logic                     order_pop;

    logic [4:0]               line;
    logic                     issue;

    logic                     check_valid;
    logic [29:0]              check_page;
    logic [4:0]               check_line;
    logic [4:0]               check_entry;
    logic                     check_generation;
    logic                     check_move;

    logic [40:0]              command;

    // allocation order
    entry_queue #(
        .ENTRIES(TRACKER_ENTRIES)
    ) order (
        .clock     (clock),
        .reset     (reset),
        .push      (allocate_valid),
        .push_entry(allocate_entry),
        .pop       (order_pop),
        .head_valid(order_valid),
        .head_entry(drain_entry)
    );

    // issue
    assign check_move = check_valid & !drain_check_blocked & (!drain_cmd_valid | drain_cmd_ready);
    assign issue = order_valid & (!check_valid | check_move);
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
    always_ff @(posedge clock) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else if (issue) begin
            check_valid <= 1'b1;
        end else if (check_move) begin
            check_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (issue) begin
            check_page <= drain_page;
            check_line <= line;
            check_entry <= drain_entry;
            check_generation <= drain_generation;
        end
    end

    assign drain_check_page = check_page;
    assign drain_check_line = check_line;

    // command register
    assign command = {check_generation, check_entry, check_line, check_page};

    always_ff @(posedge clock) begin
        if (reset) begin
            drain_cmd_valid <= 1'b0;
        end else if (check_move) begin
            drain_cmd_valid <= 1'b1;
        end else if (drain_cmd_ready) begin
            drain_cmd_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (check_move) begin
            drain_cmd_data <= {23'd0, command};
        end
    end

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

    assign ack_drop = ack_valid & !ack_accept;
    assign drain_active = order_valid | check_valid | drain_cmd_valid;

endmodule
