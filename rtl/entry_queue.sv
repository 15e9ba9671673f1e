// First-in first-out queue of tracker entry numbers

module entry_queue #(
    parameter int ENTRIES = 16
) (
    input  logic       clock,
    input  logic       reset,
    input  logic       push,
    input  logic [4:0] push_entry,
    input  logic       pop,
    output logic       head_valid,
    output logic [4:0] head_entry,
    output logic [ENTRIES-1:0] head_select
);

    localparam int POINTER_BITS = $clog2(ENTRIES);

    logic [ENTRIES-1:0][4:0] slot;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [5:0]              count;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [5:0]              count_next;
    logic [4:0]              head_entry_next;

    always_ff @(posedge clock) begin
        if (push) begin
            slot[write_pointer] <= push_entry;
        end
    end

    assign read_pointer_next = !pop ? read_pointer
                               : (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
    assign count_next = count + {5'd0, push} - {5'd0, pop};

    // An entry pushed into an empty queue is the next head.
    assign head_entry_next = (push & (write_pointer == read_pointer_next)) ? push_entry : slot[read_pointer_next];

    always_ff @(posedge clock) begin
        if (reset) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
            end
            read_pointer <= read_pointer_next;
            count <= count_next;
        end
    end

    // head entry as a registered one-hot, for clock gate enables
    always_ff @(posedge clock) begin
        if (reset) begin
            head_select <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                head_select[e] <= (count_next != 6'd0) & (head_entry_next == 5'(e));
            end
        end
    end

    assign head_valid = (count != 6'd0);
    assign head_entry = slot[read_pointer];

    // Each tracker entry is queued at most once, so the queue never overflows.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(push & !pop & (count == 6'(ENTRIES))));
            assert (!(pop & !head_valid));
        end
    end

endmodule
