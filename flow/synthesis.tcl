# Synthesis of pmu with Yosys, slow corner, delay-driven ABC
source flow/setup.tcl

lassign [design_sources $design_json] top sources
if {$top ne $design_top} {
    error "$design_json names top $top, the flow builds $design_top"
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
yosys read_slang --top $design_top {*}$sources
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
