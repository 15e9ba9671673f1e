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
set revision [setting VIEW_REVISION ""]
if {$revision ni {base eco}} {
    stop_flow "VIEW_REVISION must be base or eco, not '$revision'"
}
set view_db [setting VIEW_DB $build_dir/6_final.odb]
set view_sdc [setting VIEW_SDC $flow_sdc]
set view_spef [setting VIEW_SPEF ""]
set view_dir [setting VIEW_DIR $build_dir/views]
set sdc_only [setting VIEW_SDC_ONLY 0]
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

# Constraints of one mode
# Both modes are written as the sign-off reads them, input drivers included,
# in a session that writes no timing model. The file is named after the
# mode's SDC (pmu_func.sdc, pmu_func_eco.sdc, pmu_shift.sdc).
set ::clock_tree_built 1
if {$sdc_only} {
    read_constraints $view_sdc
    load_parasitics $view_spef
    write_sdc -no_timestamp $view_dir/${design_top}_[file rootname [file tail $view_sdc]].sdc
    exit
}

# Constraints of the timing model
# The drivers stay out of this session because write_timing_model would
# count the clock port's driver into every arc.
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

# Timing model
# write_timing_model applies no set_timing_derate and keeps only the late
# clock-to-output, so it gives the pins and arcs, and every value below is
# measured again from the timer's paths with the SDC's derates. The model
# leaves clock uncertainty out, and so do we, because the slice adds its own.
set_clock_uncertainty 0 [all_clocks]

# Library names by revision and corner
# The two revisions' views can then stand in one library set without a
# clash of library names (pmu_base_SS_late, pmu_eco_SS_late).
set library_name ${design_top}_${revision}_${corner}
set liberty_file $view_dir/${design_top}_${corner}_late.lib
write_timing_model -library_name ${library_name}_late -cell_name $design_top $liberty_file

set handle [open $liberty_file]
set liberty [read $handle]
close $handle
if {![regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]+)"\)} $liberty -> load_index]} {
    stop_flow "$liberty_file: no load template"
}
set loads [lmap load [split $load_index ,] {string trim $load}]

# Input constraints
# Every path from an input starts at its input delay (arrival at the first
# point), and the capture edge is one period later for setup and the same
# edge for hold. Setup is the largest data delay plus setup time less the
# early capture latency, hold the late capture latency plus hold time less
# the smallest data delay, both read back from the worst slack.
# The resets' bound in the SDC ignores clock latency, so their setup arc is
# the delay to the synchronizer plus its recovery time, with no latency taken off.
# Paths between the two asynchronous clocks make OpenSTA look for a common
# period at every port of the ring domain, to no purpose here.
suppress_message STA 1010
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach side {max min} {
        set type [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
        foreach edge {rise fall} {
            set path [find_timing_paths -${edge}_from $port -path_delay $side]
            if {![llength $path]} continue
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set slack [get_property $path slack]
            if {$side eq "max"} {
                set period [get_property [get_property $path endpoint_clock] period]
                set value [expr {$period - $slack - $start}]
            } else {
                set value [expr {$start - $slack}]
            }
            foreach view {late early} {
                set measured($view,$name,$type,${edge}_constraint) [format %.5f $value]
            }
        }
    }
}

# Clock to output
# Late and early arrival at each output, launched at time zero, and its
# transition, at every load of the template.
set outputs [all_outputs]
foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
        set name [get_full_name $port]
        foreach {view side} {late max early min} {
            foreach edge {rise fall} {
                set path [find_timing_paths -${edge}_to $port -path_delay $side]
                if {![llength $path]} continue
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                set slew [get_property $port slew_${side}_$edge]
                lappend measured($view,$name,rising_edge,cell_$edge) [format %.5f $arrival]
                lappend measured($view,$name,rising_edge,${edge}_transition) [format %.5f $slew]
            }
        }
    }
}

