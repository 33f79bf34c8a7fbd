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
# in rounds while the share stays within a quarter of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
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
            dict set twins [$inst getName] [list $inst $twin]
        }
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
puts "eco: $swapped cells swapped to SLVT"
report_vt_share [file join $reports eco_vt.txt]

# the swap keeps every pin in place, so it is made before the incremental global route starts,
# which would take the wires off each swapped cell's nets; the route is brought up to date after each
# later step, because the resizer builds its buffer trees from it, and congestion is let through,
# since the routes read back from the wires fill some cells past the global router's capacity
# (GRT-0116) and the detailed route holds them
global_route -start_incremental

# setup repair by sizing and pin swaps; the moves that add or take out buffers build buffer trees
# from the routes read back from the wires, which miss pins on some nets (RSZ-0074)
repair_timing -setup -skip_vt_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning -setup_margin 0 \
    -max_iterations 200
global_route -end_incremental -allow_congestion
global_route -start_incremental

# hold repair, with the kit's delay cells let in; the repair stops with an error where it reaches
# its buffer limit, so the limit is well above the few thousand buffers that it needs here
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $delay_cells

# the clock tree is released again; slew and capacitance are left to the repairs at global route,
# since repair_design here stops on nets whose routes, read back from the wires, miss pins (RSZ-0074)
foreach object $held {
    $object setDoNotTouch 0
}
report_vt_share [file join $reports eco_vt.txt]
