// One table bank: a remap SRAM and a line-state SRAM on one address bus. Reads from the pipes always win
// the port, and commits, releases and line-state write-backs use the free cycles. A write that has waited
// 8 cycles raises write_urgent, which closes the pipe inputs until it is done. The match runs here beside the
// SRAMs, and a snoop that changes the line state of a remapped page leaves the new word in a small buffer
// that later reads see ahead of the SRAM.

module table_bank #(
    parameter int BUFFER_ENTRIES = 6
) (
    input  logic        clock,
    input  logic        reset,
    input  logic        test_enable,

    input  logic        clear_active,
    input  logic [7:0]  clear_index,

    input  logic        l2_read_possible,
    input  logic        l2_read,
    input  logic [7:0]  l2_index,
    input  logic [19:0] l2_tag,
    input  logic [4:0]  l2_line,

    input  logic        snoop_read_possible,
    input  logic        snoop_read,
    input  logic [7:0]  snoop_index,
    input  logic [19:0] snoop_tag,
    input  logic [4:0]  snoop_line,
    input  logic [1:0]  snoop_op,

    output logic        result_remapped,
    output logic [1:0]  result_line_state,
    output logic [23:0] result_frame,

    input  logic        commit_request,
    input  logic [7:0]  commit_index,
    input  logic [63:0] commit_remap_word,
    input  logic [63:0] commit_line_state_word,
    output logic        commit_grant,

    input  logic        release_request,
    input  logic [7:0]  release_index,
    input  logic [19:0] release_tag,
    output logic        release_write,
    output logic        release_finish,
    output logic        release_found,

    output logic        write_urgent,
    output logic [$clog2(BUFFER_ENTRIES+1)-1:0] buffer_free
);

    localparam int FREE_BITS = $clog2(BUFFER_ENTRIES + 1);

    localparam logic [1:0] RELEASE_IDLE  = 2'd0;
    localparam logic [1:0] RELEASE_READ  = 2'd1;
    localparam logic [1:0] RELEASE_CHECK = 2'd2;
    localparam logic [1:0] RELEASE_WRITE = 2'd3;

    localparam logic [1:0] OP_READ    = 2'd0;
    localparam logic [1:0] OP_OWN     = 2'd1;
    localparam logic [1:0] OP_RELEASE = 2'd2;

    // line-state buffer
    logic [BUFFER_ENTRIES-1:0]       buffer_valid;
    logic [BUFFER_ENTRIES-1:0][7:0]  buffer_index;
    logic [BUFFER_ENTRIES-1:0][63:0] buffer_word;

    // match stage registers
    logic                      match_snoop;
    logic [7:0]                match_index;
    logic [19:0]               match_tag;
    logic [4:0]                match_line;
    logic [1:0]                match_op;
    logic [BUFFER_ENTRIES-1:0] match_hit;
    logic [BUFFER_ENTRIES-1:0] match_target;

    logic [1:0]  release_state;
    logic [3:0]  wait_count;

    logic        read_any;
    logic [7:0]  read_index;
    logic        port_free;
    logic        release_read;
    logic        writeback_grant;
    logic        writeback_pressing;
    logic        write_pending;
    logic        write_granted;

    logic [BUFFER_ENTRIES-1:0] writeback_select;
    logic [7:0]                writeback_index;
    logic [63:0]               writeback_word;

    logic [BUFFER_ENTRIES-1:0] same_index;
    logic [BUFFER_ENTRIES-1:0] read_hit;
    logic [BUFFER_ENTRIES-1:0] free_select;
    logic [BUFFER_ENTRIES-1:0] target_select;
    logic                      chained_index;

    logic        remap_clock_enable;
    logic        remap_chip_enable;
    logic        remap_write_enable;
    logic [63:0] remap_write_data;
    // bits 62:44 of a remap word are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] remap_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        state_clock_enable;
    logic        state_chip_enable;
    logic        state_write_enable;
    logic [63:0] state_write_data;
    logic [63:0] state_read_data;
    logic [7:0]  address;

    logic        remapped;
    logic        use_buffer;
    logic [63:0] buffered_word;
    logic [63:0] source_word;
    logic [1:0]  old_state;
    logic [1:0]  new_state;
    logic [63:0] updated_word;
    logic        snoop_apply;
    logic        snoop_update;

    // port arbitration
    assign read_any = l2_read | snoop_read;
    assign read_index = l2_read ? l2_index : snoop_index;
    assign port_free = !clear_active & !read_any;
    assign commit_grant = port_free & commit_request;
    assign release_write = port_free & !commit_request & (release_state == RELEASE_WRITE);
    assign release_read = port_free & !commit_request & (release_state == RELEASE_READ);
    assign writeback_grant = port_free & !commit_request & (release_state != RELEASE_WRITE)
                             & (release_state != RELEASE_READ) & (|buffer_valid);

    // write-back picks the lowest valid entry
    always_comb begin
        writeback_select = '0;
        for (int j = BUFFER_ENTRIES - 1; j >= 0; j--) begin
            if (buffer_valid[j]) begin
                writeback_select = '0;
                writeback_select[j] = 1'b1;
            end
        end
    end

    always_comb begin
        writeback_index = '0;
        writeback_word = '0;
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            writeback_index = writeback_index | ({8{writeback_select[j]}} & buffer_index[j]);
            writeback_word = writeback_word | ({64{writeback_select[j]}} & buffer_word[j]);
        end
    end

    // SRAM port
    always_comb begin
        if (clear_active) begin
            address = clear_index;
        end else if (read_any) begin
            address = read_index;
        end else if (commit_request) begin
            address = commit_index;
        end else if (release_read | release_write) begin
            address = release_index;
        end else begin
            address = writeback_index;
        end
    end

    // macro clock enables, from flops only
    assign remap_clock_enable = clear_active | l2_read_possible | snoop_read_possible | commit_request
                                | (release_state == RELEASE_READ) | (release_state == RELEASE_WRITE);
    assign state_clock_enable = remap_clock_enable | (|buffer_valid);

    assign remap_chip_enable = clear_active | read_any | commit_grant | release_read | release_write;
    assign remap_write_enable = clear_active | commit_grant | release_write;
    assign remap_write_data = {64{commit_grant}} & commit_remap_word;

    assign state_chip_enable = clear_active | read_any | commit_grant | release_write | writeback_grant;
    assign state_write_enable = clear_active | commit_grant | release_write | writeback_grant;
    assign state_write_data = ({64{commit_grant}} & commit_line_state_word)
                              | ({64{writeback_grant}} & writeback_word);

    sram_256x64 remap_memory (
        .clock       (clock),
        .test_enable (test_enable),
        .clock_enable(remap_clock_enable),
        .chip_enable (remap_chip_enable),
        .write_enable(remap_write_enable),
        .address     (address),
        .write_data  (remap_write_data),
        .read_data   (remap_read_data)
    );

    sram_256x64 state_memory (
        .clock       (clock),
        .test_enable (test_enable),
        .clock_enable(state_clock_enable),
        .chip_enable (state_chip_enable),
        .write_enable(state_write_enable),
        .address     (address),
        .write_data  (state_write_data),
        .read_data   (state_read_data)
    );

    // buffer lookup for the read being issued
    // The snoop in the match stage may write its target entry at this edge, so it counts as a hit already.
    assign chained_index = match_snoop & (match_index == read_index);

    always_comb begin
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            same_index[j] = buffer_valid[j] & (buffer_index[j] == read_index);
            read_hit[j] = same_index[j] | (chained_index & match_target[j]);
        end
    end

    always_comb begin
        free_select = '0;
        for (int j = BUFFER_ENTRIES - 1; j >= 0; j--) begin
            if (!buffer_valid[j] & !(match_snoop & match_target[j])) begin
                free_select = '0;
                free_select[j] = 1'b1;
            end
        end
    end

    assign target_select = (|read_hit) ? read_hit : free_select;

    always_ff @(posedge clock) begin
        if (reset) begin
            match_snoop <= 1'b0;
        end else begin
            match_snoop <= snoop_read & !clear_active;
        end
    end

    always_ff @(posedge clock) begin
        if (read_any) begin
            match_index <= read_index;
            match_tag <= l2_read ? l2_tag : snoop_tag;
            match_line <= l2_read ? l2_line : snoop_line;
            match_op <= snoop_op;
            match_hit <= read_hit;
            match_target <= target_select;
        end
    end

    // match
    assign remapped = remap_read_data[63] & (remap_read_data[43:24] == match_tag);
    assign use_buffer = |(match_hit & buffer_valid);

    always_comb begin
        buffered_word = '0;
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            buffered_word = buffered_word | ({64{match_hit[j]}} & buffer_word[j]);
        end
    end

    assign source_word = use_buffer ? buffered_word : state_read_data;
    assign old_state = source_word[2*match_line +: 2];

    always_comb begin
        case (match_op)
            OP_READ:    new_state = (old_state == 2'd0) ? 2'd1 : old_state;
            OP_OWN:     new_state = 2'd2;
            OP_RELEASE: new_state = 2'd0;
            default:    new_state = old_state;
        endcase
    end

    // A release written at this edge wins over a snoop update of the same page, which was matched before it.
    assign snoop_apply = remapped & !(release_write & (release_index == match_index));
    assign snoop_update = match_snoop & snoop_apply & (new_state != old_state);

    // Decode the line instead of writing through a variable part-select. Yosys writes that part-select out
    // as a select at a negative offset, which Verilator simulates as offset zero.
    // A snoop that changes nothing leaves the word as it found it, because its target entry is written
    // whenever a snoop is in the match stage.
    always_comb begin
        updated_word = source_word;
        for (int k = 0; k < 32; k++) begin
            if (snoop_apply & (match_line == 5'(k))) begin
                updated_word[2*k +: 2] = new_state;
            end
        end
    end

    assign result_remapped = remapped;
    assign result_line_state = !remapped ? 2'd0 : match_snoop ? new_state : old_state;
    assign result_frame = remap_read_data[23:0];

    // buffer entries
    always_ff @(posedge clock) begin
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            if (reset) begin
                buffer_valid[j] <= 1'b0;
            end else if (snoop_update & match_target[j]) begin
                buffer_valid[j] <= 1'b1;
            end else if (writeback_grant & writeback_select[j]) begin
                buffer_valid[j] <= 1'b0;
            end else if (release_write & (buffer_index[j] == release_index)) begin
                buffer_valid[j] <= 1'b0;
            end
        end
    end

    for (genvar j = 0; j < BUFFER_ENTRIES; j++) begin : entry
        logic        entry_clock;
        logic [7:0]  index;
        logic [63:0] word;

        // The target of every snoop in the match stage is written, so that the enable comes from flops.
        // A free target takes a word that is never read, and a valid one gets its own word back.
        clock_gate gate (
            .clock      (clock),
            .enable     (match_snoop & match_target[j]),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            index <= match_index;
            word <= updated_word;
        end

        assign buffer_index[j] = index;
        assign buffer_word[j] = word;
    end

    always_comb begin
        buffer_free = '0;
        for (int j = 0; j < BUFFER_ENTRIES; j++) begin
            buffer_free = buffer_free + {{(FREE_BITS-1){1'b0}}, !buffer_valid[j]};
        end
    end

    // release sequence
    assign release_found = (release_state == RELEASE_WRITE);
    assign release_finish = release_write
                            | ((release_state == RELEASE_CHECK)
                               & !(remap_read_data[63] & (remap_read_data[43:24] == release_tag)));

    always_ff @(posedge clock) begin
        if (reset) begin
            release_state <= RELEASE_IDLE;
        end else begin
            case (release_state)
                RELEASE_IDLE: begin
                    if (release_request & !clear_active) begin
                        release_state <= RELEASE_READ;
                    end
                end
                RELEASE_READ: begin
                    if (release_read) begin
                        release_state <= RELEASE_CHECK;
                    end
                end
                RELEASE_CHECK: begin
                    release_state <= release_finish ? RELEASE_IDLE : RELEASE_WRITE;
                end
                default: begin
                    if (release_write) begin
                        release_state <= RELEASE_IDLE;
                    end
                end
            endcase
        end
    end

    // write urgency
    assign writeback_pressing = (|buffer_valid) & (buffer_free <= FREE_BITS'(2));
    assign write_pending = commit_request | (release_state == RELEASE_READ)
                           | (release_state == RELEASE_WRITE) | writeback_pressing;
    assign write_granted = commit_grant | release_read | release_write | writeback_grant;

    always_ff @(posedge clock) begin
        if (reset) begin
            wait_count <= '0;
            write_urgent <= 1'b0;
        end else if (!write_pending | write_granted) begin
            wait_count <= '0;
            write_urgent <= 1'b0;
        end else if (wait_count != 4'd8) begin
            wait_count <= wait_count + 4'd1;
            write_urgent <= (wait_count == 4'd7);
        end
    end

    // The pipes never read one bank together, and the snoop update always finds an entry.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(l2_read & snoop_read));
            assert (!(snoop_read & !(|target_select)));
        end
    end

endmodule
