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

# Every pin of a net lies within one global routing cell of one of its guides (a pin's centre can
# stand just across a cell's edge: on run relay-pass's layout a buffer's output stood 75 units above
# the guide that reached it). A guide is one or more cells, so its shorter side is a cell.
proc require_guides {net} {
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set reached 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set cell [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            if {$x >= [$box xMin] - $cell && $x <= [$box xMax] + $cell && $y >= [$box yMin] - $cell
                    && $y <= [$box yMax] + $cell} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            error "wires: no guide of [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
