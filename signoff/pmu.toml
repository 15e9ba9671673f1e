# Sign-off configuration of the base revision (820 MHz)
include = ["signoff/pmu.limits.toml", "signoff/pmu_sources.toml", "signoff/pmu_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pmu/1_synth.v"
odb = "build/pmu/6_final.odb"
gds = "build/pmu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Revision 0x03 nominates a page at or above THRESHOLD; this puts back nomination at exactly THRESHOLD
[[fault]]
patch = "tests/faults/exact_count_nomination.patch"
fails = "bench"

# Revision 0x04 clears every dropped page's count in its bank; this leaves dropped pages marked
[[fault]]
patch = "tests/faults/drop_clear_ignored.patch"
fails = "bench"
