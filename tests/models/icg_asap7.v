// Behavioural ASAP7 integrated clock gate for simulation only

module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // enable latch, open while the clock is low
    always @(CLK or ENA or SE) begin
        if (CLK == 1'b0) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
