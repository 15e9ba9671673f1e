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
    output logic [4:0] head_entry
);

    localparam int POINTER_BITS = $clog2(ENTRIES);

    logic [ENTRIES-1:0][4:0] slot;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [5:0]              count;

    always_ff @(posedge clock) begin
        if (push) begin
            slot[write_pointer] <= push_entry;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            read_pointer <= '0;
            write_pointer <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
            end
            count <= count + {5'd0, push} - {5'd0, pop};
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
