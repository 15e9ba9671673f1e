// Short in-order response queue whose head register drives the port

module response_buffer #(
    parameter int WIDTH = 64,
    parameter int DEPTH = 3
) (
    input  logic                        clock,
    input  logic                        reset,
    input  logic                        push,
    input  logic [WIDTH-1:0]            push_data,
    output logic                        out_valid,
    input  logic                        out_ready,
    output logic [WIDTH-1:0]            out_data,
    output logic [DEPTH-1:0]            entry_valid,
    output logic [DEPTH-1:0][WIDTH-1:0] entry_data,
    output logic [$clog2(DEPTH+1)-1:0]  count
);

    logic             pop;
    logic [DEPTH-1:0] previous_valid;
    logic [DEPTH-1:0] next_valid;

    assign pop = entry_valid[0] & out_ready;
    assign out_valid = entry_valid[0];
    assign out_data = entry_data[0];

    assign previous_valid = {entry_valid[DEPTH-2:0], 1'b1};
    assign next_valid = {1'b0, entry_valid[DEPTH-1:1]};

    // Entries shift toward the head, so the head stays a plain register at the port.
    always_ff @(posedge clock) begin
        if (reset) begin
            entry_valid <= '0;
        end else if (pop) begin
            entry_valid <= next_valid | ({DEPTH{push}} & entry_valid);
        end else begin
            entry_valid <= entry_valid | ({DEPTH{push}} & previous_valid);
        end
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop) begin
                if (next_valid[i]) begin
                    entry_data[i] <= entry_data[(i + 1) % DEPTH];
                end else if (push & entry_valid[i]) begin
                    entry_data[i] <= push_data;
                end
            end else if (push & !entry_valid[i] & previous_valid[i]) begin
                entry_data[i] <= push_data;
            end
        end
    end

    // occupancy
    always_comb begin
        count = '0;
        for (int i = 0; i < DEPTH; i++) begin
            count = count + {{($clog2(DEPTH+1)-1){1'b0}}, entry_valid[i]};
        end
    end

    // A push into a full queue would lose a response that the credit count promised room for.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(push & !pop & entry_valid[DEPTH-1]));
        end
    end

endmodule
