# Sign-off configuration of the 850 MHz revision, made by timing ECO rounds
# on the routed 820 MHz database
include = ["signoff/pmu.limits.toml", "signoff/pmu_sources.toml", "signoff/pmu_design.toml"]
name = "pmu_eco"
design = "design.json"
patience = 4

[vars]
eco = "build/pmu_eco"

# The netlist of record stays the frozen one, so equivalence compares the
# ECO's netlist with the base synthesis.
[files]
synth = "build/pmu/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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

# Frozen against the routed 820 MHz database
[frozen]
start = "build/pmu/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# At most 5% of the base's placed cells added, resized or moved
[[goal]]
figure = "changed_share"
value = "(cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.05
