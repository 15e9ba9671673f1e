# Power grid: M1/M2 rails, M5 and M6 straps, SRAM grids, M7 straps as the block's supply pins
source flow/setup.tcl
set_thread_count $threads
open_stage 2_3_pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
# Sized for 71 mW, the 47.35 mW measured on run route-3 with half as much
# again for the ECO revision (doc/plan.rst, Power grid). The drop scales with
# the square of the M5 pitch at the rail ends, so M5 at 8.1 um and M6 at
# 10.8 um leave about a third of the M5 straps and half the M6 straps, and
# their via stacks, to signals.
set m5_pitch 8.1
set m6_pitch 10.8
set m7_pitch 10.8
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart, below the 45 nm spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM and queue grids
# The macros' supply pins are M4 bars across their full width. M5 straps over
# each macro join every bar and reach the M6 straps above.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

require_connected_supply

write_db $build_dir/2_floorplan.odb
