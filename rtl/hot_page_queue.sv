// Queue of nominated pages in front of the migration tracker. Up to four banks nominate in one cycle, so
// nominations wait in bank order in a small staging buffer and move to the register file one per cycle.
// A nomination is dropped when 64 pages are queued, counting those still in staging, or when staging is
// full. The head is read ahead into a register, and popped pages go back to their counter bank as count
// clears through a second small buffer. A dropped nomination goes back to its bank as a one-bit verdict.

module hot_page_queue (
    input  logic             clock,
    input  logic             reset,
    input  logic             test_enable,
    output logic [3:0]       nomination_dropped,
    input  logic [3:0]       nominate_valid,
    input  logic [3:0][29:0] nominate_page,
    output logic             head_valid,
    output logic [29:0]      head_page,
    input  logic             head_pop,
    output logic             count_clear_waiting,
    output logic [3:0]       count_clear_valid,
    output logic [29:0]      count_clear_page,
    input  logic [3:0]       count_clear_ready,
    output logic [2:0]       nomination_count,
    output logic [2:0]       queue_drop_count
);

    localparam int ENTRIES = 64;
    localparam int STAGING = 8;
    localparam int CLEARS = 8;

    // Nominations registered on arrival
    logic [3:0]       arrival_valid;
    logic [3:0][29:0] arrival_page;
    logic             arrival_any;

    // Queue occupancy, counting the staging buffer, the register file and the head
    logic [6:0] queue_count;
    logic       pop;

    // Bank-order rank of each nomination
    // Free space and entry offsets come from flops alone, so that a rank is only compared, never added.
    logic [3:0][1:0] rank;
    logic [6:0]      queue_space;
    logic [3:0]      staging_space;
    logic [3:0]      accept;
    logic [3:0]      drop;
    logic [2:0]      accept_total;
    logic [2:0]      drop_total;

    // Staging buffer
    logic [29:0] staging_page [STAGING];
    logic [2:0]  staging_write_pointer;
    logic [2:0]  staging_read_pointer;
    logic [3:0]  staging_count;
    logic        staging_move;

    // Register file
    logic [5:0]  file_write_pointer;
    logic [5:0]  file_read_pointer;
    logic [6:0]  file_count;
    logic        file_read;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] file_read_data;
    // verilator lint_on UNUSEDSIGNAL
    logic        head_loading;

    // Count clear buffer
    logic [29:0]     clear_page [CLEARS];
    logic [1:0]      clear_bank [CLEARS];
    logic [2:0]      clear_write_pointer;
    logic [2:0]      clear_read_pointer;
    logic [3:0]      clear_count;
    logic [1:0]      popped_bank;
    logic            clear_send;

    // Nomination intake
    assign queue_space   = 7'(ENTRIES) - queue_count;
    assign staging_space = 4'(STAGING) - staging_count;

    for (genvar b = 0; b < 4; b++) begin : arrival
        logic        arrival_clock;
        logic [29:0] page;

        clock_gate gate (
            .clock      (clock),
            .enable     (nominate_valid[b]),
            .test_enable(test_enable),
            .gated_clock(arrival_clock)
        );

        always_ff @(posedge arrival_clock) begin
            page <= nominate_page[b];
        end

        assign arrival_page[b] = page;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            arrival_valid <= 4'd0;
        end else begin
            arrival_valid <= nominate_valid;
        end
    end

    assign arrival_any = |arrival_valid;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            rank[b] = 2'd0;
            for (int lower = 0; lower < b; lower++) begin
                rank[b] = rank[b] + 2'(arrival_valid[lower]);
            end
            accept[b] = arrival_valid[b]
                     && 7'(rank[b]) < queue_space
                     && 4'(rank[b]) < staging_space;
            drop[b] = arrival_valid[b] && !accept[b];
        end
    end

    assign accept_total = 3'(accept[0]) + 3'(accept[1]) + 3'(accept[2]) + 3'(accept[3]);
    assign drop_total   = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);

    // Entry registers open on any arrival while the entry is free, a superset of the writes that comes from
    // flops. A free entry is never read, so the pages it takes when it is not selected do no harm.
    for (genvar e = 0; e < STAGING; e++) begin : staging_entry
        logic        entry_clock;
        logic        occupied;
        logic [3:0]  select;
        logic [29:0] page;
        logic [29:0] source;
        logic [2:0]  offset;

        assign offset = 3'(e) - staging_write_pointer;

        always_comb begin
            source = arrival_page[0];
            for (int b = 0; b < 4; b++) begin
                select[b] = accept[b] && 3'(rank[b]) == offset;
                if (select[b]) begin
                    source = arrival_page[b];
                end
            end
        end

        always_ff @(posedge clock) begin
            if (reset) begin
                occupied <= 1'b0;
            end else begin
                occupied <= (occupied && !(staging_move && staging_read_pointer == 3'(e))) || (|select);
            end
        end

        clock_gate gate (
            .clock      (clock),
            .enable     (arrival_any && !occupied),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            page <= source;
        end

        assign staging_page[e] = page;
    end

    assign staging_move = staging_count != 4'd0;

    always_ff @(posedge clock) begin
        if (reset) begin
            staging_write_pointer <= 3'd0;
            staging_read_pointer  <= 3'd0;
            staging_count         <= 4'd0;
        end else begin
            staging_write_pointer <= staging_write_pointer + accept_total;
            if (staging_move) begin
                staging_read_pointer <= staging_read_pointer + 3'd1;
            end
            staging_count <= staging_count + 4'(accept_total) - 4'(staging_move);
        end
    end

    // Register file and head
    // The head is read only from entries written at an earlier edge, so a read never meets a write of
    // its own address.
    logic head_valid_register;

    assign file_read = !head_valid_register && !head_loading && file_count != 7'd0;

    regfile_64x64 pages (
        .clock        (clock),
        .test_enable  (test_enable),
        .write_enable (staging_move),
        .write_address(file_write_pointer),
        .write_data   ({34'd0, staging_page[staging_read_pointer]}),
        .read_enable  (file_read),
        .read_address (file_read_pointer),
        .read_data    (file_read_data)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            file_write_pointer <= 6'd0;
            file_read_pointer  <= 6'd0;
            file_count         <= 7'd0;
        end else begin
            if (staging_move) begin
                file_write_pointer <= file_write_pointer + 6'd1;
            end
            if (file_read) begin
                file_read_pointer <= file_read_pointer + 6'd1;
            end
            file_count <= file_count + 7'(staging_move) - 7'(file_read);
        end
    end

    logic head_clock;

    clock_gate head_gate (
        .clock      (clock),
        .enable     (head_loading),
        .test_enable(test_enable),
        .gated_clock(head_clock)
    );

    always_ff @(posedge head_clock) begin
        head_page <= file_read_data[29:0];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            head_loading        <= 1'b0;
            head_valid_register <= 1'b0;
        end else begin
            head_loading <= file_read;
            if (head_loading) begin
                head_valid_register <= 1'b1;
            end else if (pop) begin
                head_valid_register <= 1'b0;
            end
        end
    end

    // The count clear of a popped page is queued in the next cycle, while the head register still holds the
    // page, so that head_pop stays off the clear buffer enables. The head is offered only while the clear
    // buffer has room for its clear behind that of the previous pop.
    logic popped;

    assign head_valid = head_valid_register && clear_count <= 4'(CLEARS - 2);
    assign pop        = head_pop && head_valid;

    always_ff @(posedge clock) begin
        if (reset) begin
            popped <= 1'b0;
        end else begin
            popped <= pop;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            queue_count <= 7'd0;
        end else begin
            queue_count <= queue_count + 7'(accept_total) - 7'(pop);
        end
    end

    // Count clears of popped pages
    assign popped_bank = head_page[1:0] ^ head_page[3:2] ^ head_page[5:4] ^ head_page[7:6] ^ head_page[9:8];

    for (genvar e = 0; e < CLEARS; e++) begin : clear_entry
        logic        entry_clock;
        logic [29:0] page;
        logic [1:0]  bank;

        clock_gate gate (
            .clock      (clock),
            .enable     (popped && clear_write_pointer == 3'(e)),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            page <= head_page;
            bank <= popped_bank;
        end

        assign clear_page[e] = page;
        assign clear_bank[e] = bank;
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            count_clear_valid[b] = clear_count != 4'd0 && clear_bank[clear_read_pointer] == 2'(b);
        end
    end

    assign count_clear_page = clear_page[clear_read_pointer];
    assign count_clear_waiting = clear_count != 4'd0;
    assign clear_send       = |(count_clear_valid & count_clear_ready);

    always_ff @(posedge clock) begin
        if (reset) begin
            clear_write_pointer <= 3'd0;
            clear_read_pointer  <= 3'd0;
            clear_count         <= 4'd0;
        end else begin
            if (popped) begin
                clear_write_pointer <= clear_write_pointer + 3'd1;
            end
            if (clear_send) begin
                clear_read_pointer <= clear_read_pointer + 3'd1;
            end
            clear_count <= clear_count + 4'(popped) - 4'(clear_send);
        end
    end

    // Events
    always_ff @(posedge clock) begin
        if (reset) begin
            nomination_count <= 3'd0;
            queue_drop_count <= 3'd0;
        end else begin
            nomination_count <= accept_total;
            queue_drop_count <= drop_total;
        end
    end

    // Drop verdicts, one cycle after the drop
    always_ff @(posedge clock) begin
        if (reset) begin
            nomination_dropped <= 4'd0;
        end else begin
            nomination_dropped <= drop;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset) begin
            assert (!(popped && !clear_send && clear_count == 4'(CLEARS)));
        end
    end

endmodule
