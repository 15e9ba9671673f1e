# Outline sized from the synthesized area, rows, tracks and scan flops
source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area after scan
# Each flop is later swapped for the scan flop of its drive, so the outline is
# sized for the scan flop's area.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set scan_master [scan_twin $master]
    if {$scan_master ne ""} {
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# Hold buffers at the macro inputs
# They come after the clock tree and are not in the sizing. The report shows
# the share of the free core that five buffers an input will take.
set macro_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            incr macro_inputs
        }
    }
}
set hold_master [[ord::get_db] findMaster [cell_name BUFx2]]
set hold_area [expr {5 * $macro_inputs * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]

# Outline
# A 2:1 core at 54% start utilization, a whole number of rows high. The die
# margin is twice as wide as it is high, so the die is 2:1 as well. The
# outline was fixed at RTL freeze at 459 rows (doc/plan.rst, RTL freeze); the
# netlist's own area is still reported against it.
set target_utilization 0.54
set aspect 2.0
set frozen_rows 459
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {$frozen_rows * $row_height}]
set core_width [expr {$aspect * $core_height}]
set margin_y [expr {4 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set handle [open $report_dir/2_floorplan_size.rpt w]
puts $handle [format "standard cells after scan  %10.1f um2  (%d flops as scan flops)" $cell_area $flop_count]
puts $handle [format "macros                    %10.1f um2" $macro_area]
puts $handle [format "core needed at %.0f%%       %10.1f um2 (%d rows)" [expr {100 * $target_utilization}] $core_needed \
    [expr {round(sqrt($core_needed / $aspect) / $row_height)}]]
puts $handle [format "core                      %10.3f x %.3f um" $core_width $core_height]
puts $handle [format "die                       %10.3f x %.3f um" $die_width $die_height]
puts $handle [format "start utilization         %10.2f %%" [expr {100 * $utilization}]]
puts $handle [format "hold buffers, 5 x %d SRAM inputs  %.1f um2, %.1f%% of the free core" $macro_inputs $hold_area \
    [expr {100 * $hold_area / ($core_width * $core_height - $cell_area - $macro_area)}]]
close $handle
puts [exec cat $report_dir/2_floorplan_size.rpt]

# Scan flops
swap_scan_flops

write_db $build_dir/2_1_floorplan.odb
