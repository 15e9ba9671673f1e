// SRAM macro of table_unit that keeps only the watched word
// Reads of any other address return a word of the unit that both copies of the miter share. An edge with the
// chip enable low leaves the unit's idle word on the output, because the kit's model drives X there and a
// gated macro clock is what keeps the output.

module fakeram_256x64 #(
    parameter bit LINE_STATE = 1'b0
) (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] word;
    logic [63:0] other_word;
    logic [63:0] idle_word;

    assign other_word = LINE_STATE ? table_unit.state_other_word : table_unit.remap_other_word;
    assign idle_word = LINE_STATE ? table_unit.state_idle_word : table_unit.remap_idle_word;

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in && addr_in == table_unit.watched_address) begin
                word <= wd_in;
            end
            rd_out <= (addr_in == table_unit.watched_address) ? word : other_word;
        end else begin
            rd_out <= idle_word;
        end
    end

endmodule
