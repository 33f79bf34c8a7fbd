# The routed wires are recorded once, after the detailed route, and every later stage that writes
# the database checks that they are unchanged. The parasitic extraction re-encodes the wires of
# the database that it runs on: it took the router's 170,976 patch shapes off a routed layout of
# this block, which left stacked vias without their M2 enclosure in the GDS. The stages that
# extract therefore never write their database.

# the number of shapes that the wires of the signal nets hold, as the database encodes them
proc routed_shapes {} {
    set shapes 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr shapes [$wire count]
        }
    }
    return $shapes
}

proc record_routed_shapes {path} {
    set shapes [routed_shapes]
    set channel [open $path w]
    puts $channel $shapes
    close $channel
    puts "wires: $shapes routed shapes recorded"
}

proc require_routed_shapes {path what} {
    if {![file exists $path]} {
        error "wires: no record of the routed wires at $path"
    }
    set channel [open $path]
    set recorded [string trim [read $channel]]
    close $channel
    set shapes [routed_shapes]
    if {$shapes != $recorded} {
        error "wires: $what has $shapes routed shapes where the detailed route left $recorded"
    }
    puts "wires: $what keeps the $recorded routed shapes of the detailed route"
}
