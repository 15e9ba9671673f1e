# Routing, fill and extraction of a changed routed database, shared by the
# repair rounds and the ECO rounds

proc step_time {label} {
    puts [format "%s: %s at %.1f min" $::step_prefix $label [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# Every net but the supplies
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Detailed routing and antennas
# Returns the router's marker count. Each antenna repair is routed again,
# three times at most.
proc route_changes {reports maze_dir stage} {
    set route_args [list \
        -output_drc $reports/${stage}_drc.rpt \
        -output_maze $maze_dir/${stage}_maze.log \
        -droute_end_iter 64 \
        -drc_report_iter_step 10 \
        -or_seed 1 \
        -verbose 1]
    detailed_route {*}$route_args
    step_time "detailed route"

    for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
        if {![check_antennas -report_file $reports/${stage}_antennas_$antenna_round.rpt]} break
        repair_antennas
        detailed_route {*}$route_args
    }
    check_antennas -report_file $reports/${stage}_antennas.rpt
    if {![design_is_routed]} {
        stop_flow "nets are left unrouted"
    }
    return [drt::detailed_route_num_drvs]
}

# Fill and final checks
proc fill_and_connect {} {
    set fill_cells {}
    foreach flavour $::flavours {
        foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells [cell_name $base $flavour]
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    require_legal_macros
    require_connected_supply
    require_constrained
}

# Extraction
# The database is written before this, because extraction rewrites the
# routed wires in memory and drops the router's patches.
proc extract_round {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Passed on unchanged
# file copy keeps the source's date, rounded down to the second, which make
# reads as older than the input, so the round would run again at every make.
# The copies get the time of the round instead.
proc pass_on_files {odb spef stage_path} {
    file copy -force $odb $stage_path.odb
    file copy -force $spef $stage_path.spef
    set now [clock seconds]
    file mtime $stage_path.odb $now
    file mtime $stage_path.spef $now
}
