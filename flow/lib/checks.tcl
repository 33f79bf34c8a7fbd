proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc: $message"
    }
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $log]
    if {[llength $warnings]} {
        error "constraints: $sdc:\n[join $warnings \n]"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        error "constraints: check_setup is not clean:\n$log"
    }
}

# inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros:\n[join $faults \n]"
    }
}

# every supply pin on a net of its kind, and each supply net one connected grid
proc check_supply {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
    if {[llength $faults]} {
        error "supply: [llength $faults] unconnected pins, first:\n[join [lrange $faults 0 19] \n]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        utl::teeStringBegin
        set failed [catch {check_power_grid -net [$net getName]} message]
        set log [utl::teeStringEnd]
        if {$failed || [regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $log warning]} {
            error "supply: [$net getName] grid: [expr {$failed ? $message : $warning}]"
        }
    }
}

proc report_vt_share {path} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]
    set channel [open $path w]
    puts $channel [format "cells %d slvt %d share %.2f%%" $cells $slvt $share]
    close $channel

    # the specification allows SLVT on at most a quarter of the cells
    if {$share > 25.0} {
        error [format "slvt share %.2f%% is over 25%%" $share]
    }
}
