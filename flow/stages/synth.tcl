yosys -import
source [file join [file dirname [info script]] .. ctx_cache setup.tcl]

set period 1120
set seq_liberty [lsearch -inline [dict get $liberty SS] *SEQ_LVT_SS*]
set map_liberty [lsearch -all -inline [dict get $liberty SS] *_LVT_SS*]

# cells and macros as black boxes
foreach file [concat $map_liberty $macro_liberty] {
    read_liberty -lib -overwrite $file
}
read_slang --threads $threads --keep-hierarchy --top $design -G DEPTH=$depth {*}$rtl_files
hierarchy -check -top $design

# instance paths of the synchronizers, for scan
set channel [open [file join $build 1_synth.synchronizers.tcl] w]
foreach wrapper {reset_sync sync_2ff} {
    set paths {}
    foreach module [split [string trim [tee -q -s result.string select -list-mod ${wrapper}\$*]] \n] {
        regsub "^${wrapper}\\\$${design}\\." $module {} path
        lappend paths $path
    }
    puts $channel [list set synchronizers($wrapper) [lsort $paths]]
}
close $channel

# generic synthesis, flat
# state registers keep their RTL encoding and arrays are mapped to registers before the coarse
# passes, which would otherwise recode, widen and merge them, so that every register pairs with
# its RTL name in the equivalence and register checks
synth -top $design -flatten -nofsm -run :coarse
yosys proc
yosys flatten
yosys memory_collect
yosys memory_map
synth -top $design -flatten -nofsm -run coarse:fine
synth -top $design -noabc -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v] -run fine:check
chformal -remove
delete t:\$print

# flip-flops named after their register
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# flip-flops to DFFHQN, which the scan swap turns into SDFH later
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_liberty {*}$dont_use_args
opt
setundef -zero

# logic at the clock period
set constraints [file join $build abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach file $map_liberty {
    lappend liberty_args -liberty $file
}
abc -D $period -script [file join $::env(FLOW_HOME) scripts abc_speed.script] \
    {*}$liberty_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# constants and feedthroughs
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

set all_liberty {}
foreach file [concat $map_liberty $macro_liberty] {
    lappend all_liberty -liberty $file
}
tee -o [file join $reports synth_check.txt] check -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$all_liberty
check -assert -mapped

set netlist [file join $build 1_synth.v]
write_verilog -noattr -noexpr -nohex -nodec $netlist
refuse_withdrawn $withdrawn [list $netlist] "the netlist"
