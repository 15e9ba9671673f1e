`timescale 1ns / 1ps
// Scan shift through every chain of the pmu gate netlist

module pmu_scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int MAX_CYCLES = 65536;
    localparam int SNAPSHOTS = 64;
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

    `include "scan_chains.svh"

    int margin;
    int seed;
    string order_file;
    int core_cycles;
    int ring_cycles;

    // stimulus and response, one bit a cycle
    logic pattern [CHAINS][MAX_CYCLES];
    logic response [CHAINS][MAX_CYCLES];
    logic [31:0] state [CHAINS];

    // each flop's QN as read and as it must read at its reported position
    logic [SNAPSHOTS-1:0] flop_state [CHAINS][LONGEST];
    logic [SNAPSHOTS-1:0] expected_state [LONGEST];
    string flop_name [CHAINS][LONGEST];

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic int cycles_of(input int chain);
        return chain_on_ring(chain) != 0 ? ring_cycles : core_cycles;
    endfunction

    function automatic string clock_of(input int chain);
        return chain_on_ring(chain) != 0 ? "ring_clk" : "core_clk";
    endfunction

    // Flops are read in the last SNAPSHOTS cycles of their chain, when every
    // one of them holds a pattern bit.
    function automatic int first_snapshot(input int chain);
        return cycles_of(chain) - SNAPSHOTS;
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
        for (int cycle = chain_length(chain) - 1; cycle < cycles_of(chain); cycle++) begin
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

    // Instance names by chain and position, for the report
    task automatic read_names(output int count);
        int file;
        int chain;
        int position;
        string name;
        count = 0;
        file = $fopen(order_file, "r");
        if (file == 0) return;
        while ($fscanf(file, "%d %d %s\n", chain, position, name) == 3) begin
            if (chain >= 0 && chain < CHAINS && position >= 0 && position < LONGEST) begin
                flop_name[chain][position] = name;
                count++;
            end
        end
        $fclose(file);
    endtask

    task automatic capture(input int chain, input int snapshot);
        for (int position = 0; position < chain_length(chain); position++) begin
            flop_state[chain][position][snapshot] = flop_qn[chain][position];
        end
    endtask

    // Every scan flop has only QN. The QN of a flop at an even position reads
    // the inverse of the bit that entered the chain that many cycles before,
    // and at an odd position the bit itself.
    task automatic expect_states(input int chain);
        for (int position = 0; position < chain_length(chain); position++) begin
            for (int snapshot = 0; snapshot < SNAPSHOTS; snapshot++) begin
                expected_state[position][snapshot] =
                    pattern[chain][first_snapshot(chain) + snapshot - position] ^ (position % 2 == 0);
            end
        end
    endtask

    // Two positions that read alike would hide a swap of their flops.
    function automatic int alike(input int chain);
        int count;
        int length;
        count = 0;
        length = chain_length(chain);
        for (int position = 0; position < length; position++) begin
            for (int other = position + 1; other < length; other++) begin
                if (expected_state[position] === expected_state[other]) count++;
            end
        end
        return count;
    endfunction

    function automatic string where_is(input int chain, input int position);
        logic [SNAPSHOTS-1:0] seen;
        seen = flop_state[chain][position];
        if ((seen ^ seen) !== '0) return "reads unknown";
        for (int other = 0; other < chain_length(chain); other++) begin
            if (seen === expected_state[other]) return $sformatf("holds the bits of position %0d", other);
        end
        return "holds the bits of no position";
    endfunction

    initial begin
        int passed;
        int failed;
        int named;
        int chained;
        logic inverted;

        if (!$value$plusargs("margin=%d", margin)) margin = 64;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (margin < SNAPSHOTS) begin
            $display("FAIL margin %0d is shorter than the %0d cycles in which the flops are read", margin, SNAPSHOTS);
            $finish;
        end
        chained = 0;
        for (int chain = 0; chain < CHAINS; chain++) chained += chain_length(chain);
        if (!$value$plusargs("order=%s", order_file)) order_file = "order.txt";
        read_names(named);
        if (named != chained) begin
            $display("FAIL %0d of %0d flop names read from %s", named, chained, order_file);
            $finish;
        end
        core_cycles = 0;
        ring_cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_on_ring(chain) != 0) begin
                if (chain_length(chain) + margin > ring_cycles) ring_cycles = chain_length(chain) + margin;
            end else begin
                if (chain_length(chain) + margin > core_cycles) core_cycles = chain_length(chain) + margin;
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
                if (step >= first_snapshot(chain) && step < cycles_of(chain)) begin
                    capture(chain, step - first_snapshot(chain));
                end
            end
        end

        // Every flop at its reported position, and scan_out behind the last
        // one. A chain of odd length inverts.
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int misplaced;
            int repeats;
            int first_wrong;
            int last_wrong;
            string order;
            string output_state;

            expect_states(chain);
            repeats = alike(chain);
            misplaced = 0;
            first_wrong = -1;
            last_wrong = -1;
            for (int position = 0; position < chain_length(chain); position++) begin
                if (flop_state[chain][position] !== expected_state[position]) begin
                    misplaced++;
                    if (first_wrong < 0) first_wrong = position;
                    last_wrong = position;
                end
            end
            if (misplaced == 0) begin
                order = "every flop in its reported place";
            end else if (misplaced == 1) begin
                order = $sformatf("1 flop out of place, at position %0d (%s %s)", first_wrong,
                                  flop_name[chain][first_wrong], where_is(chain, first_wrong));
            end else begin
                order = $sformatf("%0d flops out of place, from position %0d (%s %s) to %0d (%s %s)", misplaced,
                                  first_wrong, flop_name[chain][first_wrong], where_is(chain, first_wrong),
                                  last_wrong, flop_name[chain][last_wrong], where_is(chain, last_wrong));
            end

            inverted = 1'(chain_length(chain) % 2);
            wrong = mismatches(chain, chain_length(chain), inverted);
            if (wrong == 0) begin
                output_state = $sformatf("scan_out %s, %0d bits compared", inverted ? "inverted" : "straight",
                                         cycles_of(chain) - chain_length(chain) + 1);
            end else begin
                output_state = $sformatf("scan_out %0d of %0d bits wrong, %0d unknown, %s", wrong,
                                         cycles_of(chain) - chain_length(chain) + 1, unknowns(chain), seen_as(chain));
            end

            if (wrong == 0 && misplaced == 0 && repeats == 0) begin
                $display("PASS chain %0d: %0d flops on %s in the reported order, each read in %0d cycles, %s", chain,
                         chain_length(chain), clock_of(chain), SNAPSHOTS, output_state);
                passed++;
            end else begin
                $display("FAIL chain %0d: %0d flops on %s expected, %s, %s%s", chain, chain_length(chain),
                         clock_of(chain), order, output_state,
                         repeats != 0 ? $sformatf(", %0d pairs of positions read alike", repeats) : "");
                failed++;
            end
        end
        $display("scan shift finished after %0d core_clk and %0d ring_clk cycles", core_cycles, ring_cycles);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
