// Table bank with one watched SRAM word, for the table bank miter

module table_unit #(
    parameter int FREE_BITS = 3
) (
    input  logic                  clock,
    input  logic                  reset,

    input  logic                  clear_active,
    input  logic [7:0]            clear_index,
    input  logic                  l2_read_possible,
    input  logic                  l2_read,
    input  logic [7:0]            l2_index,
    input  logic [19:0]           l2_tag,
    input  logic [4:0]            l2_line,
    input  logic                  snoop_read_possible,
    input  logic                  snoop_read,
    input  logic [7:0]            snoop_index,
    input  logic [19:0]           snoop_tag,
    input  logic [4:0]            snoop_line,
    input  logic [1:0]            snoop_op,
    output logic                  result_remapped,
    output logic [1:0]            result_line_state,
    output logic [23:0]           result_frame,
    input  logic                  commit_request,
    input  logic [7:0]            commit_index,
    input  logic [63:0]           commit_remap_word,
    input  logic [63:0]           commit_line_state_word,
    output logic                  commit_grant,
    input  logic                  release_request,
    input  logic [7:0]            release_index,
    input  logic [19:0]           release_tag,
    output logic                  release_write,
    output logic                  release_finish,
    output logic                  release_found,
    output logic                  write_urgent,
    output logic [FREE_BITS-1:0]  buffer_free,

    // SRAM model
    input  logic [7:0]            watched_address,
    input  logic [63:0]           remap_other_word,
    input  logic [63:0]           state_other_word,
    input  logic [63:0]           remap_idle_word,
    input  logic [63:0]           state_idle_word,
    output logic [63:0]           remap_watched_word,
    output logic [63:0]           state_watched_word,
    output logic [629:0]          bank_state,
    output logic [6:0]            gate_state
);

    logic [1:0] line_state;

    // Scan enable is held low, as the sign-off holds it in function. With it high every gated clock runs, so
    // the buffer entries also load in cycles after no read, and they take the macro output that the mutant
    // changed.
    table_bank #(
        .BUFFER_ENTRIES(6)
    ) tables (
        .clock                 (clock),
        .reset                 (reset),
        .test_enable           (1'b0),
        .clear_active          (clear_active),
        .clear_index           (clear_index),
        .l2_read_possible      (l2_read_possible),
        .l2_read               (l2_read),
        .l2_index              (l2_index),
        .l2_tag                (l2_tag),
        .l2_line               (l2_line),
        .snoop_read_possible   (snoop_read_possible),
        .snoop_read            (snoop_read),
        .snoop_index           (snoop_index),
        .snoop_tag             (snoop_tag),
        .snoop_line            (snoop_line),
        .snoop_op              (snoop_op),
        .result_remapped       (result_remapped),
        .result_line_state     (line_state),
        .result_frame          (result_frame),
        .commit_request        (commit_request),
        .commit_index          (commit_index),
        .commit_remap_word     (commit_remap_word),
        .commit_line_state_word(commit_line_state_word),
        .commit_grant          (commit_grant),
        .release_request       (release_request),
        .release_index         (release_index),
        .release_tag           (release_tag),
        .release_write         (release_write),
        .release_finish        (release_finish),
        .release_found         (release_found),
        .write_urgent          (write_urgent),
        .buffer_free           (buffer_free)
    );

    // the line-state macro takes its own words from the SRAM model
    defparam tables.state_memory.macro.LINE_STATE = 1'b1;

    assign remap_watched_word = tables.remap_memory.macro.word;
    assign state_watched_word = tables.state_memory.macro.word;

    // The pipes use a bank's line state only in a cycle after a read of that bank (consumers.sby), so the
    // miter compares it only then.
    logic read_before;

    always_ff @(posedge clock) begin
        read_before <= l2_read | snoop_read;
    end

    assign result_line_state = read_before ? line_state : 2'd0;

    // Reads as the pipes issue them (asserted in consumers.sby), the watched address fixed from the first edge,
    // and the one invariant that the induction needs beyond equal states
    logic       started;
    logic [7:0] watched_first;

    always_ff @(posedge clock) begin
        started <= 1'b1;
        watched_first <= watched_address;
    end

    always_comb begin
        assume (!(l2_read & snoop_read));
        assume (!l2_read | l2_read_possible);
        assume (!snoop_read | snoop_read_possible);
        if (started) begin
            assume (watched_address == watched_first);
        end
        assert (!tables.match_snoop | read_before);
    end

    // Every register and clock-gate latch of the bank goes out, so that the miter compares whole states and
    // the equality is inductive. The line-state macro's output and clock-gate latch are left out, because the
    // mutant changes them, and the output is compared after a read only.
    logic [5:0][7:0]  entry_indexes;
    logic [5:0][63:0] entry_words;
    logic [5:0]       entry_latches;

    for (genvar j = 0; j < 6; j++) begin : entry
        assign entry_indexes[j] = tables.entry[j].index;
        assign entry_words[j] = tables.entry[j].word;
        assign entry_latches[j] = tables.entry[j].gate.gate.enable_latched;
    end

    assign bank_state = {entry_indexes, entry_words, tables.buffer_valid,
                         tables.match_snoop, tables.match_index, tables.match_tag, tables.match_line,
                         tables.match_op, tables.match_hit, tables.match_target,
                         tables.release_state, tables.wait_count,
                         tables.remap_memory.macro.rd_out,
                         read_before ? tables.state_memory.macro.rd_out : 64'd0,
                         read_before, started, watched_first};
    assign gate_state = {entry_latches, tables.remap_memory.gate.gate.enable_latched};

endmodule
