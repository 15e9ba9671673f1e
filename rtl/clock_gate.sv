// Integrated clock gate of the ASAP7 kit

module clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // LVT x4, like the clock tree: its delay follows the tree's LVT buffers from SS to FF (35 and 20 ps into
    // 10 fF, against 30 and 19 ps for BUFx12) and barely grows with the load of a gated subtree, where the
    // RVT x1 took 84 and 37 ps. The extra leakage of under two hundred gates is negligible.
    ICGx4_ASAP7_75t_L gate (
        .CLK (clock),
        .ENA (enable),
        .SE  (test_enable),
        .GCLK(gated_clock)
    );

endmodule
