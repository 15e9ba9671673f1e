// Two-entry input register behind a registered ready

module skid_buffer #(
    parameter int WIDTH = 64
) (
    input  logic             clock,
    input  logic             reset,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    input  logic             hold,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             head_pop,
    output logic             spare_valid,
    output logic [WIDTH-1:0] spare_data
);

    logic accept;
    logic head_load;
    logic head_valid_next;
    logic spare_valid_next;

    assign accept = in_valid & in_ready;
    assign head_load = !head_valid | head_pop;

    // occupancy
    always_comb begin
        head_valid_next = head_valid;
        spare_valid_next = spare_valid;
        if (head_load) begin
            head_valid_next = spare_valid | accept;
            spare_valid_next = spare_valid & accept;
        end else if (accept) begin
            spare_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            in_ready <= !spare_valid_next & !hold;
        end
    end

    // data
    always_ff @(posedge clock) begin
        if (head_load & (spare_valid | accept)) begin
            head_data <= spare_valid ? spare_data : in_data;
        end
        if (accept & (spare_valid | !head_load)) begin
            spare_data <= in_data;
        end
    end

endmodule
