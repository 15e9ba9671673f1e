// Zeroes every table word after a core reset, one index per cycle in all banks

module table_clear (
    input  logic       clock,
    input  logic       reset,
    output logic       clear_active,
    output logic [7:0] clear_index,
    output logic       tables_ready
);

    always_ff @(posedge clock) begin
        if (reset) begin
            clear_active <= 1'b0;
            clear_index  <= 8'd0;
            tables_ready <= 1'b0;
        end else if (clear_active) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255) begin
                clear_active <= 1'b0;
                tables_ready <= 1'b1;
            end
        end else if (!tables_ready) begin
            clear_active <= 1'b1;
        end
    end

endmodule
