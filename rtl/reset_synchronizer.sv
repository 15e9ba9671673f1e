// Asynchronous assertion, release after two clock edges

module reset_synchronizer (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic       clear_n;
    logic [1:0] stage;

    // Test mode holds the flops out of reset so that they shift in the chain
    assign clear_n = reset_in_n | test_mode;

    always_ff @(posedge clock or negedge clear_n) begin
        if (!clear_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    assign reset_out_n = stage[1] | test_mode;

endmodule
