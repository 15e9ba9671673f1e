# Design entries shared by both revisions' sign-off: macros, inserted scan, crossings and allowed structure

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through two-flop reset synchronizers"
[[crossing]]
scheme = "synchroniser"
from = ["ring.request_synchronizer.data_in", "ring.acknowledge_synchronizer.data_in", "ring.core_service"]
reason = "ring request, core acknowledge and the registered in-service level are levels from flops, each sampled by a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["ring.header", "ring.data_low", "ring.data_high"]
to = ["access_write", "access_address", "access_write_data"]
reason = "the access fields stay in the packet registers while the ring request is raised, and the core takes them only after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["ring.core_error", "ring.core_read_data"]
to = ["ring.header", "ring.data_low", "ring.data_high"]
reason = "the response fields stay in core registers while the acknowledge is raised, and the ring node takes them only after it sees the synchronized acknowledge"

[[allow]]
what = "constant_output"
names = [
    "l2_rsp_data[45]", "l2_rsp_data[46]", "l2_rsp_data[47]", "l2_rsp_data[48]", "l2_rsp_data[49]",
    "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]", "l2_rsp_data[54]",
    "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]", "l2_rsp_data[58]", "l2_rsp_data[59]",
    "l2_rsp_data[60]", "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[63]",
    "snoop_rsp_data[21]", "snoop_rsp_data[22]", "snoop_rsp_data[23]", "snoop_rsp_data[24]",
    "snoop_rsp_data[25]", "snoop_rsp_data[26]", "snoop_rsp_data[27]", "snoop_rsp_data[28]",
    "snoop_rsp_data[29]", "snoop_rsp_data[30]", "snoop_rsp_data[31]",
    "drain_cmd_data[41]", "drain_cmd_data[42]", "drain_cmd_data[43]", "drain_cmd_data[44]",
    "drain_cmd_data[45]", "drain_cmd_data[46]", "drain_cmd_data[47]", "drain_cmd_data[48]",
    "drain_cmd_data[49]", "drain_cmd_data[50]", "drain_cmd_data[51]", "drain_cmd_data[52]",
    "drain_cmd_data[53]", "drain_cmd_data[54]", "drain_cmd_data[55]", "drain_cmd_data[56]",
    "drain_cmd_data[57]", "drain_cmd_data[58]", "drain_cmd_data[59]", "drain_cmd_data[60]",
    "drain_cmd_data[61]", "drain_cmd_data[62]", "drain_cmd_data[63]",
    "copy_cmd_data[36]", "copy_cmd_data[37]", "copy_cmd_data[38]", "copy_cmd_data[39]", "copy_cmd_data[40]",
    "copy_cmd_data[41]", "copy_cmd_data[42]", "copy_cmd_data[43]", "copy_cmd_data[44]", "copy_cmd_data[45]",
    "copy_cmd_data[46]", "copy_cmd_data[47]", "copy_cmd_data[48]", "copy_cmd_data[49]", "copy_cmd_data[50]",
    "copy_cmd_data[51]", "copy_cmd_data[52]", "copy_cmd_data[53]", "copy_cmd_data[54]", "copy_cmd_data[55]",
    "copy_cmd_data[56]", "copy_cmd_data[57]", "copy_cmd_data[58]", "copy_cmd_data[59]", "copy_cmd_data[60]",
    "copy_cmd_data[61]", "copy_cmd_data[62]", "copy_cmd_data[63]",
]
reason = "reserved fields of the lookup response, snoop response, drain command and copy command are driven as zero"

[[allow]]
what = "unread_input"
names = [
    "l2_req_data[0]", "l2_req_data[1]", "l2_req_data[2]", "l2_req_data[3]", "l2_req_data[4]", "l2_req_data[5]",
    "l2_req_data[6]",
    "snoop_req_data[0]", "snoop_req_data[1]", "snoop_req_data[2]", "snoop_req_data[3]", "snoop_req_data[4]",
    "snoop_req_data[5]", "snoop_req_data[6]",
]
reason = "address bits 6:0 of L2 requests and snoops are the byte offset within a line and are ignored"

[[allow]]
what = "unread_input"
names = [
    "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]", "l2_req_data[61]", "l2_req_data[62]",
    "l2_req_data[63]",
    "snoop_req_data[60]", "snoop_req_data[61]", "snoop_req_data[62]", "snoop_req_data[63]",
    "drain_ack_data[11]", "drain_ack_data[12]", "drain_ack_data[13]", "drain_ack_data[14]",
    "drain_ack_data[15]",
    "copy_cpl_data[31]",
]
reason = "reserved fields of the L2 request, snoop, drain acknowledge and copy completion are ignored on input"
