// Flop chain for one signal entering from another clock

module synchronizer #(
    parameter int STAGES = 2
) (
    input  logic clock,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clock) begin
        stage <= {stage[STAGES-2:0], data_in};
    end

    assign data_out = stage[STAGES-1];

endmodule
