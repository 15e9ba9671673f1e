# Worst slacks of the final database on placement estimates, for each candidate wire setting in
# CANDIDATES (label, signal kohm/um, signal fF/um, clock kohm/um, clock fF/um), then on its extraction
source flow/setup.tcl
set_thread_count $threads
read_corner_libraries
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal M2-M7 -clock M6-M7
proc figures {label} {
    set s [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set t [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
    set h [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    puts [format "CORRELATE %-28s setup_ss %8.1f tns_ss %10.1f hold_ff %8.1f" $label $s $t $h]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
figures "placement, platform RC"
foreach {label rs cs rc cc} $::env(CANDIDATES) {
    set_wire_rc -signal -resistance $rs -capacitance $cs
    set_wire_rc -clock -resistance $rc -capacitance $cc
    estimate_parasitics -placement
    figures $label
}
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
figures "extracted"
