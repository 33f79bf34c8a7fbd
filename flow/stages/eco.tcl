source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
source [file join $root flow lib extracted.tcl]
set_thread_count $threads

read_corners $corners
read_db [file join $build 5_route.odb]
set_dont_use [get_lib_cells $dont_use]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
define_process_corner -ext_model_index 0 X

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

time_extracted [file join $build 5_3_eco_routed.spef] [file join $reports eco_before.txt]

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

# the detailed route runs in a session of its own, since with the timer and three corners' parasitics
# loaded beside it the session outgrew the machine's memory
write_db [file join $build 5_3_eco_edits.odb]
