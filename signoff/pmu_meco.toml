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
