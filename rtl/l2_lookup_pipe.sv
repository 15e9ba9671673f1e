// Lookup pipe for L2 requests. A request waits in the port register until its table bank is free and the
// response buffer has room, then reads the bank; the next cycle resolves the page state from the bank result
// and the tracker probe taken at issue and writes the response buffer, so the nominal latency is three cycles.
// A request that lost a bank conflict wins the next one, and the input takes a one-cycle bubble after every
// conflict so that waiting requests drain inside the latency bound.

module l2_lookup_pipe (
    input  logic             clock,
    input  logic             reset,
    input  logic             tables_ready,
    input  logic             count_enable,

    input  logic             l2_req_valid,
    output logic             l2_req_ready,
    // reserved bits and the byte offset are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]      l2_req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             l2_rsp_valid,
    input  logic             l2_rsp_ready,
    output logic [63:0]      l2_rsp_data,

    output logic             request_valid,
    output logic [1:0]       request_bank,
    output logic [3:0]       request_bank_select,
    output logic             request_waited,
    input  logic             rival_valid,
    input  logic [1:0]       rival_bank,
    input  logic             rival_waited,

    output logic [3:0]       bank_read,
    output logic [7:0]       bank_index,
    output logic [19:0]      bank_tag,
    output logic [4:0]       bank_line,
    input  logic [3:0]       bank_remapped,
    input  logic [3:0][1:0]  bank_line_state,
    input  logic [3:0][23:0] bank_frame,
    input  logic [3:0]       write_urgent,

    output logic [29:0]      probe_page,
    output logic [4:0]       probe_line,
    input  logic             probe_hit,
    input  logic             probe_drain_issued,

    output logic [3:0]       increment_valid,
    output logic [29:0]      increment_page,
    input  logic [3:0]       increment_almost_full,

    input  logic [29:0]      drain_check_page,
    input  logic [4:0]       drain_check_line,
    output logic             drain_check_blocked
);

    localparam int REQUEST_BITS = 55;
    localparam int RESPONSE_BITS = 45;
    localparam int ENTRY_BITS = RESPONSE_BITS + 35;
    localparam int DEPTH = 3;
    localparam logic [3:0] PENDING_LIMIT = 4'd4;

    logic                          hold;
    logic [9:0]                    arrival_page;
    logic [3:0]                    arrival_bank_select;
    logic                          head_valid;
    logic [REQUEST_BITS-1:0]       head_data;
    logic                          spare_valid;
    // the spare entry is only counted here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [REQUEST_BITS-1:0]       spare_data;
    logic [ENTRY_BITS-1:0]         out_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [29:0]                   head_page;
    logic [4:0]                    head_line;
    logic [15:0]                   head_id;
    logic                          credit;
    logic                          rival_wins;
    logic                          grant;
    logic                          conflict;

    logic                          read_valid;
    logic [15:0]                   read_id;
    logic [29:0]                   read_page;
    logic [4:0]                    read_line;
    logic [1:0]                    read_bank;
    logic                          read_migrating;
    logic                          read_drain_issued;

    logic                          remapped;
    logic [1:0]                    line_state;
    logic [23:0]                   frame;
    logic [1:0]                    page_state;
    logic                          install;
    logic                          host_resident;
    logic [RESPONSE_BITS-1:0]      response;

    logic [DEPTH-1:0]              entry_valid;
    logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_data;
    logic [$clog2(DEPTH+1)-1:0]    response_count;
    logic                          departing;
    logic [DEPTH-1:0]              check_hit;
    logic [3:0]                    pending;
    logic                          pending_full;

    // port register
    skid_buffer #(
        .WIDTH(REQUEST_BITS)
    ) request_input (
        .clock      (clock),
        .reset      (reset),
        .in_valid   (l2_req_valid),
        .in_ready   (l2_req_ready),
        .in_data    ({arrival_bank_select, l2_req_data[57:42], l2_req_data[41:7]}),
        .hold       (hold),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_pop   (grant),
        .spare_valid(spare_valid),
        .spare_data (spare_data)
    );

    assign head_page = head_data[34:5];
    assign head_line = head_data[4:0];
    assign head_id = head_data[50:35];

    // The bank is decoded on arrival and kept with the request, so that the table banks can enable their
    // macro clocks from the port register.
    assign arrival_page = l2_req_data[21:12];
    assign arrival_bank_select = 4'b0001 << (arrival_page[1:0] ^ arrival_page[3:2] ^ arrival_page[5:4]
                                             ^ arrival_page[7:6] ^ arrival_page[9:8]);
    assign request_bank_select = {4{head_valid}} & head_data[REQUEST_BITS-1 -: 4];

    // bank arbitration
    // The SRAM output lasts one cycle, so a read goes out only with room for its response.
    assign credit = ({1'b0, response_count} + {2'b00, read_valid}) <= 3'd2;
    assign request_valid = head_valid & credit;
    assign request_bank = head_page[1:0] ^ head_page[3:2] ^ head_page[5:4] ^ head_page[7:6] ^ head_page[9:8];
    assign conflict = request_valid & rival_valid & (rival_bank == request_bank);
    assign rival_wins = rival_waited & !request_waited;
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
            read_page <= head_page;
            read_line <= head_line;
            read_bank <= request_bank;
            read_migrating <= probe_hit;
            read_drain_issued <= probe_drain_issued;
        end
    end

    assign remapped = bank_remapped[read_bank];
    assign line_state = bank_line_state[read_bank];
    assign frame = bank_frame[read_bank];

    always_comb begin
        page_state = 2'd0;
        install = 1'b1;
        if (read_migrating) begin
            page_state = 2'd1;
            install = !read_drain_issued;
        end else if (remapped) begin
            page_state = 2'd2;
            install = (line_state != 2'd2);
        end
    end

    assign host_resident = !read_migrating & !remapped;
    assign response = {(remapped & !read_migrating) ? frame : 24'd0,
                       install,
                       (remapped & !read_migrating) ? line_state : 2'd0,
                       page_state,
                       read_id};

    // response buffer, with page and line kept for the drain check
    response_buffer #(
        .WIDTH(ENTRY_BITS),
        .DEPTH(DEPTH)
    ) responses (
        .clock      (clock),
        .reset      (reset),
        .push       (read_valid),
        .push_data  ({read_page, read_line, response}),
        .out_valid  (l2_rsp_valid),
        .out_ready  (l2_rsp_ready),
        .out_data   (out_data),
        .entry_valid(entry_valid),
        .entry_data (entry_data),
        .count      (response_count)
    );

    assign l2_rsp_data = {{(64-RESPONSE_BITS){1'b0}}, out_data[RESPONSE_BITS-1:0]};

    // posted count of host-resident lookups
    always_ff @(posedge clock) begin
        if (reset) begin
            increment_valid <= '0;
        end else begin
            increment_valid <= {4{read_valid & host_resident & count_enable}} & (4'b0001 << read_bank);
        end
    end

    always_ff @(posedge clock) begin
        if (read_valid) begin
            increment_page <= read_page;
        end
    end

    // drain check: a response with install 1 for the line must leave before its drain command
    // The head entry stops blocking when it leaves at this edge. l2_rsp_ready selects between the two
    // results last, so that it stays a few gates from the drain stage registers.
    for (genvar i = 0; i < DEPTH; i++) begin : check
        assign check_hit[i] = entry_valid[i] & entry_data[i][20]
                              & (entry_data[i][ENTRY_BITS-1 -: 30] == drain_check_page)
                              & (entry_data[i][ENTRY_BITS-31 -: 5] == drain_check_line);
    end

    assign drain_check_blocked = l2_rsp_ready ? (|check_hit[DEPTH-1:1]) : (|check_hit);

    assign departing = l2_rsp_valid & l2_rsp_ready;

    // input flow control
    // The pending limit keeps at most three responses ahead of any accepted request.
    // The limit is worked out for both values of this cycle's departure, so that l2_rsp_ready only selects
    // between two results in front of the ready register.
    assign pending = {3'd0, head_valid} + {3'd0, spare_valid} + {3'd0, read_valid} + {2'd0, response_count}
                     + {3'd0, l2_req_valid & l2_req_ready};
    assign pending_full = departing ? (pending >= PENDING_LIMIT + 4'd1) : (pending >= PENDING_LIMIT);
    assign hold = !tables_ready | conflict | (|write_urgent) | (|increment_almost_full) | pending_full;


    // A request that has lost once must win its next conflict, or the latency bound breaks.
    always @(posedge clock) begin
        if (!reset) begin
            assert (!(request_valid & request_waited & !grant));
        end
    end

endmodule
