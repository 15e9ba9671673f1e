# Sign-off configuration of revision 0x02, made by a metal-only change of the
# 850 MHz revision's routed database on its spare cells
include = ["signoff/pmu.limits.toml", "signoff/pmu_sources.toml", "signoff/pmu_design.toml"]
name = "pmu_meco"
design = "design_0x02.json"
patience = 4

[vars]
meco = "build/pmu_meco"

# The fixed RTL's synthesis is the netlist of record
[files]
synth = "$meco/1_synth.v"
odb = "$meco/6_final.odb"
gds = "$meco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload at the 850 MHz period
[power]
workload = "test=workload +period_ns=1.1765"

# 850 MHz
[[goal]]
figure = "period_ns"
max = 1.1765

# Frozen against the 850 MHz revision: a change of metal masks alone. The
# reused spare flop takes a clock, which adds a sink to one leaf of the tree.
[frozen]
start = "build/pmu_eco/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_20_sdfhx1_0"]
reason = "spare flop reused as the clear-lost register of revision 0x02; its clock pin moves from the group's tie net to clock_leaf_76_net"

# Revision 0x02 nominates at THRESHOLD only
[[fault]]
patch = "tests/faults/nomination_at_4095_reverted.patch"
fails = "bench:run/test=queue"

# Revision 0x02 reads STATUS[10] as 0
[[fault]]
patch = "tests/faults/clear_lost_reverted.patch"
fails = "bench:run/test=queue"

# Revision 0x02 reports 0x01 in IDENTITY
[[fault]]
patch = "tests/faults/identity_reverted.patch"
fails = "bench:run/test=ring"

# The 1.1 RTL under the bench of revision 0x02
[[fault]]
patch = "tests/faults/rtl_define_removed.patch"
fails = "bench"
