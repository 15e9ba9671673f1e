// Two-clock 64x64 register file, both clocks gated from the core clock

module regfile_64x64 (
    input  logic        clock,
    input  logic        test_enable,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data
);

    logic write_clock;
    logic read_clock;

    clock_gate write_gate (
        .clock      (clock),
        .enable     (write_enable),
        .test_enable(test_enable),
        .gated_clock(write_clock)
    );

    clock_gate read_gate (
        .clock      (clock),
        .enable     (read_enable),
        .test_enable(test_enable),
        .gated_clock(read_clock)
    );

    fakeregfile_64x64 macro (
        .wclk     (write_clock),
        .rclk     (read_clock),
        .wen_in   (write_enable),
        .ren_in   (read_enable),
        .waddr_in (write_address),
        .raddr_in (read_address),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}}),
        .rdata_out(read_data)
    );

endmodule
