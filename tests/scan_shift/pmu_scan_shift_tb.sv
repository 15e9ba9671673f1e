`timescale 1ns / 1ps
// Scan shift through every chain of the pmu gate netlist

module pmu_scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int MAX_CYCLES = 65536;
    localparam realtime PERIOD = 10.0;

    // unit ports
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        l2_req_valid = 1'b0;
    wire         l2_req_ready;
    logic [63:0] l2_req_data = '0;
    wire         l2_rsp_valid;
    logic        l2_rsp_ready = 1'b0;
    wire  [63:0] l2_rsp_data;
    logic        snoop_req_valid = 1'b0;
    wire         snoop_req_ready;
    logic [63:0] snoop_req_data = '0;
    wire         snoop_rsp_valid;
    logic        snoop_rsp_ready = 1'b0;
    wire  [31:0] snoop_rsp_data;
    wire         drain_cmd_valid;
    logic        drain_cmd_ready = 1'b0;
    wire  [63:0] drain_cmd_data;
    logic        drain_ack_valid = 1'b0;
    wire         drain_ack_ready;
    logic [15:0] drain_ack_data = '0;
    wire         copy_cmd_valid;
    logic        copy_cmd_ready = 1'b0;
    wire  [63:0] copy_cmd_data;
    logic        copy_cpl_valid = 1'b0;
    wire         copy_cpl_ready;
    logic [31:0] copy_cpl_data = '0;
    logic        ring_in_valid = 1'b0;
    wire         ring_in_ready;
    logic        ring_in_frame = 1'b0;
    logic [15:0] ring_in_data = '0;
    wire         ring_out_valid;
    logic        ring_out_ready = 1'b0;
    wire         ring_out_frame;
    wire  [15:0] ring_out_data;
    logic        scan_enable = 1'b1;
    logic        test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    pmu unit (.*);

    // chain table from the plusargs
    int length [CHAINS];
    int on_ring [CHAINS];
    int margin;
    int seed;
    int core_cycles;
    int ring_cycles;

    // stimulus and response, one bit a cycle
    logic pattern [CHAINS][MAX_CYCLES];
    logic response [CHAINS][MAX_CYCLES];
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic int cycles_of(input int chain);
        return on_ring[chain] != 0 ? ring_cycles : core_cycles;
    endfunction

    // Count mismatches of the response against the pattern delayed by a
    // given number of flops, either straight or inverted.
    function automatic int mismatches(input int chain, input int flops, input logic inverted);
        int count;
        count = 0;
        for (int cycle = flops - 1; cycle < cycles_of(chain); cycle++) begin
            if (response[chain][cycle] !== (pattern[chain][cycle - flops + 1] ^ inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    // Icarus 13 finds every element of this array unknown with $isunknown,
    // so the test is written out.
    function automatic int unknowns(input int chain);
        int count;
        count = 0;
        for (int cycle = length[chain] - 1; cycle < cycles_of(chain); cycle++) begin
            if (response[chain][cycle] !== 1'b0 && response[chain][cycle] !== 1'b1) count++;
        end
        return count;
    endfunction

    // The length and polarity that the response does match, for the report
    function automatic string seen_as(input int chain);
        for (int flops = 1; flops <= cycles_of(chain) - margin; flops++) begin
            for (int inverted = 0; inverted < 2; inverted++) begin
                if (mismatches(chain, flops, 1'(inverted)) == 0) begin
                    return $sformatf("output matches %0d flops, %s", flops, inverted != 0 ? "inverted" : "straight");
                end
            end
        end
        return "output matches no chain length";
    endfunction

    initial begin
        int passed;
        int failed;
        logic inverted;

        // chain table
        if (!$value$plusargs("margin=%d", margin)) margin = 64;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        core_cycles = 0;
        ring_cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            int value;
            name = $sformatf("length_%0d=%%d", chain);
            if (!$value$plusargs(name, value)) begin
                $display("no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            name = $sformatf("ring_%0d=%%d", chain);
            if (!$value$plusargs(name, value)) value = 0;
            on_ring[chain] = value;
            if (on_ring[chain] != 0) begin
                ring_cycles = length[chain] + margin > ring_cycles ? length[chain] + margin : ring_cycles;
            end else begin
                core_cycles = length[chain] + margin > core_cycles ? length[chain] + margin : core_cycles;
            end
            state[chain] = 32'h9E37_79B9 * (chain + 1) + 32'(seed);
        end
        if (core_cycles > MAX_CYCLES || ring_cycles > MAX_CYCLES) begin
            $display("FAIL chains longer than %0d cycles", MAX_CYCLES - margin);
            $finish;
        end

        // shift
        // Each step drives scan_in, gives a rising edge to every clock that
        // is still running and samples scan_out at the end of the step. The
        // ring clock rises 3 ns after the core clock, as the two are unrelated.
        for (int step = 0; step < (core_cycles > ring_cycles ? core_cycles : ring_cycles); step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = xorshift(state[chain]);
                pattern[chain][step] = state[chain][31];
                if (step < cycles_of(chain)) scan_in[chain] = pattern[chain][step];
            end
            #(PERIOD * 0.2);
            if (step < core_cycles) core_clk = 1'b1;
            #(PERIOD * 0.3);
            if (step < ring_cycles) ring_clk = 1'b1;
            #(PERIOD * 0.2);
            core_clk = 1'b0;
            #(PERIOD * 0.2);
            ring_clk = 1'b0;
            #(PERIOD * 0.1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (step < cycles_of(chain)) response[chain][step] = scan_out[chain];
            end
        end

        // Every scan flop has only QN, so a chain of odd length inverts.
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            inverted = 1'(length[chain] % 2);
            wrong = mismatches(chain, length[chain], inverted);
            if (wrong == 0) begin
                $display("PASS chain %0d: %0d flops on %s, %s, %0d bits compared", chain, length[chain],
                         on_ring[chain] != 0 ? "ring_clk" : "core_clk", inverted ? "inverted" : "straight",
                         cycles_of(chain) - length[chain] + 1);
                passed++;
            end else begin
                $display("FAIL chain %0d: %0d flops on %s expected, %0d of %0d bits wrong, %0d unknown, %s",
                         chain, length[chain], on_ring[chain] != 0 ? "ring_clk" : "core_clk", wrong,
                         cycles_of(chain) - length[chain] + 1, unknowns(chain), seen_as(chain));
                failed++;
            end
        end
        $display("scan shift finished after %0d core_clk and %0d ring_clk cycles", core_cycles, ring_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
