# Hand-off views of pmu at one corner
source flow/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting VIEW_CORNER ""]
if {$corner ni {SS TT FF}} {
    stop_flow "VIEW_CORNER must be SS, TT or FF, not '$corner'"
}
set view_db [setting VIEW_DB $build_dir/6_final.odb]
set view_sdc [setting VIEW_SDC $flow_sdc]
set view_spef [setting VIEW_SPEF ""]
set view_dir [setting VIEW_DIR $build_dir/views]
file mkdir $view_dir

# Libraries of this corner only
# Every corner gets a session of its own. With several corners loaded,
# write_timing_model gave the fast view the slow clock-to-output. The SRAMs
# have a typical view only, which serves every corner.
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [cell_libs $corner] $macro_libs] {
    read_liberty $file
}
read_db $view_db

# Parasitics
# They are loaded before the SDC, so that at_mean_arrival picks its reference
# register from real clock latencies, and again after it, because OpenSTA
# times a load set later wrongly until they are read again.
if {$view_spef eq ""} {
    puts "WARNING: no SPEF given, so the $corner view is from placement estimates"
    set_wire_estimates
}
proc load_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
}
load_parasitics $view_spef

# Constraints
# Clocks are propagated, and the drivers stay out of this session because
# write_timing_model would count the clock port's driver into every arc.
set ::clock_tree_built 1
set ::views_no_drivers 1
read_constraints $view_sdc
load_parasitics $view_spef

# No drivers
set scratch [file tempfile scratch_sdc .sdc]
close $scratch
write_sdc -no_timestamp $scratch_sdc
set handle [open $scratch_sdc]
set written [read $handle]
close $handle
file delete $scratch_sdc
if {[string match *set_driving_cell* $written]} {
    stop_flow "$view_sdc still sets input drivers with ::views_no_drivers set"
}

# Output spread
# The model keeps one clock-to-output arc per output, the late one, so a hold
# check at the slice sees the late arrival. The spread shows how far each
# output can switch earlier.
# Paths between the two asynchronous clocks make OpenSTA look for a common
# period at every output of the ring domain, to no purpose here.
suppress_message STA 1010
set handle [open $view_dir/${design_top}_${corner}_outputs.rpt w]
puts $handle "Arrival at each output, $corner, ps, with the SDC's derates"
puts $handle [format "%-24s %9s %9s %9s" output late early spread]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
foreach port $outputs {
    set arrivals {}
    foreach side {max min} {
        set path [find_timing_paths -to [get_ports $port] -path_delay $side]
        if {[llength $path]} {
            lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
    }
    if {[llength $arrivals] != 2} {
        puts $handle [format "%-24s %9s" $port "no path"]
        continue
    }
    lassign $arrivals late_ps early_ps
    puts $handle [format "%-24s %9.1f %9.1f %9.1f" $port $late_ps $early_ps [expr {$late_ps - $early_ps}]]
}
close $handle
unsuppress_message STA 1010

# Timing model
set liberty_file $view_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $liberty_file

# Supply pins and area
# write_timing_model gives the supply ports as plain input pins and the area of
# the cells alone, with no semicolon. The supplies are rewritten as pg_pin
# groups, so that the signal pins are exactly the RTL's, and the area becomes
# the block's outline.
set handle [open $liberty_file]
set liberty [read $handle]
close $handle

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline_area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
if {![regsub {(\n\s*area :) [0-9.]+ *;?\s*\n} $liberty "\\1 $outline_area;\n" liberty]} {
    stop_flow "$liberty_file: no cell area to replace"
}

if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> supply_voltage]} {
    stop_flow "$liberty_file: no nominal voltage"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set voltage [expr {$type eq "POWER" ? $supply_voltage : 0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $voltage);\n"
    set pattern "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}"
    set replacement "pg_pin(\"$name\") \{\n      voltage_name : \"$name\";\n      pg_type : $pg_type;\n    \}"
    if {![regsub $pattern $liberty $replacement liberty]} {
        stop_flow "$liberty_file: no pin $name to turn into a supply pin"
    }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty "\\1$voltage_maps" liberty

set handle [open $liberty_file w]
puts -nonewline $handle $liberty
close $handle

if {$corner ne $slow_corner} {
    exit
}

# Abstract
# Every layer that the block uses is obstructed over its whole area, so the
# slice routes over it on M8 and M9 only and never depends on the block's own
# wiring, which the timing ECO reroutes.
write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef

# Netlists
# The plain netlist leaves out taps, fill and decap, which have no Liberty.
# The one with supply pins keeps them, for LVS and power-aware simulation.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $view_dir/$design_top.v
write_verilog -include_pwr_gnd $view_dir/${design_top}_power.v

# Constraints as timed
write_sdc -no_timestamp $view_dir/$design_top.sdc
