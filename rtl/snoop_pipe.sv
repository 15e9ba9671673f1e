// Pipe for host snoops, built like the lookup pipe. A snoop to a migrating page changes the host-copy bit of
// its tracker entry at the end of its match cycle; a snoop to a remapped page has its new line state worked
// out inside the table bank, which keeps the changed word in its buffer. The input closes while any bank
// could run out of buffer entries for the snoops already accepted.

module snoop_pipe #(
    parameter int TRACKER_ENTRIES = 16,
    parameter int FREE_BITS = 3
) (
    input  logic                          clock,
    input  logic                          reset,
    input  logic                          tables_ready,

    input  logic                          snoop_req_valid,
    output logic                          snoop_req_ready,
    // reserved bits and the byte offset are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]                   snoop_req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                          snoop_rsp_valid,
    input  logic                          snoop_rsp_ready,
    output logic [31:0]                   snoop_rsp_data,

    output logic                          request_valid,
    output logic [1:0]                    request_bank,
    output logic [3:0]                    request_bank_select,
    output logic                          request_waited,
    input  logic                          rival_valid,
    input  logic [1:0]                    rival_bank,
    input  logic                          rival_waited,

    output logic [3:0]                    bank_read,
    output logic [7:0]                    bank_index,
    output logic [19:0]                   bank_tag,
    output logic [4:0]                    bank_line,
    output logic [1:0]                    bank_op,
    input  logic [3:0]                    bank_remapped,
    input  logic [3:0][1:0]               bank_line_state,
    input  logic [3:0]                    write_urgent,
    input  logic [3:0][FREE_BITS-1:0]     buffer_free,

    output logic [29:0]                   probe_page,
    output logic [4:0]                    probe_line,
    input  logic [TRACKER_ENTRIES-1:0]    probe_hit,
    input  logic                          probe_host_copy,

    output logic                          host_copy_update_valid,
    output logic [TRACKER_ENTRIES-1:0]    host_copy_update_entry,
    output logic [4:0]                    host_copy_update_line,
    output logic                          host_copy_update_value,
    output logic                          snoop_retry
);

    localparam int REQUEST_BITS = 57;
    localparam int RESPONSE_BITS = 21;
    localparam int DEPTH = 3;
    localparam logic [3:0] PENDING_LIMIT = 4'd4;

    localparam logic [1:0] OP_READ    = 2'd0;
    localparam logic [1:0] OP_OWN     = 2'd1;
    localparam logic [1:0] OP_RELEASE = 2'd2;
    localparam logic [1:0] OP_NONE    = 2'd3;

    logic                          hold;
    logic [9:0]                    arrival_page;
    logic [3:0]                    arrival_bank_select;
    logic                          head_valid;
    logic [REQUEST_BITS-1:0]       head_data;
    logic                          spare_valid;
    // only the page of the spare entry is looked at
    /* verilator lint_off UNUSEDSIGNAL */
    logic [REQUEST_BITS-1:0]       spare_data;
    logic [29:0]                   spare_page;
    logic [DEPTH-1:0]              entry_valid;
    logic [DEPTH-1:0][RESPONSE_BITS-1:0] entry_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [29:0]                   head_page;
    logic [4:0]                    head_line;
    logic [1:0]                    head_op;
    logic [15:0]                   head_id;
    logic [1:0]                    spare_bank;
    logic                          credit;
    logic                          rival_wins;
    logic                          grant;
    logic                          conflict;

    logic                          read_valid;
    logic [15:0]                   read_id;
    logic [4:0]                    read_line;
    logic [1:0]                    read_op;
    logic [1:0]                    read_bank;
    logic [TRACKER_ENTRIES-1:0]    read_hit;
    logic                          read_host_copy;

    logic                          migrating;
    logic                          remapped;
    logic [1:0]                    page_state;
    logic [1:0]                    line_state;
    logic                          retry;
    logic [RESPONSE_BITS-1:0]      response;

    logic [$clog2(DEPTH+1)-1:0]    response_count;
    logic [RESPONSE_BITS-1:0]      out_data;
    logic                          accepting;
    logic                          departing;
    logic [3:0]                    pending;
    logic                          pending_full;
    logic [3:0]                    short_bank;

    // port register
    skid_buffer #(
        .WIDTH(REQUEST_BITS)
    ) request_input (
        .clock      (clock),
        .reset      (reset),
        .in_valid   (snoop_req_valid),
        .in_ready   (snoop_req_ready),
        .in_data    ({arrival_bank_select, snoop_req_data[59:42], snoop_req_data[41:7]}),
        .hold       (hold),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_pop   (grant),
        .spare_valid(spare_valid),
        .spare_data (spare_data)
    );

    assign head_page = head_data[34:5];
    assign head_line = head_data[4:0];
    assign head_op = head_data[36:35];
    assign head_id = head_data[52:37];
    assign spare_page = spare_data[34:5];
    assign spare_bank = spare_page[1:0] ^ spare_page[3:2] ^ spare_page[5:4] ^ spare_page[7:6] ^ spare_page[9:8];

    // The bank is decoded on arrival and kept with the request, so that the table banks can enable their
    // macro clocks from the port register.
    assign arrival_page = snoop_req_data[21:12];
    assign arrival_bank_select = 4'b0001 << (arrival_page[1:0] ^ arrival_page[3:2] ^ arrival_page[5:4]
                                             ^ arrival_page[7:6] ^ arrival_page[9:8]);
    assign request_bank_select = {4{head_valid}} & head_data[REQUEST_BITS-1 -: 4];

    // bank arbitration, yielding to the L2 pipe when neither has waited
    assign credit = ({1'b0, response_count} + {2'b00, read_valid}) <= 3'd2;
    assign request_valid = head_valid & credit;
    assign request_bank = head_page[1:0] ^ head_page[3:2] ^ head_page[5:4] ^ head_page[7:6] ^ head_page[9:8];
    assign conflict = request_valid & rival_valid & (rival_bank == request_bank);
    assign rival_wins = rival_waited | !request_waited;
    assign grant = request_valid & !(conflict & rival_wins);

    always_ff @(posedge clock) begin
        if (reset) begin
            request_waited <= 1'b0;
        end else begin
            request_waited <= head_valid & !grant & (request_waited | request_valid);
        end
    end

    assign bank_read = {4{grant}} & (4'b0001 << request_bank);
    assign bank_index = head_page[9:2];
    assign bank_tag = head_page[29:10];
    assign bank_line = head_line;
    assign bank_op = head_op;

    assign probe_page = head_page;
    assign probe_line = head_line;

    // match stage
    always_ff @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= grant;
        end
    end

    always_ff @(posedge clock) begin
        if (grant) begin
            read_id <= head_id;
            read_line <= head_line;
            read_op <= head_op;
            read_bank <= request_bank;
            read_hit <= probe_hit;
            read_host_copy <= probe_host_copy;
        end
    end

    assign migrating = |read_hit;
    assign remapped = bank_remapped[read_bank];

    always_comb begin
        page_state = 2'd0;
        line_state = 2'd0;
        retry = 1'b0;
        if (read_op == OP_NONE) begin
            page_state = 2'd0;
        end else if (migrating) begin
            page_state = 2'd1;
            case (read_op)
                OP_READ: line_state = 2'd1;
                OP_OWN: begin
                    line_state = {1'b0, read_host_copy};
                    retry = 1'b1;
                end
                default: line_state = 2'd0;
            endcase
        end else if (remapped) begin
            page_state = 2'd2;
            line_state = bank_line_state[read_bank];
        end
    end

    assign response = {retry, line_state, page_state, read_id};

    // host-copy change of a migrating page
    assign host_copy_update_valid = read_valid & migrating & ((read_op == OP_READ) | (read_op == OP_RELEASE));
    assign host_copy_update_entry = read_hit & {TRACKER_ENTRIES{read_valid}};
    assign host_copy_update_line = read_line;
    assign host_copy_update_value = (read_op == OP_READ);
    assign snoop_retry = read_valid & retry;

    response_buffer #(
        .WIDTH(RESPONSE_BITS),
        .DEPTH(DEPTH)
    ) responses (
        .clock      (clock),
        .reset      (reset),
        .push       (read_valid),
        .push_data  (response),
        .out_valid  (snoop_rsp_valid),
        .out_ready  (snoop_rsp_ready),
        .out_data   (out_data),
        .entry_valid(entry_valid),
        .entry_data (entry_data),
        .count      (response_count)
    );

    assign snoop_rsp_data = {{(32-RESPONSE_BITS){1'b0}}, out_data};

    // input flow control
    // Every snoop accepted and not yet matched may need a new buffer entry in its bank, and the next one may
    // go to any bank.
    assign accepting = snoop_req_valid & snoop_req_ready;
    assign departing = snoop_rsp_valid & snoop_rsp_ready;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            short_bank[b] = ({1'b0, buffer_free[b]}
                             < ({{FREE_BITS{1'b0}}, head_valid & (request_bank == 2'(b))}
                                + {{FREE_BITS{1'b0}}, spare_valid & (spare_bank == 2'(b))}
                                + {{FREE_BITS{1'b0}}, read_valid & (read_bank == 2'(b))}
                                + {{FREE_BITS{1'b0}}, accepting}
                                + (FREE_BITS+1)'(1)));
        end
    end

    // The count limit is worked out for both values of this cycle's departure, so that snoop_rsp_ready only
    // selects between two results in front of the ready register.
    assign pending = {3'd0, head_valid} + {3'd0, spare_valid} + {3'd0, read_valid} + {2'd0, response_count}
                     + {3'd0, accepting};
    assign pending_full = departing ? (pending >= PENDING_LIMIT + 4'd1) : (pending >= PENDING_LIMIT);
    assign hold = !tables_ready | conflict | (|write_urgent) | (|short_bank) | pending_full;


    // A request that has lost once must win its next conflict, or the latency bound breaks.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(request_valid & request_waited & !grant));
        end
    end

endmodule
