// Register ring node. It takes in one packet at a time on ring_clk, forwards it or, for a request addressed
// to this node, carries the register access into the core clock domain by a four-phase request and
// acknowledge and sends the response in its place. The access fields stay in the packet registers while the
// request is raised, and the response fields stay in core registers while the acknowledge is raised.

module ring_node (
    input  logic        ring_clock,
    input  logic        ring_reset_n,
    input  logic        test_enable,
    input  logic        ring_in_valid,
    output logic        ring_in_ready,
    input  logic        ring_in_frame,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    input  logic        ring_out_ready,
    output logic        ring_out_frame,
    output logic [15:0] ring_out_data,
    input  logic        core_clock,
    input  logic        core_reset,
    input  logic        core_in_service,
    output logic        access_valid,
    output logic        access_write,
    output logic [6:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_read_data
);

    localparam logic [1:0] READ_REQUEST = 2'd0;

    typedef enum logic [2:0] {
        RECEIVE,
        DECIDE,
        REQUEST,
        WAIT,
        SEND
    } ring_state_t;

    typedef enum logic [1:0] {
        LOW_WAIT,
        IDLE,
        BUSY,
        ACKNOWLEDGE
    } core_state_t;

    // Crossings
    logic ring_request;
    logic core_acknowledge;
    logic request_seen;
    logic acknowledge_seen;
    logic in_service;

    synchronizer request_synchronizer (
        .clock   (core_clock),
        .data_in (ring_request),
        .data_out(request_seen)
    );

    synchronizer acknowledge_synchronizer (
        .clock   (ring_clock),
        .data_in (core_acknowledge),
        .data_out(acknowledge_seen)
    );

    // The in-service level is registered here before it crosses, so that the crossing starts at a flop of
    // this node whose name survives synthesis. It has no reset of its own, because a reset would make it a
    // copy of other ready flops, which synthesis merges under their names.
    logic core_service;

    always_ff @(posedge core_clock) begin
        core_service <= core_in_service;
    end

    synchronizer service_synchronizer (
        .clock   (ring_clock),
        .data_in (core_service),
        .data_out(in_service)
    );

    // Packet registers
    // Kept in its own encoding, so that the netlist's state flops match the RTL's bit for bit in the
    // equivalence check. Its decodes also enable the packet and send clock gates.
    (* fsm_encoding = "none" *) ring_state_t state;
    ring_state_t state_next;
    logic [15:0] header;
    logic [15:0] data_low;
    logic [15:0] data_high;
    logic [1:0]  received;
    logic [1:0]  send_length;
    logic [1:0]  send_index;
    logic        accept;
    logic        last_flit;

    logic [1:0]  packet_type;
    logic [6:0]  hop_count;
    logic [6:0]  packet_address;
    logic        local_request;
    logic [15:0] refusal_header;

    logic        core_error;
    logic [31:0] core_read_data;

    assign packet_type    = header[15:14];
    assign hop_count      = header[13:7];
    assign packet_address = header[6:0];
    assign local_request  = !packet_type[1] && hop_count == 7'd0;
    assign refusal_header = {1'b1, packet_type[0], 1'b1, 6'd0, packet_address};

    // A read request is one flit and every other packet three.
    assign accept    = ring_in_valid && ring_in_ready;
    assign last_flit = accept
                    && ((ring_in_frame && ring_in_data[15:14] == READ_REQUEST)
                     || (!ring_in_frame && received == 2'd2));

    // Ring state
    always_comb begin
        state_next = state;
        case (state)
            RECEIVE: begin
                if (last_flit) begin
                    state_next = DECIDE;
                end
            end
            DECIDE: begin
                if (local_request && in_service) begin
                    state_next = REQUEST;
                end else begin
                    state_next = SEND;
                end
            end
            REQUEST: begin
                if (!in_service) begin
                    state_next = SEND;
                end else if (!acknowledge_seen) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (acknowledge_seen || !in_service) begin
                    state_next = SEND;
                end
            end
            default: begin
                if ((!ring_out_valid || ring_out_ready) && send_index == send_length) begin
                    state_next = RECEIVE;
                end
            end
        endcase
    end

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            state         <= RECEIVE;
            ring_in_ready <= 1'b0;
            ring_request  <= 1'b0;
            received      <= 2'd0;
        end else begin
            state         <= state_next;
            ring_in_ready <= state_next == RECEIVE;
            ring_request  <= state_next == WAIT;
            if (accept) begin
                if (ring_in_frame) begin
                    received <= 2'd1;
                end else if (received != 2'd0) begin
                    received <= received + 2'd1;
                end
            end
            if (last_flit) begin
                received <= 2'd0;
            end
        end
    end

    // Packet contents
    // A flit without frame outside a packet is dropped, and a frame inside a packet starts a new one.
    logic packet_clock;

    clock_gate packet_gate (
        .clock      (ring_clock),
        .enable     (accept || state == DECIDE || state == REQUEST || state == WAIT),
        .test_enable(test_enable),
        .gated_clock(packet_clock)
    );

    always_ff @(posedge packet_clock) begin
        case (state)
            RECEIVE: begin
                if (accept && ring_in_frame) begin
                    header <= ring_in_data;
                end
                if (accept && !ring_in_frame && received == 2'd1) begin
                    data_low <= ring_in_data;
                end
                if (accept && !ring_in_frame && received == 2'd2) begin
                    data_high <= ring_in_data;
                end
            end
            DECIDE: begin
                send_length <= packet_type == READ_REQUEST ? 2'd1 : 2'd3;
                if (local_request && !in_service) begin
                    header      <= refusal_header;
                    data_low    <= 16'd0;
                    data_high   <= 16'd0;
                    send_length <= 2'd3;
                end else if (!packet_type[1] && !local_request) begin
                    header[13:7] <= hop_count - 7'd1;
                end
            end
            REQUEST, WAIT: begin
                send_length <= 2'd3;
                if (!in_service) begin
                    header    <= refusal_header;
                    data_low  <= 16'd0;
                    data_high <= 16'd0;
                end else if (state == WAIT && acknowledge_seen) begin
                    header    <= {1'b1, packet_type[0], core_error, 6'd0, packet_address};
                    data_low  <= core_read_data[15:0];
                    data_high <= core_read_data[31:16];
                end
            end
            default: begin
            end
        endcase
    end

    // Ring output
    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
            send_index     <= 2'd0;
        end else if (state != SEND) begin
            send_index <= 2'd0;
        end else if (!ring_out_valid || ring_out_ready) begin
            ring_out_valid <= send_index != send_length;
            if (send_index != send_length) begin
                send_index <= send_index + 2'd1;
            end
        end
    end

    always_ff @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            ring_out_frame <= 1'b0;
        end else if (state == SEND && (!ring_out_valid || ring_out_ready)) begin
            ring_out_frame <= send_index == 2'd0;
        end
    end

    logic send_clock;

    clock_gate send_gate (
        .clock      (ring_clock),
        .enable     (state == SEND && (!ring_out_valid || ring_out_ready)),
        .test_enable(test_enable),
        .gated_clock(send_clock)
    );

    always_ff @(posedge send_clock) begin
        if (state == SEND && (!ring_out_valid || ring_out_ready)) begin
            case (send_index)
                2'd0:    ring_out_data <= header;
                2'd1:    ring_out_data <= data_low;
                default: ring_out_data <= data_high;
            endcase
        end
    end

    // Core side of the handshake
    // After a core reset the request must be seen low once, so that a request raised before the reset is
    // never carried out.
    core_state_t core_state;

    always_ff @(posedge core_clock) begin
        if (core_reset) begin
            core_state       <= LOW_WAIT;
            core_acknowledge <= 1'b0;
            access_valid     <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            case (core_state)
                LOW_WAIT: begin
                    if (!request_seen) begin
                        core_state <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_seen) begin
                        core_state   <= BUSY;
                        access_valid <= 1'b1;
                    end
                end
                BUSY: begin
                    if (access_done) begin
                        core_state       <= ACKNOWLEDGE;
                        core_acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        core_state       <= IDLE;
                        core_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Access fields are taken from the packet registers, which hold still while the request is raised.
    logic access_clock;
    logic response_clock;

    clock_gate access_gate (
        .clock      (core_clock),
        .enable     (core_state == IDLE && request_seen),
        .test_enable(test_enable),
        .gated_clock(access_clock)
    );

    always_ff @(posedge access_clock) begin
        access_write      <= header[14];
        access_address    <= header[6:0];
        access_write_data <= {data_high, data_low};
    end

    clock_gate response_gate (
        .clock      (core_clock),
        .enable     (core_state == BUSY && access_done),
        .test_enable(test_enable),
        .gated_clock(response_clock)
    );

    always_ff @(posedge response_clock) begin
        core_error     <= access_error;
        core_read_data <= access_read_data;
    end

endmodule
