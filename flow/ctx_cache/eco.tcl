# clock tree cells, clock gates and clock nets stay as built
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock_driver [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
            lappend held $net
            set clock_driver 1
        }
    }
    if {$clock_driver} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco: [llength $held] clock tree cells and nets held"

# threshold swap on the failing setup paths, each LVT cell to its SLVT twin of the same footprint,
# in rounds while the share stays within a quarter of the cells. A faster cell also shortens its
# other paths, and in run queue-pass the swap made a register SLVT whose scan path then missed hold
# by 20.7 ps, so a cell whose outputs have less hold slack than the margin keeps its threshold.
set hold_margin 25.0
proc hold_slack_of {pin} {
    set worst 1e30
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set slack [get_property $output slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set kept_for_hold 0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
set room [expr {$cells / 4 - $slvt}]
set swapped 0
for {set round 1} {$round <= 6 && $room > 0} {incr round} {
    set twins {}
    set candidates {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [catch {$iterm getInst} inst]
                || [$inst isDoNotTouch]} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
                continue
            }
            if {![dict exists $candidates [$inst getName]]} {
                dict set candidates [$inst getName] [list $inst $twin $pin]
            }
        }
    }
    # the hold slack is read after the paths are walked, since reading it retimes the design and
    # the paths found before are then gone
    dict for {name entry} $candidates {
        lassign $entry inst twin pin
        if {[hold_slack_of $pin] < $hold_margin} {
            incr kept_for_hold
            continue
        }
        dict set twins $name [list $inst $twin]
    }
    if {![dict size $twins]} {
        break
    }
    dict for {name entry} $twins {
        if {$room <= 0} {
            break
        }
        lassign $entry inst twin
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
        incr room -1
    }
    puts [format "eco: swap round %d, %d cells to SLVT, setup %.1f ps" $round [dict size $twins] [sta::worst_slack -max]]
}
puts "eco: $swapped cells swapped to SLVT, $kept_for_hold picks kept for their hold slack"

# sizing and hold buffers are not made here, because the detailed route of the nets that they change
# did not complete on this design: an incremental route broke the connectivity of 3,087 routed nets
# (checkConnectivity), and within the timer's session it outgrew the machine's memory

# the clock tree is released again
foreach object $held {
    $object setDoNotTouch 0
}
report_vt_share [file join $reports eco_vt.txt]
