`timescale 1ps / 1fs
// Four-state check that no control output of pmu is unknown after reset

module pmu_reset_x_tb;

    localparam realtime CORE_HALF = 609.75;
    localparam realtime RING_HALF = 5000.0;
    localparam realtime RESET_LENGTH = 40000.0;
    localparam int RUN_CYCLES = 420;
    localparam int READY_LIMIT = 300;
    localparam int RING_READY_LIMIT = 4;
    localparam int HANDSHAKES = 10;
    localparam int CONTROLS = 11;

    // clocks
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(CORE_HALF) core_clk = !core_clk;
    always #(RING_HALF) ring_clk = !ring_clk;

    // unit ports
    logic        core_rst_n;
    logic        ring_rst_n;
    logic        l2_req_valid = 1'b0;
    logic        l2_req_ready;
    logic [63:0] l2_req_data = 64'h0123_4567_89AB_CDEF;
    logic        l2_rsp_valid;
    logic        l2_rsp_ready = 1'b1;
    logic [63:0] l2_rsp_data;
    logic        snoop_req_valid = 1'b0;
    logic        snoop_req_ready;
    logic [63:0] snoop_req_data = 64'hFEDC_BA98_7654_3210;
    logic        snoop_rsp_valid;
    logic        snoop_rsp_ready = 1'b1;
    logic [31:0] snoop_rsp_data;
    logic        drain_cmd_valid;
    logic        drain_cmd_ready = 1'b1;
    logic [63:0] drain_cmd_data;
    logic        drain_ack_valid = 1'b0;
    logic        drain_ack_ready;
    logic [15:0] drain_ack_data = 16'hA5C3;
    logic        copy_cmd_valid;
    logic        copy_cmd_ready = 1'b1;
    logic [63:0] copy_cmd_data;
    logic        copy_cpl_valid = 1'b0;
    logic        copy_cpl_ready;
    logic [31:0] copy_cpl_data = 32'h5A5A_0F0F;
    logic        ring_in_valid = 1'b0;
    logic        ring_in_ready;
    logic        ring_in_frame = 1'b0;
    logic [15:0] ring_in_data = 16'h3C96;
    logic        ring_out_valid;
    logic        ring_out_ready = 1'b1;
    logic        ring_out_frame;
    logic [15:0] ring_out_data;
    logic        scan_enable = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = 9'd0;
    logic [8:0]  scan_out;

    pmu unit (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .l2_req_valid   (l2_req_valid),
        .l2_req_ready   (l2_req_ready),
        .l2_req_data    (l2_req_data),
        .l2_rsp_valid   (l2_rsp_valid),
        .l2_rsp_ready   (l2_rsp_ready),
        .l2_rsp_data    (l2_rsp_data),
        .snoop_req_valid(snoop_req_valid),
        .snoop_req_ready(snoop_req_ready),
        .snoop_req_data (snoop_req_data),
        .snoop_rsp_valid(snoop_rsp_valid),
        .snoop_rsp_ready(snoop_rsp_ready),
        .snoop_rsp_data (snoop_rsp_data),
        .drain_cmd_valid(drain_cmd_valid),
        .drain_cmd_ready(drain_cmd_ready),
        .drain_cmd_data (drain_cmd_data),
        .drain_ack_valid(drain_ack_valid),
        .drain_ack_ready(drain_ack_ready),
        .drain_ack_data (drain_ack_data),
        .copy_cmd_valid (copy_cmd_valid),
        .copy_cmd_ready (copy_cmd_ready),
        .copy_cmd_data  (copy_cmd_data),
        .copy_cpl_valid (copy_cpl_valid),
        .copy_cpl_ready (copy_cpl_ready),
        .copy_cpl_data  (copy_cpl_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_frame  (ring_in_frame),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_frame (ring_out_frame),
        .ring_out_data  (ring_out_data),
        .scan_enable    (scan_enable),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // control outputs, handshakes first
    logic [CONTROLS-1:0] controls;

    assign controls = {ring_out_frame, ring_out_valid, ring_in_ready, copy_cpl_ready, copy_cmd_valid,
                       drain_ack_ready, drain_cmd_valid, snoop_rsp_valid, snoop_req_ready, l2_rsp_valid,
                       l2_req_ready};

    function automatic string control_name(input int index);
        case (index)
            0:       return "l2_req_ready";
            1:       return "l2_rsp_valid";
            2:       return "snoop_req_ready";
            3:       return "snoop_rsp_valid";
            4:       return "drain_cmd_valid";
            5:       return "drain_ack_ready";
            6:       return "copy_cmd_valid";
            7:       return "copy_cpl_ready";
            8:       return "ring_in_ready";
            9:       return "ring_out_valid";
            default: return "ring_out_frame";
        endcase
    endfunction

    // sampling
    // Phase 1 and 3 hold both resets low, phase 2 is the window after synchronization.
    int phase = 0;
    int samples [1:3];
    int errors [1:3][CONTROLS];

    task automatic sample(input string where);
        if (phase != 0) begin
            samples[phase]++;
            for (int i = 0; i < CONTROLS; i++) begin
                if (phase != 2 && i < HANDSHAKES && controls[i] !== 1'b0) begin
                    if (errors[phase][i] == 0) begin
                        $display("  %s is %b in reset at %t (%s)", control_name(i), controls[i], $realtime, where);
                    end
                    errors[phase][i]++;
                end
                if (phase == 2 && $isunknown(controls[i])) begin
                    if (errors[phase][i] == 0) begin
                        $display("  %s is %b after reset at %t (%s)", control_name(i), controls[i], $realtime,
                                 where);
                    end
                    errors[phase][i]++;
                end
            end
        end
    endtask

    always @(negedge core_clk) begin
        sample("core cycle");
    end

    always @(negedge ring_clk) begin
        sample("ring cycle");
    end

    // results
    int passed = 0;
    int failed = 0;

    task automatic report(input bit ok, input string text);
        if (ok) begin
            $display("PASS %s", text);
            passed++;
        end else begin
            $display("FAIL %s", text);
            failed++;
        end
    endtask

    task automatic report_phase(input int which, input int count, input string text);
        for (int i = 0; i < count; i++) begin
            report(errors[which][i] == 0 && samples[which] > 0,
                   $sformatf("%s: %s (%0d samples, %0d bad)", text, control_name(i), samples[which],
                             errors[which][i]));
        end
    endtask

    // Both resets are asserted together off the clock edges and held for the minimum length.
    task automatic apply_resets(input int which);
        #(1.0);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        phase = which;
        #(1.0);
        sample("assertion");
        #(RESET_LENGTH - 1.0);
        phase = 0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
    endtask

    int core_cycles;
    int ring_cycles;
    int core_ready_cycle = -1;
    int ring_ready_cycle = -1;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        core_rst_n = 1'bx;
        ring_rst_n = 1'bx;

        // power-up reset
        apply_resets(1);

        fork
            begin
                for (core_cycles = 1; core_cycles <= RUN_CYCLES; core_cycles++) begin
                    @(posedge core_clk);
                    if (core_ready_cycle < 0 && l2_req_ready === 1'b1 && snoop_req_ready === 1'b1
                        && drain_ack_ready === 1'b1 && copy_cpl_ready === 1'b1) begin
                        core_ready_cycle = core_cycles;
                    end
                end
            end
            begin
                for (ring_cycles = 1; ring_cycles <= RING_READY_LIMIT + 1; ring_cycles++) begin
                    @(posedge ring_clk);
                    if (ring_ready_cycle < 0 && ring_in_ready === 1'b1) begin
                        ring_ready_cycle = ring_cycles;
                    end
                end
            end
            begin
                // synchronizer release, two edges in each domain
                fork
                    repeat (2) @(posedge core_clk);
                    repeat (2) @(posedge ring_clk);
                join
                #(1.0);
                phase = 2;
            end
        join
        phase = 0;

        // reset in operation
        #(333.0);
        apply_resets(3);
        repeat (4) @(posedge ring_clk);

        report_phase(1, HANDSHAKES, "low in power-up reset");
        report_phase(2, CONTROLS, "known after reset");
        report_phase(3, HANDSHAKES, "low in reset during operation");
        report(core_ready_cycle > 0 && core_ready_cycle <= READY_LIMIT,
               $sformatf("core ready outputs high within %0d cycles after reset (cycle %0d)", READY_LIMIT,
                         core_ready_cycle));
        report(ring_ready_cycle > 0 && ring_ready_cycle <= RING_READY_LIMIT,
               $sformatf("ring_in_ready high within %0d ring cycles after reset (cycle %0d)", RING_READY_LIMIT,
                         ring_ready_cycle));
        $display("reset_x bench finished: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