# Clock latency
# write_timing_model leaves the derates out of the clock tree path arcs, so
# the latency is measured again at every register and macro clock pin, early
# for the early view and late for the late one. The min arc of a clock edge
# gets the shortest latency over the pins, and the max arc the longest.
# The worst slacks bring the arrivals up to date before they are read.
sta::worst_slack_cmd min
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach {view side} {early min late max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
                set key $view,$clock,$edge
                if {![info exists shortest($key)] || $latency < $shortest($key)} {
                    set shortest($key) $latency
                }
                if {![info exists longest($key)] || $latency > $longest($key)} {
                    set longest($key) $latency
                }
            }
            $paths finish
        }
    }
}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach view {early late} {
        foreach edge {rise fall} {
            set key $view,$clock_name,$edge
            if {![info exists shortest($key)]} {
                stop_flow "$view view: no $edge latency of $clock_name at any register"
            }
            set measured($view,$port,min_clock_tree_path,cell_$edge) [format %.5f $shortest($key)]
            set measured($view,$port,max_clock_tree_path,cell_$edge) [format %.5f $longest($key)]
        }
    }
}

# Both views
# Each values() of a setup, hold, clock-to-output or clock tree path table
# gets its measured figure. A table with none stops the flow, so no view
# keeps a model value. The model's min arc is the shortest early latency and
# its max arc the longest late one, both without derates, so those two must
# come out as the model's times the SDC's derate on cells and nets.
set clock_derates {early 0.95 late 1.05}
proc fill_view {liberty view} {
    global measured clock_derates
    set lines {}
    set pin ""
    set type ""
    set table ""
    set replaced 0
    foreach line [split $liberty \n] {
        if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"} $line -> indent model]
                && $type in {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            set key $view,$pin,$type,$table
            if {![info exists measured($key)]} {
                stop_flow "$view view: no measured $table for $type at $pin"
            }
            if {[string match *clock_tree_path $type]} {
                puts [format "%s view: %s %s %s %.1f ps, model %.1f ps" $view $pin $type $table $measured($key) $model]
                set expected [expr {[dict get $clock_derates $view] * $model}]
                if {"$view $type" in {"early min_clock_tree_path" "late max_clock_tree_path"}
                        && abs($measured($key) - $expected) > 0.005 * $expected + 0.1} {
                    stop_flow "$view view: $pin $type $table measured $measured($key) ps, not $expected"
                }
            }
            set line "${indent}values(\"[join $measured($key) ,]\");"
            incr replaced
        }
        lappend lines $line
    }
    puts "$view view: $replaced tables measured"
    return [join $lines \n]
}
set late_liberty [fill_view $liberty late]
set early_liberty [fill_view $liberty early]
if {![regsub "library \\(${library_name}_late\\)" $early_liberty "library (${library_name}_early)" early_liberty]} {
    stop_flow "$liberty_file: no library ${library_name}_late"
}

# Supply pins and area
# write_timing_model gives the supply ports as plain input pins and the area of
# the cells alone, with no semicolon. The supplies are rewritten as pg_pin
# groups, so that the signal pins are exactly the RTL's, and the area becomes
# the block's outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline_area [format %.3f [expr {[$die dx] * double([$die dy]) / ($dbu * $dbu)}]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> supply_voltage]} {
    stop_flow "$liberty_file: no nominal voltage"
}

proc finish_view {liberty file} {
    global block outline_area supply_voltage
    if {![regsub {(\n\s*area :) [0-9.]+ *;?\s*\n} $liberty "\\1 $outline_area;\n" liberty]} {
        stop_flow "$file: no cell area to replace"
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
            stop_flow "$file: no pin $name to turn into a supply pin"
        }
    }
    regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $liberty "\\1$voltage_maps" liberty

    set handle [open $file w]
    puts -nonewline $handle $liberty
    close $handle
}
finish_view $late_liberty $liberty_file
finish_view $early_liberty $view_dir/${design_top}_${corner}_early.lib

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

