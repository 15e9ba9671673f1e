// One access-counter bank. Increments from the L2 pipe wait in a posted queue and each one updates the
// counter word of its page by a read-modify-write on the single-ported SRAM. The last updated word stays in
// a register and is forwarded, so a run of increments to one word costs one read and one write. The word is
// written back in the cycle after its last update, and a read of another word may take any other cycle.
// Counts saturate at 4094. A nominated page's count is set to 4095, the nominated mark, until its count
// clear comes back, so a page at or above the threshold is nominated by its next update unless it is marked.
// A nomination that the queue drops comes back as a one-bit verdict, and the bank unmarks that entry itself
// from a small buffer of dropped entries, so that no mark outlives its nomination.

module counter_bank #(
    parameter int BANK = 0
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        clear_active,
    input  logic [7:0]  clear_index,
    input  logic        increment_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [29:0] increment_page,
    // verilator lint_on UNUSEDSIGNAL
    output logic        increment_almost_full,
    input  logic        count_clear_waiting,
    input  logic        count_clear_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [29:0] count_clear_page,
    // verilator lint_on UNUSEDSIGNAL
    output logic        count_clear_ready,
    input  logic [11:0] threshold,
    input  logic        migrate_enable,
    input  logic        nomination_dropped,
    output logic        nominate_valid,
    output logic [29:0] nominate_page
);

    // The L2 pipe stops within RESERVE - 2 increments of almost full, and the rest is margin.
    localparam int DEPTH = 16;
    localparam int RESERVE = 8;
    localparam int DROPS = 8;
    localparam logic [1:0] BANK_BITS = 2'(BANK);

    // Pages are held without bits 1:0, which follow from the bank and the index.
    logic [27:0] queue_page [DEPTH];
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [27:0] head_page;
    logic [4:0]  used;
    logic [4:0]  used_next;
    logic        queue_occupied;
    logic        queue_pop;

    logic        clear_pending;
    logic [27:0] clear_page;

    logic        stage_valid;
    logic        stage_clear;
    logic        stage_unmark;
    logic        stage_slot;
    logic        stage_forward;
    logic [27:0] stage_page;

    logic        word_valid;
    logic        word_dirty;
    logic [27:0] word_page;
    logic [63:0] word_data;
    logic        word_slot;

    logic        candidate_valid;
    logic        candidate_clear;
    logic        candidate_unmark;
    logic [27:0] candidate_page;
    logic        candidate_forward;
    logic [7:0]  next_word_index;
    logic        write_now;
    logic        issue;
    logic        read_now;

    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_write_data;
    logic [63:0] sram_read_data;

    logic [63:0] base;
    logic [19:0] tag;
    logic [19:0] tag0;
    logic [19:0] tag1;
    logic [11:0] count0;
    logic [11:0] count1;
    logic        hit0;
    logic        hit1;
    logic        take_entry1;
    logic [63:0] updated;
    logic        updated_nominate;
    logic        updated_slot;
    logic        nominate_enable;
    logic [11:0] threshold_less_one;
    logic        marked0;
    logic        marked1;
    logic        reach0;
    logic        reach1;
    logic        word_nominate;
    logic        nominate_slot;

    logic [2:0]  drop_write_pointer;
    logic [2:0]  drop_read_pointer;
    logic [3:0]  drop_count;
    logic        drop_waiting;
    logic        drop_room;
    logic [8:0]  drop_head;

    // Posted increment queue
    for (genvar e = 0; e < DEPTH; e++) begin : queue_entry
        logic        entry_clock;
        logic [27:0] page;

        clock_gate gate (
            .clock      (clock),
            .enable     (increment_valid && write_select[e]),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            page <= increment_page[29:2];
        end

        assign queue_page[e] = page;
    end

    // One-hot pointers keep the head selection and the entry enables shallow.
    always_comb begin
        head_page = 28'd0;
        for (int e = 0; e < DEPTH; e++) begin
            head_page = head_page | (queue_page[e] & {28{read_select[e]}});
        end
    end

    assign queue_pop = issue && !candidate_clear && !candidate_unmark;
    assign used_next = used + 5'(increment_valid) - 5'(queue_pop);

    always_ff @(posedge clock) begin
        if (reset) begin
            write_select          <= DEPTH'(1);
            read_select           <= DEPTH'(1);
            used                  <= 5'd0;
            queue_occupied        <= 1'b0;
            increment_almost_full <= 1'b0;
        end else begin
            if (increment_valid) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (queue_pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            used                  <= used_next;
            queue_occupied        <= used_next != 5'd0;
            increment_almost_full <= used_next >= 5'(DEPTH - RESERVE);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset) begin
            assert (!(increment_valid && !queue_pop && used == 5'(DEPTH)));
        end
    end

    // Count clear buffer
    logic clear_clock;
    logic clear_accept;

    assign count_clear_ready = !clear_pending;
    assign clear_accept = count_clear_valid && !clear_pending;

    // The page register is read only while a clear is pending, so it may load whenever the queue offers one.
    clock_gate clear_gate (
        .clock      (clock),
        .enable     (count_clear_waiting && !clear_pending),
        .test_enable(test_enable),
        .gated_clock(clear_clock)
    );

    always_ff @(posedge clear_clock) begin
        clear_page <= count_clear_page[29:2];
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            clear_pending <= 1'b0;
        end else if (clear_accept) begin
            clear_pending <= 1'b1;
        end else if (issue && candidate_clear) begin
            clear_pending <= 1'b0;
        end
    end

    // Issue and port arbitration
    // A count clear goes first, then the unmarking of a dropped nomination, then an increment. A candidate
    // whose word will be in the word register at the next edge takes it from there and needs no port,
    // otherwise it reads the SRAM when no write-back is due. Increments wait while the dropped-entry buffer
    // could not take every nomination still on its way back from the queue.
    assign candidate_clear  = clear_pending;
    assign candidate_unmark = !clear_pending && drop_waiting;
    assign candidate_valid  = clear_pending || drop_waiting || (used != 5'd0 && drop_room);
    assign candidate_page   = clear_pending ? clear_page : (drop_waiting ? {20'd0, drop_head[8:1]} : head_page);

    assign next_word_index   = stage_valid ? stage_page[7:0] : word_page[7:0];
    assign candidate_forward = (stage_valid || word_valid) && candidate_page[7:0] == next_word_index;

    assign write_now = word_dirty && !(stage_valid && stage_forward);
    assign issue     = candidate_valid && !clear_active && (candidate_forward || !write_now);
    assign read_now  = issue && !candidate_forward;

    assign sram_enable     = clear_active || write_now || read_now;
    assign sram_write      = clear_active || write_now;
    assign sram_address    = clear_active ? clear_index : (write_now ? word_page[7:0] : candidate_page[7:0]);
    assign sram_write_data = clear_active ? 64'd0 : word_data;

    // The macro clock runs while the bank has any work, a superset of its accesses that comes from flops.
    sram_256x64 counters (
        .clock       (clock),
        .test_enable (test_enable),
        .clock_enable(clear_active || word_dirty || clear_pending || drop_waiting || queue_occupied),
        .chip_enable (sram_enable),
        .write_enable(sram_write),
        .address     (sram_address),
        .write_data  (sram_write_data),
        .read_data   (sram_read_data)
    );

    // Update stage
    logic stage_clock;

    // The stage registers are read only with stage_valid, so they may load in any cycle that could issue.
    clock_gate stage_gate (
        .clock      (clock),
        .enable     ((clear_pending || drop_waiting || queue_occupied) && !clear_active),
        .test_enable(test_enable),
        .gated_clock(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_page    <= candidate_page;
        stage_clear   <= candidate_clear;
        stage_unmark  <= candidate_unmark;
        stage_slot    <= drop_head[0];
        stage_forward <= candidate_forward;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= issue;
        end
    end

    assign base   = stage_forward ? word_data : sram_read_data;
    assign tag    = stage_page[27:8];
    assign tag0   = base[31:12];
    assign count0 = base[11:0];
    assign tag1   = base[63:44];
    assign count1 = base[43:32];
    assign hit0   = tag0 == tag && count0 != 12'd0;
    assign hit1   = tag1 == tag && count1 != 12'd0;

    // A word never holds one tag in both entries with entry 0 free and entry 1 counting, so the count test in
    // hit0 only ever separates a free entry 0 from a different page.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(stage_valid && tag0 == tag1 && count0 == 12'd0 && count1 != 12'd0));
            assert (!(word_valid && word_data[31:12] == word_data[63:44] && word_data[11:0] == 12'd0
                      && word_data[43:32] != 12'd0));
        end
    end

    // Replacement takes a free entry, entry 0 first, else the lower count with entry 0 on a tie. A word whose
    // entries are both marked takes no new page, so a queued page is never counted again from one.
    assign take_entry1 = count0 != 12'd0 && (count1 == 12'd0 || count1 < count0);

    // Nomination test
    // A count reaches the threshold when it is at least threshold - 1 before the update. A marked entry
    // never nominates.
    assign nominate_enable    = migrate_enable && threshold != 12'd0;
    assign threshold_less_one = threshold - 12'd1;
    assign marked0            = count0 == 12'hfff;
    assign marked1            = count1 == 12'hfff;
    assign reach0             = !marked0 && count0 >= threshold_less_one;
    assign reach1             = !marked1 && count1 >= threshold_less_one;

    // A dropped nomination's entry still holds its mark, since a marked entry is never replaced.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(stage_valid && stage_unmark && (stage_slot ? !marked1 : !marked0)));
        end
    end

    always_comb begin
        updated          = base;
        updated_nominate = 1'b0;
        updated_slot     = 1'b0;
        if (stage_clear) begin
            if (hit0) begin
                updated[11:0] = 12'd0;
            end
            if (hit1) begin
                updated[43:32] = 12'd0;
            end
        end else if (stage_unmark) begin
            if (stage_slot) begin
                updated[43:32] = 12'd0;
            end else begin
                updated[11:0] = 12'd0;
            end
        end else if (hit0) begin
            updated_nominate = nominate_enable && reach0;
            if (updated_nominate) begin
                updated[11:0] = 12'hfff;
            end else if (count0 < 12'hffe) begin
                updated[11:0] = count0 + 12'd1;
            end
        end else if (hit1) begin
            updated_nominate = nominate_enable && reach1;
            updated_slot     = 1'b1;
            if (updated_nominate) begin
                updated[43:32] = 12'hfff;
            end else if (count1 < 12'hffe) begin
                updated[43:32] = count1 + 12'd1;
            end
        end else if (!(marked0 && marked1)) begin
            updated_nominate = nominate_enable && threshold_less_one == 12'd0;
            updated_slot     = take_entry1;
            if (take_entry1) begin
                updated[63:32] = {tag, updated_nominate ? 12'hfff : 12'd1};
            end else begin
                updated[31:0] = {tag, updated_nominate ? 12'hfff : 12'd1};
            end
        end
    end

    // Word register, the forwarding source and the write-back data
    logic word_clock;

    clock_gate word_gate (
        .clock      (clock),
        .enable     (stage_valid),
        .test_enable(test_enable),
        .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
        word_data  <= updated;
        word_page  <= stage_page;
        word_slot  <= updated_slot;
    end

    always_ff @(posedge clock) begin
        if (reset || clear_active) begin
            word_valid    <= 1'b0;
            word_dirty    <= 1'b0;
            word_nominate <= 1'b0;
        end else begin
            word_nominate <= stage_valid && updated_nominate;
            if (stage_valid) begin
                word_valid <= 1'b1;
                word_dirty <= 1'b1;
            end else if (write_now) begin
                word_dirty <= 1'b0;
            end
        end
    end

    // Nomination
    logic nominate_clock;

    clock_gate nominate_gate (
        .clock      (clock),
        .enable     (word_nominate),
        .test_enable(test_enable),
        .gated_clock(nominate_clock)
    );

    always_ff @(posedge nominate_clock) begin
        nominate_page[29:2] <= word_page;
        nominate_page[1:0]  <= BANK_BITS ^ word_page[1:0] ^ word_page[3:2] ^ word_page[5:4] ^ word_page[7:6];
        nominate_slot       <= word_slot;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            nominate_valid <= 1'b0;
        end else begin
            nominate_valid <= word_nominate;
        end
    end

    // Nominations awaiting the queue's verdict
    // The queue decides two cycles after nominate_valid and its verdict arrives one cycle later, so each
    // nomination's word index and entry follow it down a two-stage line.
    logic [1:0]      sent_valid;
    logic [1:0][8:0] sent_entry;

    always_ff @(posedge clock) begin
        if (reset) begin
            sent_valid[0] <= 1'b0;
            sent_valid[1] <= 1'b0;
        end else begin
            sent_valid[0] <= nominate_valid;
            sent_valid[1] <= sent_valid[0];
        end
    end

    always_ff @(posedge clock) begin
        if (nominate_valid) begin
            sent_entry[0] <= {nominate_page[9:2], nominate_slot};
        end
        if (sent_valid[0]) begin
            sent_entry[1] <= sent_entry[0];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset) begin
            assert (!(nomination_dropped && !sent_valid[1]));
        end
    end

    // Dropped entries
    // An increment issues only while at most two entries wait, because the five issued before it and the
    // increment itself can each still bring back a drop.
    logic [DROPS-1:0][8:0] drop_entry;
    logic                  drop_unmark;
    logic [3:0]            drop_count_next;

    assign drop_unmark     = issue && candidate_unmark;
    assign drop_count_next = drop_count + 4'(nomination_dropped) - 4'(drop_unmark);
    assign drop_head       = drop_entry[drop_read_pointer];

    always_ff @(posedge clock) begin
        if (nomination_dropped) begin
            drop_entry[drop_write_pointer] <= sent_entry[1];
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            drop_write_pointer <= 3'd0;
            drop_read_pointer  <= 3'd0;
            drop_count         <= 4'd0;
            drop_waiting       <= 1'b0;
            drop_room          <= 1'b1;
        end else begin
            if (nomination_dropped) begin
                drop_write_pointer <= drop_write_pointer + 3'd1;
            end
            if (drop_unmark) begin
                drop_read_pointer <= drop_read_pointer + 3'd1;
            end
            drop_count   <= drop_count_next;
            drop_waiting <= drop_count_next != 4'd0;
            drop_room    <= drop_count_next <= 4'd2;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset) begin
            assert (!(nomination_dropped && !drop_unmark && drop_count == 4'(DROPS)));
        end
    end

endmodule
