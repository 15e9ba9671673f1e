# Routing rules of the spliced DEF, as the router checks a whole routed die
#
# The routing session holds every other wire as special shapes, and the
# router skips corner and end-of-line rules against those. So the spliced
# DEF is checked as one regular database. Every changed net in a marker
# after the corner extensions is routed again in the next round, with all
# other wires held. Markers between two held nets were in the start
# database too.
source flow/setup.tcl
set_thread_count $threads

set meco_dir build/pmu_meco
if {[info exists ::env(MECO_DIR)] && $::env(MECO_DIR) ne ""} {
    set meco_dir $::env(MECO_DIR)
}
# Each round is checked as routed (label N_routed) and again once the
# corner extensions are in (label N), whose list of nets the next round
# routes again.
set round $::env(MECO_ROUND)
if {[info exists ::env(MECO_CHECK)] && $::env(MECO_CHECK) ne ""} {
    set round $::env(MECO_CHECK)
}
set report $meco_dir/reports/meco_check_$round.rpt

foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $meco_dir/meco_3_spliced.def
set block [ord::get_db_block]
drt::check_drc -output_file $report -marker_name meco
set markers [[$block findMarkerCategory meco] getMarkerCount]

set handle [open $meco_dir/routed_nets.txt]
set routed [dict create]
foreach name [read $handle] {
    dict set routed $name 1
}
close $handle

set handle [open $meco_dir/changed_nets.txt]
set changed [dict create]
foreach name [read $handle] {
    dict set changed $name 1
}
close $handle

# Changed nets in markers
set handle [open $report]
set text [read $handle]
close $handle
set found 0
set parsed 0
set again [dict create]
set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
foreach {-> type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    incr parsed
    set named 0
    foreach source $sources {
        if {[regsub {^net:} $source {} name] && [dict exists $changed $name]} {
            dict set again $name 1
            set named 1
        }
    }
    incr found $named
}
if {$parsed != $markers} {
    puts "meco check: $report holds $parsed markers that parse, of $markers"
    exit 1
}
set handle [open $meco_dir/meco_check_$round.nets w]
puts $handle [join [lsort [dict keys $again]] \n]
close $handle
puts "meco check: round $round, $markers markers, $found on changed nets, [dict size $again] changed nets to route again"
set handle [open $meco_dir/meco_check_$round.count w]
puts $handle $found
close $handle
