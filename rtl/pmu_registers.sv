// Control, status and statistics registers behind the ring node. An access is answered in the cycle after
// it arrives, except a write to RELEASE while a release is pending, which is held here until the pending
// release has been done.

module pmu_registers #(
    parameter int TRACKER_ENTRIES = 16
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        tables_ready,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [6:0]  access_address,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] access_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic        access_done,
    output logic        access_error,
    output logic [31:0] access_read_data,
    output logic        count_enable,
    output logic        migrate_enable,
    output logic [11:0] threshold,
    output logic        release_valid,
    output logic [29:0] release_page,
    input  logic        release_ready,
    input  logic [2:0]  nomination_count,
    input  logic [2:0]  queue_drop_count,
    input  logic        slot_refusal,
    input  logic        commit_done,
    input  logic        copy_error,
    input  logic        ack_drop,
    input  logic        completion_drop,
    input  logic        snoop_retry,
    input  logic        release_done,
    input  logic        release_miss,
    input  logic [4:0]  entries_in_use,
    input  logic        drain_active
);

    localparam logic [6:0] IDENTITY         = 7'h00;
    localparam logic [6:0] CONTROL          = 7'h01;
    localparam logic [6:0] THRESHOLD        = 7'h02;
    localparam logic [6:0] STATUS           = 7'h03;
    localparam logic [6:0] RELEASE          = 7'h04;
    localparam logic [6:0] NOMINATIONS      = 7'h08;
    localparam logic [6:0] QUEUE_DROPS      = 7'h09;
    localparam logic [6:0] SLOT_REFUSALS    = 7'h0A;
    localparam logic [6:0] COMMITS          = 7'h0B;
    localparam logic [6:0] COPY_ERRORS      = 7'h0C;
    localparam logic [6:0] ACK_DROPS        = 7'h0D;
    localparam logic [6:0] COMPLETION_DROPS = 7'h0E;
    localparam logic [6:0] SNOOP_RETRIES    = 7'h0F;
    localparam logic [6:0] RELEASES         = 7'h10;
    localparam logic [6:0] RELEASE_MISSES   = 7'h11;

    localparam int STATISTICS = 10;

    // Event registers
    logic [2:0] nomination_event;
    logic [2:0] queue_drop_event;
    logic [7:0] single_event;

    always_ff @(posedge clock) begin
        if (reset) begin
            nomination_event <= 3'd0;
            queue_drop_event <= 3'd0;
            single_event     <= 8'd0;
        end else begin
            nomination_event <= nomination_count;
            queue_drop_event <= queue_drop_count;
            single_event     <= {release_miss, release_done, snoop_retry, completion_drop,
                                 ack_drop, copy_error, commit_done, slot_refusal};
        end
    end

    // Statistics, in address order from NOMINATIONS
    logic [STATISTICS-1:0][31:0] statistic;
    logic [STATISTICS-1:0][2:0]  statistic_step;

    assign statistic_step[0] = nomination_event;
    assign statistic_step[1] = queue_drop_event;

    for (genvar s = 2; s < STATISTICS; s++) begin : single_step
        assign statistic_step[s] = 3'(single_event[s - 2]);
    end

    for (genvar s = 0; s < STATISTICS; s++) begin : statistic_counter
        logic        counter_clock;
        logic [31:0] count;

        clock_gate gate (
            .clock      (clock),
            .enable     (reset || statistic_step[s] != 3'd0),
            .test_enable(test_enable),
            .gated_clock(counter_clock)
        );

        always_ff @(posedge counter_clock) begin
            if (reset) begin
                count <= 32'd0;
            end else begin
                count <= count + 32'(statistic_step[s]);
            end
        end

        assign statistic[s] = count;
    end

    // Release handshake
    // A release stays pending from the RELEASE write until copy_commit reports it done or missed.
    logic release_outstanding;
    logic release_pending;
    logic release_finished;
    logic release_waiting;
    logic [29:0] release_held_page;
    logic release_start;
    logic [29:0] release_start_page;

    assign release_finished = release_done || release_miss;
    assign release_pending  = release_valid || release_outstanding;

    always_ff @(posedge clock) begin
        if (reset) begin
            release_valid       <= 1'b0;
            release_outstanding <= 1'b0;
        end else begin
            if (release_start) begin
                release_valid <= 1'b1;
            end else if (release_ready) begin
                release_valid <= 1'b0;
            end
            if (release_finished) begin
                release_outstanding <= 1'b0;
            end else if (release_valid && release_ready) begin
                release_outstanding <= 1'b1;
            end
        end
    end

    // Register gates open on a registered superset of their loads, an access or a waiting release.
    logic release_clock;

    clock_gate release_gate (
        .clock      (clock),
        .enable     (reset || access_valid || release_waiting),
        .test_enable(test_enable),
        .gated_clock(release_clock)
    );

    always_ff @(posedge release_clock) begin
        if (reset) begin
            release_page <= 30'd0;
        end else if (release_start) begin
            release_page <= release_start_page;
        end
    end

    // Access decode
    logic        known;
    logic        writable;
    logic        refused;
    logic        write_accepted;
    logic        hold_release;
    logic [31:0] read_value;

    always_comb begin
        known    = 1'b1;
        writable = 1'b0;
        read_value = 32'd0;
        case (access_address)
            IDENTITY:  read_value = {16'h504D, 8'h04, 8'(TRACKER_ENTRIES)};
            CONTROL: begin
                read_value = {30'd0, migrate_enable, count_enable};
                writable   = 1'b1;
            end
            THRESHOLD: begin
                read_value = {20'd0, threshold};
                writable   = 1'b1;
            end
            STATUS:    read_value = {22'd0, release_pending, drain_active, 3'd0, entries_in_use};
            RELEASE: begin
                read_value = {2'd0, release_page};
                writable   = 1'b1;
            end
            NOMINATIONS, QUEUE_DROPS, SLOT_REFUSALS, COMMITS, COPY_ERRORS, ACK_DROPS, COMPLETION_DROPS,
            SNOOP_RETRIES, RELEASES, RELEASE_MISSES: begin
                read_value = statistic[4'(access_address - NOMINATIONS)];
            end
            default:   known = 1'b0;
        endcase
    end

    assign refused        = !tables_ready || !known || (access_write && !writable);
    assign write_accepted = access_valid && access_write && !refused;
    assign hold_release   = write_accepted && access_address == RELEASE && release_pending;

    // A RELEASE write starts at once when nothing is pending, else when the pending release finishes.
    assign release_start      = (write_accepted && access_address == RELEASE && !release_pending)
                             || (release_waiting && !release_pending);
    assign release_start_page = release_waiting ? release_held_page : access_write_data[29:0];

    always_ff @(posedge clock) begin
        if (reset) begin
            release_waiting <= 1'b0;
        end else if (hold_release) begin
            release_waiting <= 1'b1;
        end else if (!release_pending) begin
            release_waiting <= 1'b0;
        end
    end

    always_ff @(posedge release_clock) begin
        if (hold_release) begin
            release_held_page <= access_write_data[29:0];
        end
    end

    // Control registers
    logic control_clock;

    clock_gate control_gate (
        .clock      (clock),
        .enable     (reset || (access_valid && access_write)),
        .test_enable(test_enable),
        .gated_clock(control_clock)
    );

    always_ff @(posedge control_clock) begin
        if (reset) begin
            count_enable   <= 1'b1;
            migrate_enable <= 1'b1;
            threshold      <= 12'd16;
        end else if (write_accepted) begin
            if (access_address == CONTROL) begin
                count_enable   <= access_write_data[0];
                migrate_enable <= access_write_data[1];
            end
            if (access_address == THRESHOLD) begin
                threshold <= access_write_data[11:0];
            end
        end
    end

    // Answer
    always_ff @(posedge clock) begin
        if (reset) begin
            access_done <= 1'b0;
        end else begin
            access_done <= (access_valid && !hold_release) || (release_waiting && !release_pending);
        end
    end

    logic answer_clock;

    clock_gate answer_gate (
        .clock      (clock),
        .enable     (reset || access_valid),
        .test_enable(test_enable),
        .gated_clock(answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (reset) begin
            access_error     <= 1'b0;
            access_read_data <= 32'd0;
        end else begin
            access_error     <= refused;
            access_read_data <= (refused || access_write) ? 32'd0 : read_value;
        end
    end

endmodule
