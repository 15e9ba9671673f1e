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

# 850 MHz
[[goal]]
figure = "period_ns"
max = 1.1765
