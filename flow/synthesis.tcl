# Synthesis of pmu with Yosys, slow corner, delay-driven ABC
source flow/setup.tcl

lassign [design_sources $design_json] top sources
if {$top ne $design_top} {
    error "$design_json names top $top, the flow builds $design_top"
}

# Defines of the design file, which select a revision
set handle [open $design_json]
set design_text [read $handle]
close $handle
set defines {}
if {[regexp {\n  "defines"\s*:\s*\[([^\]]*)\]} $design_text -> define_text]} {
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $define_text] {
        lappend defines -D $name
    }
}

# A revision of its own builds in its own folder
if {[info exists ::env(SYNTH_BUILD)] && $::env(SYNTH_BUILD) ne ""} {
    set build_dir $::env(SYNTH_BUILD)
    set report_dir $build_dir/reports
    file mkdir $build_dir $report_dir
}

# Plain Liberty for ABC
set liberty_dir $build_dir/liberty
file mkdir $liberty_dir
set slow_libs {}
foreach file [cell_libs SS] {
    set plain $liberty_dir/[file rootname [file tail $file]]
    if {[file extension $file] ne ".gz"} { set plain $liberty_dir/[file tail $file] }
    if {![file exists $plain]} {
        exec gzip -dcf $file > $plain.part
        file rename -force $plain.part $plain
    }
    lappend slow_libs $plain
}
set flop_lib [lsearch -inline $slow_libs *SEQ_LVT_SS*]

# Read
foreach file [concat $slow_libs $macro_libs] {
    yosys read_liberty -lib $file
}
yosys read_slang --top $design_top {*}$defines {*}$sources
yosys hierarchy -check -top $design_top
yosys chformal -remove

# Generic synthesis
yosys synth -top $design_top -flatten -noabc
yosys opt -purge

# Keep register names for equivalence
yosys splitnets
yosys rename -wire t:*DFF*

# Flops on the primary flavour, then gates for delay
set dont_use {}
foreach pattern $dont_use_patterns {
    lappend dont_use -dont_use $pattern
}
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt -purge

set clock_period_ps 1219.5
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [cell_name BUFx2]"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach file $slow_libs {
    lappend abc_libs -liberty $file
}
yosys abc -D $clock_period_ps -constr $constraint_file {*}$abc_libs {*}$dont_use
yosys opt_clean -purge

# Ties, undriven bits and port buffers
yosys setundef -zero
yosys hilomap -hicell [cell_name TIEHIx1] H -locell [cell_name TIELOx1] L
yosys insbuf -buf [cell_name BUFx2] A Y
yosys opt_clean -purge
yosys check -assert

# Netlist and reports
set stat_libs {}
foreach file [concat $slow_libs $macro_libs] {
    lappend stat_libs -liberty $file
}
yosys tee -q -o $report_dir/1_synth_area.rpt stat {*}$stat_libs
yosys write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
