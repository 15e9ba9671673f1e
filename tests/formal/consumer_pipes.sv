// Lookup and snoop pipes wired as in pmu, with the line state of each bank as the pipes see it, for the
// consumers miter of the table bank

module consumer_pipes #(
    parameter int ENTRIES = 15,
    parameter int FREE_BITS = 3
) (
    input  logic                  clock,
    input  logic                  reset,
    input  logic                  tables_ready,
    input  logic                  count_enable,
    input  logic [3:0]            bank_remapped,
    input  logic [3:0][1:0]       bank_line_state,
    input  logic [3:0][23:0]      bank_frame,
    input  logic [3:0]            write_urgent,
    input  logic [3:0][FREE_BITS-1:0] buffer_free,

    input  logic                  l2_req_valid,
    output logic                  l2_req_ready,
    input  logic [63:0]           l2_req_data,
    output logic                  l2_rsp_valid,
    input  logic                  l2_rsp_ready,
    output logic [63:0]           l2_rsp_data,
    output logic [3:0]            l2_request_bank_select,
    output logic [3:0]            l2_bank_read,
    output logic [7:0]            l2_bank_index,
    output logic [19:0]           l2_bank_tag,
    output logic [4:0]            l2_bank_line,
    output logic [29:0]           l2_probe_page,
    output logic [4:0]            l2_probe_line,
    input  logic                  l2_probe_hit,
    input  logic                  l2_probe_drain_issued,
    output logic [3:0]            increment_valid,
    output logic [29:0]           increment_page,
    input  logic [3:0]            increment_almost_full,
    input  logic [29:0]           drain_check_page,
    input  logic [4:0]            drain_check_line,
    output logic                  drain_check_blocked,

    input  logic                  snoop_req_valid,
    output logic                  snoop_req_ready,
    input  logic [63:0]           snoop_req_data,
    output logic                  snoop_rsp_valid,
    input  logic                  snoop_rsp_ready,
    output logic [31:0]           snoop_rsp_data,
    output logic [3:0]            snoop_request_bank_select,
    output logic [3:0]            snoop_bank_read,
    output logic [7:0]            snoop_bank_index,
    output logic [19:0]           snoop_bank_tag,
    output logic [4:0]            snoop_bank_line,
    output logic [1:0]            snoop_bank_op,
    output logic [29:0]           snoop_probe_page,
    output logic [4:0]            snoop_probe_line,
    input  logic [ENTRIES-1:0]    snoop_probe_hit,
    input  logic                  snoop_probe_host_copy,
    output logic                  host_copy_update_valid,
    output logic [ENTRIES-1:0]    host_copy_update_entry,
    output logic [4:0]            host_copy_update_line,
    output logic                  host_copy_update_value,
    output logic                  snoop_retry,

    input  logic [3:0][1:0]       unread_line_state
);

    // Banks read by either pipe at the last edge
    logic [3:0] read_before;

    always_ff @(posedge clock) begin
        read_before <= l2_bank_read | snoop_bank_read;
    end

    logic [3:0][1:0] seen_line_state;

    for (genvar b = 0; b < 4; b++) begin : bank
        assign seen_line_state[b] = bank_line_state[b];
    end

    arbitration_pair #(
        .ENTRIES  (ENTRIES),
        .FREE_BITS(FREE_BITS)
    ) pipes (
        .clock                    (clock),
        .reset                    (reset),
        .tables_ready             (tables_ready),
        .count_enable             (count_enable),
        .bank_remapped            (bank_remapped),
        .bank_line_state          (seen_line_state),
        .bank_frame               (bank_frame),
        .write_urgent             (write_urgent),
        .buffer_free              (buffer_free),
        .l2_req_valid             (l2_req_valid),
        .l2_req_ready             (l2_req_ready),
        .l2_req_data              (l2_req_data),
        .l2_rsp_valid             (l2_rsp_valid),
        .l2_rsp_ready             (l2_rsp_ready),
        .l2_rsp_data              (l2_rsp_data),
        .l2_request_bank_select   (l2_request_bank_select),
        .l2_bank_read             (l2_bank_read),
        .l2_bank_index            (l2_bank_index),
        .l2_bank_tag              (l2_bank_tag),
        .l2_bank_line             (l2_bank_line),
        .l2_probe_page            (l2_probe_page),
        .l2_probe_line            (l2_probe_line),
        .l2_probe_hit             (l2_probe_hit),
        .l2_probe_drain_issued    (l2_probe_drain_issued),
        .increment_valid          (increment_valid),
        .increment_page           (increment_page),
        .increment_almost_full    (increment_almost_full),
        .drain_check_page         (drain_check_page),
        .drain_check_line         (drain_check_line),
        .drain_check_blocked      (drain_check_blocked),
        .snoop_req_valid          (snoop_req_valid),
        .snoop_req_ready          (snoop_req_ready),
        .snoop_req_data           (snoop_req_data),
        .snoop_rsp_valid          (snoop_rsp_valid),
        .snoop_rsp_ready          (snoop_rsp_ready),
        .snoop_rsp_data           (snoop_rsp_data),
        .snoop_request_bank_select(snoop_request_bank_select),
        .snoop_bank_read          (snoop_bank_read),
        .snoop_bank_index         (snoop_bank_index),
        .snoop_bank_tag           (snoop_bank_tag),
        .snoop_bank_line          (snoop_bank_line),
        .snoop_bank_op            (snoop_bank_op),
        .snoop_probe_page         (snoop_probe_page),
        .snoop_probe_line         (snoop_probe_line),
        .snoop_probe_hit          (snoop_probe_hit),
        .snoop_probe_host_copy    (snoop_probe_host_copy),
        .host_copy_update_valid   (host_copy_update_valid),
        .host_copy_update_entry   (host_copy_update_entry),
        .host_copy_update_line    (host_copy_update_line),
        .host_copy_update_value   (host_copy_update_value),
        .snoop_retry              (snoop_retry)
    );

    // Reads as the table bank miter assumes them, each with its pipe's clock enable for the bank up and one
    // pipe at a time
    always_comb begin
        assert ((l2_bank_read & ~l2_request_bank_select) == 4'd0);
        assert ((snoop_bank_read & ~snoop_request_bank_select) == 4'd0);
        assert ((l2_bank_read & snoop_bank_read) == 4'd0);
    end

endmodule
