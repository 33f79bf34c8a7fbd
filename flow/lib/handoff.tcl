# the kit's clock gates carry a when condition on their clock arc, under which OpenSTA passes no
# edge through a gate whose enable is held and leaves its registers untimed, so the views and their
# read-back use run-time copies of the sequential libraries without it, as sign-off does
proc handoff_liberty {corner} {
    global liberty build
    set program {/\($/ || /\{$/ {arc = 0} /^ *timing_type : combinational/ {arc = 1} arc && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ {next} {print}}
    set folder [file join $build liberty]
    file mkdir $folder
    set files {}
    foreach file [dict get $liberty $corner] {
        if {[string match *_SEQ_* [file tail $file]]} {
            set copy [file join $folder [regsub {\.gz$} [file tail $file] {}]]
            if {![file exists $copy]} {
                set partial $copy.[pid]
                exec zcat -f $file | awk $program > $partial
                file rename -force $partial $copy
            }
            set file $copy
        }
        lappend files $file
    }
    return $files
}

# port groups of the read-back: {name direction patterns}
proc handoff_interfaces {} {
    return {
        north_in input {req0_* req1_*}
        north_out output {req0_ready req1_ready rsp0_* rsp1_*}
        axi_in input axi_*
        axi_out output axi_*
        apb_in input apb_*
        apb_out output apb_*
    }
}

# the worst slack in ps of the paths that the arguments of find_timing_paths select, and its path
proc worst_path {side args} {
    set paths [sta::find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        return {}
    }
    return [list [expr {[$worst slack] * 1e12}] $worst]
}
