# Slack at the registers that revision 0x02 changes, before and after
# MECO_PATHS_DB, MECO_PATHS_SPEF and MECO_PATHS_REPORT name the inputs and the report.
source flow/setup.tcl
set_thread_count 2

read_corner_libraries
read_db $::env(MECO_PATHS_DB)
read_spef -corner slow $::env(MECO_PATHS_SPEF)
read_spef -corner fast $::env(MECO_PATHS_SPEF)
set ::clock_tree_built 1
read_constraints constraints/func_eco.sdc

set registers {}
foreach bank {0 1 2 3} {
    lappend registers "counter\\\[$bank\\\].counts.nominate_valid\$_SDFF_PN0_"
}
foreach bit {8 9 10} {
    lappend registers "access_read_data\\\[$bit\\\]\$_SDFF_PP0_"
}
lappend registers spare_20_sdfhx1_0

set handle [open $::env(MECO_PATHS_REPORT) w]
puts $handle [format "%-44s %12s %12s %12s" register setup_SS_ps hold_SS_ps hold_FF_ps]
foreach name $registers {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        puts $handle [format "%-44s %12s %12s %12s" [string map {\\ ""} $name] - - -]
        continue
    }
    set pin [get_pins -of_objects $cell -filter "name == D"]
    set row [list [string map {\\ ""} $name]]
    foreach {corner side} {slow max slow min fast min} {
        set path [find_timing_paths -to $pin -path_delay $side -scenes $corner]
        if {$path eq ""} {
            lappend row -
        } else {
            lappend row [format %.1f [sta::time_sta_ui [$path slack]]]
        }
    }
    puts $handle [format "%-44s %12s %12s %12s" {*}$row]
}
close $handle
puts [exec cat $::env(MECO_PATHS_REPORT)]
