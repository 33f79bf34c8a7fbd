source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]

set final_db [file join $build 6_final.odb]
set floorplan_db [file join $build 2_floorplan.odb]
if {[info exists ::env(CHECK_DB)]} {
    set final_db $::env(CHECK_DB)
}
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}

set passed 0
set failed 0
proc verdict {name faults} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        foreach fault $faults {
            puts "FAIL $name: $fault"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc figure {name format value} {
    puts [format "FIGURE %s $format" $name $value]
    return $value
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# fillers and decaps are CORE SPACER in the kit and take no part in any figure
proc filler {master} {
    expr {[$master getType] eq "CORE_SPACER"}
}

# cells, taps and macros over the core, in percent
proc utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![filler $master]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    expr {100.0 * $used / (double([$core dx]) * [$core dy])}
}

set failures [catch {
    foreach path [list $floorplan_db $final_db] {
        if {![file exists $path]} {
            error "$path does not exist"
        }
    }

    # the final database, read as the flow stages read theirs
    read_cells SS
    read_db $final_db
    set block [ord::get_db_block]
    puts "final $final_db"

    # outline
    set die [$block getDieArea]
    set width [figure die_width_um %.3f [microns $block [$die dx]]]
    set height [figure die_height_um %.3f [microns $block [$die dy]]]
    set ratio [figure die_aspect_ratio %.4f [expr {$width / $height}]]
    set faults {}
    if {abs($ratio / 3.0 - 1.0) > 0.01} {
        lappend faults [format "die is %.3f x %.3f um, width over height %.4f is not within 1%% of 3.0" $width $height $ratio]
    }
    if {abs($width - 393.660) > 0.001 || abs($height - 131.220) > 0.001} {
        lappend faults [format "die is %.3f x %.3f um, not the 393.660 x 131.220 um fixed at RTL freeze" $width $height]
    }
    verdict outline $faults

    # starting utilization, from the floorplan database
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    puts "floorplan $floorplan_db"
    set start [figure starting_utilization_pct %.2f [utilization [[$floorplan getChip] getBlock]]]
    set faults {}
    if {abs($start - 52.0) > 1.0} {
        lappend faults [format "starting utilization %.2f%% is more than 1 point off 52%%" $start]
    }
    verdict "starting utilization" $faults
    figure final_utilization_pct %.2f [utilization $block]

    # slvt share of the standard cells
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [filler $master] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no standard cells in $final_db"
    }
    figure standard_cells %d $cells
    figure slvt_cells %d $slvt
    set share [figure slvt_share_pct %.2f [expr {100.0 * $slvt / $cells}]]
    set faults {}
    if {$share > 25.0} {
        lappend faults [format "slvt share %.2f%% is over 25%%" $share]
    }
    verdict "slvt share" $faults
} message]
if {$failures} {
    puts "FAIL check_layout could not run: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed != 3}]
