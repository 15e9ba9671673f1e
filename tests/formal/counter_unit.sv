// Counter bank with one watched SRAM word, for the bank miter

module counter_unit (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,
    input  logic        clear_active,
    input  logic [7:0]  clear_index,
    input  logic        increment_valid,
    input  logic [29:0] increment_page,
    output logic        increment_almost_full,
    input  logic        count_clear_waiting,
    input  logic        count_clear_valid,
    input  logic [29:0] count_clear_page,
    output logic        count_clear_ready,
    input  logic [11:0] threshold,
    input  logic        migrate_enable,
    input  logic        nomination_dropped,
    output logic        nominate_valid,
    output logic [29:0] nominate_page,

    input  logic [7:0]  watched_address,
    input  logic [63:0] other_word,
    output logic [63:0] watched_word,
    output logic [821:0] bank_state,
    output logic [20:0]  gate_state
);

    counter_bank #(
        .BANK(1)
    ) counts (
        .clock                (clock),
        .reset                (reset),
        .test_enable          (test_enable),
        .clear_active         (clear_active),
        .clear_index          (clear_index),
        .increment_valid      (increment_valid),
        .increment_page       (increment_page),
        .increment_almost_full(increment_almost_full),
        .count_clear_waiting  (count_clear_waiting),
        .count_clear_valid    (count_clear_valid),
        .count_clear_page     (count_clear_page),
        .count_clear_ready    (count_clear_ready),
        .threshold            (threshold),
        .migrate_enable       (migrate_enable),
        .nomination_dropped   (nomination_dropped),
        .nominate_valid       (nominate_valid),
        .nominate_page        (nominate_page)
    );

    // watched address fixed from the first edge
    logic       started;
    logic [7:0] watched_first;

    always_ff @(posedge clock) begin
        started <= 1'b1;
        watched_first <= watched_address;
    end

    assign watched_word = counts.counters.macro.word;

    // Every register and clock-gate latch of the bank goes out, so that the miter compares whole states and
    // the equality is inductive.
    logic [15:0][27:0] queue_pages;
    logic [15:0]       queue_latches;

    for (genvar e = 0; e < 16; e++) begin : queue
        assign queue_pages[e] = counts.queue_entry[e].page;
        assign queue_latches[e] = counts.queue_entry[e].gate.gate.enable_latched;
    end

    assign bank_state = {queue_pages,
                         counts.write_select, counts.read_select, counts.used, counts.queue_occupied,
                         counts.clear_pending, counts.clear_page,
                         counts.stage_page, counts.stage_clear, counts.stage_forward, counts.stage_valid,
                         counts.stage_unmark, counts.stage_slot,
                         counts.word_data, counts.word_page, counts.word_slot,
                         counts.word_valid, counts.word_dirty, counts.word_nominate, counts.nominate_slot,
                         counts.sent_valid, counts.sent_entry,
                         counts.drop_entry, counts.drop_write_pointer, counts.drop_read_pointer, counts.drop_count,
                         counts.drop_waiting, counts.drop_room,
                         counts.counters.macro.rd_out, started, watched_first};
    assign gate_state = {queue_latches,
                         counts.clear_gate.gate.enable_latched, counts.stage_gate.gate.enable_latched,
                         counts.word_gate.gate.enable_latched, counts.nominate_gate.gate.enable_latched,
                         counts.counters.gate.gate.enable_latched};

    // A word that holds one tag in both entries must not have entry 1 counting. A page takes entry 1 only while
    // entry 0 counts another page, and a page in entry 1 is never taken into entry 0.
    function automatic logic legal(logic [63:0] word);
        return !(word[31:12] == word[63:44] && word[43:32] != 12'd0);
    endfunction

    always_comb begin
        if (started) begin
            assume (watched_address == watched_first);
        end
        assume (legal(other_word));
        assert (legal(watched_word));
        assert (legal(counts.counters.macro.rd_out));
        assert (legal(counts.word_data));
    end

endmodule
