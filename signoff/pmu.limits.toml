# Samarskite-PMU sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# planned about 50,000 placed cells; ceiling at twice that, since synthesis settings move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# power assumed for each macro in the drop analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets by interface, as a share of the delay's clock
[[timing.port]]
name = ["l2_req_*", "l2_rsp_*", "drain_cmd_*", "drain_ack_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["snoop_req_*", "snoop_rsp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["copy_cmd_*", "copy_cpl_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_l2_request_rate"
min = 1.0

[[goal]]
figure = "bench_snoop_request_rate"
min = 1.0

[[goal]]
figure = "bench_max_drain_cycles"
max = 32

[[goal]]
figure = "bench_max_lookup_latency"
max = 5

[[goal]]
figure = "bench_max_snoop_latency"
max = 5

# outline fixed at RTL freeze: 2:1 die of 252.18 x 126.09 um, from 54% start utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 31796
max = 31798
