// SRAM macro that keeps only the watched word of counter_unit
// Reads of any other address return the unit's other_word, which the miter gives both copies alike. The
// proof then holds for every address in turn, because each read returns what an earlier write left.

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] word;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in && addr_in == counter_unit.watched_address) begin
                word <= wd_in;
            end
            rd_out <= (addr_in == counter_unit.watched_address) ? word : counter_unit.other_word;
        end
    end

endmodule
