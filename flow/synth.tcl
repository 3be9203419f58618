# Minke-VXU synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $build_dir $report_dir

# Collect sources
if {[file exists $root/design.json]} {
    set listing [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
} $root/design.json]
    lassign [split $listing \n] rtl_files include_dirs
    set rtl_files [lmap file $rtl_files {file join $root $file}]
    set include_dirs [lmap dir $include_dirs {file join $root $dir}]
} else {
    set rtl_files [lsort [glob $root/rtl/*.sv]]
    set include_dirs {}
}
puts "synth: [llength $rtl_files] source files"

# Read cells and macros as black boxes
foreach lib [concat $cell_libs(slow) [list $macro_lib]] {
    read_liberty -lib $lib
}

# Elaborate
set slang_args [list --top $design -j $threads]
foreach dir $include_dirs {
    lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis
# Adders take a Han-Carlson carry tree, which is shorter than the ripple carry of the stock map.
synth -top $design -flatten -noabc -extra-map +/choices/han-carlson.v
opt_clean -purge

# Name flops
# Each flop takes the name of the register bit that it drives, so that reports, scan and equivalence can find it.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
# Flops map to DFFHQN only, since each has an SDFH scan twin for the later swap.
set liberty_args {}
foreach lib $cell_libs(slow) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt_clean

# Map logic for delay
# The short script below also buffers and sizes. The stock -D script took 19 minutes on this design
# and left its high-fanout nets unbuffered. ABC puts the -D target where the script says {D}, and the
# last stime logs the delay that it reached.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $small_buffer"
puts $constraints "set_load 3.9"
close $constraints
set delay_target 600
abc -script {+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c} -D $delay_target \
    -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Ties and buffers
hilomap -singleton -hicell {*}$tie_high H -locell {*}$tie_low L
setundef -zero
insbuf -buf {*}$small_buffer A Y
opt_clean -purge
check -assert

# Write netlist and reports
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
tee -q -o $report_dir/synth_logic_cells.txt select -count t:* t:BUF* %d t:TIE* %d t:$macro_name %d
puts "synth: wrote $build_dir/1_synth.v"
