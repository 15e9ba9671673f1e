// Single-port 256x64 SRAM with a gated macro clock
// The clock gate takes a registered superset of the chip enable, because the chip enable itself comes too
// late in the cycle for the gate's latch.

module sram_256x64 (
    input  logic        clock,
    input  logic        test_enable,
    input  logic        clock_enable,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic macro_clock;

    clock_gate gate (
        .clock      (clock),
        .enable     (clock_enable),
        .test_enable(test_enable),
        .gated_clock(macro_clock)
    );

    fakeram_256x64 macro (
        .clk    (macro_clock),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
