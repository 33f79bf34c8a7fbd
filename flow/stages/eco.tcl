source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
set_thread_count $threads

read_corners $corners
read_db [file join $build 5_route.odb]
set_dont_use [get_lib_cells $dont_use]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
define_process_corner -ext_model_index 0 X

# the kit's extraction rules, one set for every corner, as at sign-off
proc extract_corners {spef} {
    global kit corners
    extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

proc report_corners {path} {
    global corners
    set channel [open $path w]
    foreach corner $corners {
        foreach side {max min} {
            set check [dict get {max setup min hold} $side]
            set worst [sta::worst_slack -scene $corner -$side]
            set total [sta::total_negative_slack -scene $corner -$side]
            set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]]
            set line [format "%s %s worst %.1f ps, tns %.1f ps, %d endpoints" $corner $check \
                $worst $total $failing]
            puts $channel $line
            puts "eco: $line"
        }
    }
    close $channel
    foreach corner $corners {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $path
        }
    }
}

# each net by its pins, their cells' places and widths, so that the nets an edit moved can be found
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getWidth]]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

# the port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so the extracted wires are loaded first; they are read again afterwards
# because the timer keeps the reduced models of the nets that the constraints measured
set spef [file join $build 5_3_eco_routed.spef]
extract_corners $spef
set ::clock_tree_built 1
read_constraints $func_sdc
foreach corner $corners {
    read_spef -corner $corner $spef
}
report_corners [file join $reports eco_before.txt]

# edits, which the global route follows from the block's ECO file on
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getWidth]
}
set pins_before [net_pins]
source [file join $root flow ctx_cache eco.tcl]

# legalize the new and widened cells only
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}] added"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# a net whose pins changed or moved loses its wires and is routed again
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports eco_congestion.rpt]

# the end of the incremental global route also takes the wires off every net that it saw change,
# so the nets left without wires are counted after it; the detailed route passes over the whole
# die however few they are
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"
if {$unrouted} {
    detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1
}

filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports eco_antennas.txt]
write_db [file join $build 5_3_eco.odb]

# timing at each corner on the new wires
extract_corners [file join $build 5_3_eco.spef]
report_corners [file join $reports eco_timing.txt]
