# Kit, design files and build folders, shared by Yosys and OpenROAD

set design_top pmu
set build_dir build/pmu
set report_dir $build_dir/reports
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
file mkdir $build_dir $report_dir

set design_json design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_json $::env(DESIGN_JSON)
}

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# The primary flavour gives flops, ties and clock buffers.
set flavours {L R SL}
set primary_flavour L

set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $library_dir/$master.lib
}

# Liberty by corner (SS slow, TT typical, FF fast)
proc cell_libs {corner} {
    global library_dir flavours
    set files {}
    foreach flavour $flavours {
        set vt [string map {SL SLVT L LVT R RVT} $flavour]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend files $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # SIMPLE RVT FF comes in two releases, and the older one matches the rest.
    return [lsearch -all -inline -not $files *_250407.lib.gz]
}

proc cell_name {base {flavour ""}} {
    if {$flavour eq ""} { set flavour $::primary_flavour }
    return ${base}_ASAP7_75t_$flavour
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# fractional drives crowd pin access.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Design file list
proc design_sources {json_file} {
    set handle [open $json_file]
    set text [read $handle]
    close $handle
    if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
        error "$json_file: no top"
    }
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list_text]} {
        error "$json_file: no files"
    }
    set files {}
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list_text] {
        lappend files $name
    }
    return [list $top $files]
}

# OpenROAD sessions
set flow_sdc constraints/func.sdc
set slow_corner SS

proc read_libraries {} {
    global macro_libs slow_corner platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach file [concat [cell_libs $slow_corner] $macro_libs] {
        read_liberty $file
    }
}

# Slow and fast corners in one session, from the clock tree on. The SRAMs
# have a typical view only, so the same one serves both corners.
proc read_corner_libraries {} {
    global macro_libs platform_dir
    define_corners slow fast
    source $platform_dir/liberty_suppressions.tcl
    foreach file [concat [cell_libs SS] $macro_libs] {
        read_liberty -corner slow $file
    }
    foreach file [concat [cell_libs FF] $macro_libs] {
        read_liberty -corner fast $file
    }
}

# Wire estimates
# The platform's values, with clock wire at M5's resistance. On the routed
# floorplan they land within 4 ps of extraction at both corners, where the
# route-3 calibration read 49 to 60 ps pessimistic (runs/correlation.rst).
proc set_wire_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

proc open_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
}

proc stop_flow {message} {
    puts stderr "FLOW STOP: $message"
    exit 1
}

# The flow stops on a constraint whose object is missing. OpenSTA only warns.
proc read_constraints {file} {
    set ::constraint_misses {}
    rename ::sta::sta_warn ::sta::sta_warn_flow
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            lappend ::constraint_misses "STA-$id $message"
        }
        ::sta::sta_warn_flow $id $message
    }
    set status [catch {read_sdc $file} error_text]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_flow ::sta::sta_warn
    if {$status} {
        stop_flow "$file: $error_text"
    }
    if {[llength $::constraint_misses]} {
        stop_flow "$file names objects that do not exist: [join $::constraint_misses {; }]"
    }
}

# A spare flop's clock pin is held by its group's tie cell and takes no clock,
# so unclocked registers are looked for here rather than by check_setup.
proc require_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
        stop_flow "check_setup found unconstrained timing objects"
    }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {[llength [get_property $pin clocks]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set tied 0
        if {[string match spare_* [$inst getName]] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} { lappend unclocked [get_full_name $pin] }
    }
    if {[llength $unclocked]} {
        stop_flow "[llength $unclocked] register clock pins take no clock, first [lrange $unclocked 0 4]"
    }
}

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# with no overlap
proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            stop_flow "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] origin_x origin_y
        if {$origin_x % $grid || $origin_y % $grid} {
            stop_flow "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                stop_flow "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
    if {![llength $boxes]} {
        stop_flow "the design has no macros"
    }
}

# Every supply pin on its net, and each net a connected grid
proc require_connected_supply {} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        stop_flow "[llength $loose] supply pins are not connected, first [lrange $loose 0 4]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} result] || $result == 0} {
            stop_flow "check_power_grid failed on $net: $result"
        }
    }
}

# Stage reports: timing, worst paths, area, cell mix
proc report_placed_design {stage} {
    global report_dir
    set file $report_dir/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    array set count {
        cells 0 logic_scan 0 spare_cells 0 hold_buffers 0 tree_cells 0 port_buffers 0 repair_cells 0
        tap_cells 0 decap_cells 0 fill_cells 0
    }
    array set flavour {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }

        # Physical cells
        # Counted as the sign-off command counts placed cells: fill, decap
        # and taps apart. ASAP7 gives decap and fill the one class, so the
        # master's name tells them apart.
        switch -glob -- [$master getType] {
            CORE_WELLTAP - ENDCAP* {
                incr count(tap_cells)
                set tap_area [expr {$tap_area + $area}]
                continue
            }
            CORE_SPACER {
                if {[string match DECAP* [$master getName]]} {
                    incr count(decap_cells)
                } else {
                    incr count(fill_cells)
                }
                continue
            }
        }
        incr count(cells)
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            incr flavour($vt)
        }

        # Inserted cells by the names that OpenROAD gives them
        set name [$inst getName]
        if {[string match spare_* $name]} {
            incr count(spare_cells)
        } elseif {[regexp {^hold\d+$} $name]} {
            incr count(hold_buffers)
        } elseif {[regexp {^(clkbuf_|delaybuf_|clkload\d+$|clock_balance_|clock_trunk_|clock_leaf_)} $name]
                || ([regexp {_clone\d+$} $name] && [string match ICG* [$master getName]])} {
            incr count(tree_cells)
        } elseif {[regexp {^(input|output)\d+$} $name]} {
            incr count(port_buffers)
        } elseif {[regexp {^(place|wire|load_slew|rebuffer|split|clone|max_cap|max_length)\d+$} $name]} {
            incr count(repair_cells)
        } else {
            incr count(logic_scan)
        }
    }
    set cells $count(cells)

    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set metrics [dict create \
        stage $stage \
        cells $cells \
        logic_scan_cells $count(logic_scan) \
        spare_cells $count(spare_cells) \
        hold_buffers $count(hold_buffers) \
        tree_cells $count(tree_cells) \
        port_buffers $count(port_buffers) \
        repair_cells $count(repair_cells) \
        tap_cells $count(tap_cells) \
        decap_cells $count(decap_cells) \
        fill_cells $count(fill_cells) \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
        lvt_pct [format %.1f [expr {100.0 * $flavour(L) / $cells}]] \
        rvt_pct [format %.1f [expr {100.0 * $flavour(R) / $cells}]] \
        slvt_pct [format %.1f [expr {100.0 * $flavour(SL) / $cells}]] \
        setup_wns_ps [format %.1f [sta::time_sta_ui [expr {min(0.0, $worst)}]]] \
        setup_tns_ps [format %.1f [sta::time_sta_ui $total]] \
        setup_worst_slack_ps [format %.1f [sta::time_sta_ui $worst]] \
        hold_worst_slack_ps [format %.1f [sta::time_sta_ui $hold]]]

    set handle [open $report_dir/${stage}_summary.rpt w]
    dict for {key value} $metrics {
        puts $handle [format "%-22s %s" $key $value]
    }
    puts $handle ""
    puts $handle [format "%-9s  %-60s %s" slack_ps startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -unique_paths_to_endpoint] {
        puts $handle [format "%9.1f  %-60s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $handle
    puts [exec cat $report_dir/${stage}_summary.rpt]
}
