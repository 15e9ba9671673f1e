# Final database of the 850 MHz revision and its changes against the base
source flow/setup.tcl
set_thread_count $threads

set eco_dir build/pmu_eco
set eco_reports $eco_dir/reports
set report_dir $eco_reports
set last $eco_dir/eco_$::env(ECO_ROUNDS)

read_corner_libraries
read_db $last.odb
set ::clock_tree_built 1
read_constraints constraints/func_eco.sdc
global_connect
require_legal_macros
require_connected_supply
require_constrained

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $eco_dir/6_final.v
write_sdc -no_timestamp $eco_dir/6_final.sdc
file copy -force $last.spef $eco_dir/6_final.spef
read_spef -corner slow $eco_dir/6_final.spef
read_spef -corner fast $eco_dir/6_final.spef

# Changes against the base
# Counted over placed cells as the sign-off counts them, so fill, decap and
# taps, which every round places again, stay out.
proc placed_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getOrigin]]
    }
    return $cells
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build_dir/6_final.odb
set base [placed_cells [[$base_db getChip] getBlock]]
set final [placed_cells [ord::get_db_block]]

set added 0
set resized 0
set moved 0
set vt_swaps 0
dict for {name cell} $final {
    lassign $cell master origin
    if {![dict exists $base $name]} {
        incr added
        continue
    }
    lassign [dict get $base $name] base_master base_origin
    if {$master ne $base_master} {
        incr resized
        regsub {_ASAP7_75t_(SL|L|R)$} $master {} kind
        regsub {_ASAP7_75t_(SL|L|R)$} $base_master {} base_kind
        if {$kind eq $base_kind} {
            incr vt_swaps
        }
    } elseif {$origin ne $base_origin} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $base] {
    if {![dict exists $final $name]} {
        incr removed
    }
}
set changed [expr {$added + $resized + $moved}]
set share [expr {100.0 * $changed / [dict size $base]}]

set handle [open $eco_reports/changes.rpt w]
puts $handle [format "%-18s %8d" base_cells [dict size $base]]
puts $handle [format "%-18s %8d" final_cells [dict size $final]]
puts $handle [format "%-18s %8d" added $added]
puts $handle [format "%-18s %8d" resized $resized]
puts $handle [format "%-18s %8d" vt_swaps $vt_swaps]
puts $handle [format "%-18s %8d" moved $moved]
puts $handle [format "%-18s %8d" removed $removed]
puts $handle [format "%-18s %8d" changed $changed]
puts $handle [format "%-18s %8.2f" changed_pct $share]
close $handle
puts [exec cat $eco_reports/changes.rpt]
if {$share > 5.0} {
    stop_flow "the ECO changed [format %.2f $share]% of the base's cells, over 5%"
}

report_placed_design eco_final
