# The registers on paths from and to the ports of clk, whose clock must stay near the mean arrival.
# Their clock latencies are read first, as the port budgets count them, before any edit (the
# threshold swaps below do not move them).
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set port_clock_pins {}
set port_pin_names [dict create]
foreach inst [port_registers {req* rsp* axi_*}] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [clock_port_of $iterm] eq "clk"} {
        set pin [get_pins [$inst getName]/CLK]
        lappend port_clock_pins $pin
        dict set port_pin_names [get_full_name $pin] 1
    }
}
# each port register's clock latency at SS as the port budgets count it (midway between early and
# late, from the sign-off procedures that the constraints source), and the mean over every register
# of clk, from which the budgets count and against which the port registers are held
proc port_latencies {} {
    global port_pin_names
    set found [dict create]
    lassign [::clock_arrival::measure clk] name pins means
    set ::clock_mean [expr {[dict get $means SS] * 1e12}]
    dict for {pin corners} $pins {
        set full [get_full_name $pin]
        if {[dict exists $port_pin_names $full]} {
            dict set found $full [expr {[dict get $corners SS] * 1e12}]
        }
    }
    if {[dict size $found] != [dict size $port_pin_names]} {
        error "eco: [dict size $found] of [dict size $port_pin_names] port registers have a clock latency"
    }
    return $found
}
set port_names [lmap pin $port_clock_pins {get_full_name [get_cells -of_objects $pin]}]
set latencies [port_latencies]
set mean $clock_mean
puts [format "eco: %d port registers of clk, their mean latency %.1f ps at SS, mean over the registers of clk %.1f ps" \
    [llength $port_clock_pins] [mean [dict values $latencies]] $mean]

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
set slvt_room [expr {$cells / 4 - $slvt}]
set swapped 0
# a cell that drives the clock, or one that this stage inserts, keeps its threshold
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set swap_log {}
proc swap_rounds {label target} {
    global slvt_room hold_margin kept_for_hold swapped swap_log
    for {set round 1} {$round <= 6 && $slvt_room > 0} {incr round} {
        set twins {}
        set candidates {}
        foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [catch {$iterm getInst} inst]
                    || [$inst isDoNotTouch] || [string match eco_* [$inst getName]] || [is_clock_cell $inst]} {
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
            if {$slvt_room <= 0} {
                break
            }
            lassign $entry inst twin
            lappend swap_log [list $inst [$inst getMaster]]
            $inst swapMaster [[ord::get_db] findMaster $twin]
            incr swapped
            incr slvt_room -1
        }
        puts [format "eco: %s swap round %d, %d cells to SLVT, setup %.1f ps" $label $round [dict size $twins] \
            [sta::worst_slack -max]]
    }
}
if {$eco_pass < 3} {
    swap_rounds first 0
    puts "eco: $swapped cells swapped to SLVT, $kept_for_hold picks kept for their hold slack"
}

# the timer is brought up to date with the cells inserted so far by reading the mode's constraints
# again, which finds the clock network anew (without it, registers behind a newly inserted clock
# cell read far off, -525 ps of setup after the first round on run relay-pass's layout). In shift the
# scan enable also holds the clock gates' test enable at 1, and the timer then passes no clock edge
# through them (sign-off times them): their test enable pins are held at 0 instead, which keeps the
# clock through them as in func and leaves the scan inputs' gates and the flip-flops' scan select
# as in shift.
set gate_test_held 0
proc time_mode {mode} {
    global func_sdc shift_sdc gate_test_held
    set test_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
    if {$gate_test_held} {
        unset_case_analysis $test_pins
        set gate_test_held 0
    }
    read_constraints [dict get [list func $func_sdc shift $shift_sdc] $mode]
    if {$mode eq "shift"} {
        # (the timer warns that the value differs from the one propagated from the scan enable)
        set_case_analysis 0 $test_pins
        set gate_test_held 1
    }
}

# The third pass changes thresholds only, on the wires of the second pass's route, which it keeps: a
# threshold swap keeps the cell's footprint and pins, so that the apply session routes nothing. In
# run second-pass the second pass read +10.3 ps at SS before its route, and the detailed route, which
# routes every net again, lengthened an untouched wire on the worst path and left four data pins at
# -6.5 ps, on paths whose every gate was SLVT already. The pass takes the cells on the paths under
# the margin to SLVT, and the swaps may not take the worst hold of either mode at any corner under the
# lower of 5 ps (the second pass's goal) and its value before them less 1 ps (an SLVT cell's input
# pins load their nets a little differently, which moved the worst hold at FF by less than 0.1 ps in
# a decision on run second-pass's layout, from 2.6 ps): the hold slack read at a
# register's outputs while swapping is that of func, where its scan path is not timed (in run
# queue-pass a swapped register's scan path missed hold by 20.7 ps), so where the swaps take hold
# under that bar, the registers among them keep their threshold, and if hold is still under it the
# pass fails.
proc holds_under {before after} {
    set under {}
    dict for {key value} $before {
        if {[dict get $after $key] < min($value - 1.0, 5.0)} {
            lappend under $key
        }
    }
    return $under
}
proc worst_holds {} {
    global corners
    set holds [dict create]
    foreach mode {func shift} {
        time_mode $mode
        foreach corner $corners {
            dict set holds "$mode $corner" [sta::worst_slack -scene $corner -min]
        }
    }
    time_mode func
    return $holds
}
# Without a route after it, the pass keeps a threshold only where the swap would take hold under 5 ps:
# a register's hold slack is kept 10 ps, for the SLVT flip-flop's clock to output is 4 to 5 ps faster
# at FF (SDFHx1 at 8 fF: 29.9 against 26.2 ps rising; 10 to 13 ps at SS). A decision with the margin
# of 25 ps kept 25 picks for their hold slack, swapped 84 cells and read -6.6 ps.
if {$eco_pass == 3} {
    set hold_margin 10.0
    set holds_before [worst_holds]
    swap_rounds third 10.0
    puts "eco: $swapped cells swapped to SLVT, $kept_for_hold picks kept for their hold slack"
    set holds_after [worst_holds]
    dict for {key before} $holds_before {
        puts [format "eco: hold %s %.2f ps before the swaps, %.2f ps after" $key $before [dict get $holds_after $key]]
    }
    if {[llength [holds_under $holds_before $holds_after]]} {
        set kept 0
        foreach entry $swap_log {
            lassign $entry inst master
            if {[$master isSequential]} {
                $inst swapMaster $master
                incr kept
                incr swapped -1
            }
        }
        set holds_after [worst_holds]
        puts [format "eco: hold under its bar in %s: %d registers keep their threshold, setup %.1f ps" \
            [holds_under $holds_before $holds_after] $kept [sta::worst_slack -max]]
        dict for {key before} $holds_before {
            puts [format "eco: hold %s %.2f ps before the swaps, %.2f ps after" $key $before [dict get $holds_after $key]]
        }
        if {[llength [holds_under $holds_before $holds_after]]} {
            error "eco: the threshold swaps took the worst hold under its bar in [holds_under $holds_before $holds_after]"
        }
    }
    report_vt_share [file join $reports eco_vt$eco_suffix.txt]
    return
}

# The clock tree is released for the cells that follow, which the apply session places and routes.
# Each is written with the pins that it takes, and the apply session puts it in front of those pins
# again, in the same order, so that a chain is rebuilt as decided. Nets that a cell splits lose their
# extracted wires here, so what follows each insertion reads those nets without wire until the
# sign-off run extracts them again; every cell is therefore placed beside the pins that it drives.
foreach object $held {
    $object setDoNotTouch 0
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc pin_place {pin} {
    global dbu
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}
proc insert_before {pins cell name {location {}}} {
    global inserted inserted_nets
    set sx 0.0
    set sy 0.0
    set loads {}
    foreach pin $pins {
        lassign [pin_place $pin] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set iterm [sta::sta_to_db_pin $pin]
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    if {[llength $location]} {
        lassign $location x y
    }
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    set old [$iterm getNet]
    lappend inserted_nets [$old getName]
    set number [expr {[llength $inserted] + 1}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name ${name}${::eco_tag}_$number \
        -net_name ${name}${::eco_tag}_net_$number
    # the command appends a number of its own to both names
    set net [$iterm getNet]
    if {[$old getSigType] eq "CLOCK"} {
        $net setSigType CLOCK
    }
    estimate_wire $old
    estimate_wire $net
    lappend inserted [list [[[$net getFirstOutput] getInst] getName] $cell $x $y [$net getName] {*}$loads]
}
set inserted {}
set inserted_nets {}

# A net that a cell splits, and the net that the cell drives, have no extracted wire until the
# sign-off run; each is given the wire capacitance of a rectilinear spanning tree over its pins at
# the mean capacitance per length of run eco-pass's extraction (172.6 pF on 959,046 um of wire).
# Without it, the clock of registers behind a new slew buffer read early, and a scan input's hold
# that read over the goal here came to -3.1 ps at FF after the new route. The early-pass decision
# took the half perimeter instead, which is the tree's length for two or three pins but a fraction
# of it for many: a BUFx4 that it put before 116 loads read under the bar here and drove them at
# 370.0 ps after the new route.
set wire_cap_per_um 0.18
proc tree_length {points} {
    # Prim's spanning tree in Manhattan distance (at most 1.5 times the Steiner tree, never shorter)
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set best {}
    lassign [lindex $points 0] x0 y0
    foreach point $points {
        lassign $point x y
        lappend best [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set done [lrepeat $count 0]
    lset done 0 1
    set length 0.0
    for {set added 1} {$added < $count} {incr added} {
        set pick -1
        set pick_distance 0.0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($pick < 0 || [lindex $best $i] < $pick_distance)} {
                set pick $i
                set pick_distance [lindex $best $i]
            }
        }
        lset done $pick 1
        set length [expr {$length + $pick_distance}]
        lassign [lindex $points $pick] px py
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i]} {
                lassign [lindex $points $i] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < [lindex $best $i]} {
                    lset best $i $distance
                }
            }
        }
    }
    return $length
}
proc estimate_wire {net} {
    global dbu wire_cap_per_um
    set points {}
    set pin ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {$pin eq "" || [llength $points] < 2} {
        return
    }
    set_load [expr {[tree_length $points] * $wire_cap_per_um}] [get_nets -of_objects $pin]
}

# the room that a register leaves for its clock to come later: the setup slack of the paths that it
# launches and the hold slack of its data pins (the scan input's hold is left to the hold cells
# below, since its setup slack is a whole shift cycle)
proc clock_room {name} {
    set room 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $output slack_max]
        if {$value ne ""} {
            set room [expr {min($room, $value)}]
        }
    }
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK SI SE}} {
            continue
        }
        set value [get_property $input slack_min]
        if {$value ne ""} {
            set room [expr {min($room, $value)}]
        }
    }
    return $room
}

# Delay cells at clock pins, with their delay at SS measured on the first register that takes each.
# A cell serves only while its clock pin slew stays within the slew allowed here at SS (the
# specification's 60 ps clock pin slew holds at TT, about 1.4 times faster).
set clock_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set clock_cell_slew 75.0
# (first figures measured at global route in run relay-pass's probe, replaced by each cell's first use)
set clock_cell_delay [dict create BUFx2_ASAP7_75t_L 27.3 HB1xp67_ASAP7_75t_L 29.3 HB2xp67_ASAP7_75t_L 42.5 \
    HB3xp67_ASAP7_75t_L 56.4]
set clock_cell_measured [dict create]
proc pick_clock_cell {need room} {
    global clock_cells clock_cell_delay
    # the shortest delay that meets the need within the room, else the longest within the room
    set pick ""
    foreach cell $clock_cells {
        set delay [dict get $clock_cell_delay $cell]
        if {$delay > $room} {
            break
        }
        set pick $cell
        if {$delay >= $need} {
            break
        }
    }
    return $pick
}
proc delay_clock_pin {clock cell name} {
    global clock_cell_delay clock_cell_slew clock_cell_measured
    set before [get_property $clock arrival_max_rise]
    insert_before [list $clock] $cell $name
    set delay [expr {[get_property $clock arrival_max_rise] - $before}]
    set slew [get_property $clock slew_max]
    if {![dict exists $clock_cell_measured $cell]} {
        dict set clock_cell_measured $cell 1
        dict set clock_cell_delay $cell $delay
        puts [format "eco: %s delays a clock pin by %.1f ps at SS" $cell $delay]
    }
    if {$slew > $clock_cell_slew} {
        error [format "eco: %s gives %s a clock pin slew of %.1f ps" $cell [get_full_name $clock] $slew]
    }
    return $delay
}

# Slew: a net whose far loads see more than the limit, less a margin for the new route, drives them
# through buffers of their own. In run relay-pass these were the clock gates' scan-enable pins at the
# far end of a 170 um enable net (362 ps against 320 ps). The margin is 40 ps: in run eco-pass a
# 70-load net that read under 300 ps here came to 338.7 ps at FF after the new route. The clock pins
# alike, against the clock pin slew: three registers 30 um from their leaf buffer read 106.6 ps at
# TT there, where the leaf's other loads read under 21 ps.
# The far loads of a data net are parted into groups of at most 24 loads within 60 um of half
# perimeter, each behind a buffer of its own, and each buffer takes the weakest drive that brings its
# loads within the split share of the limit. In run early-pass one BUFx4 took all far loads of a net
# whatever their number: 116 loads read 370.0 ps at SS after the new route, and a BUFx4 before 59
# loads stood on the worst setup path with 84.2 ps.
set slew_margin 40.0
# (the second pass reads the wires of a route that holds the first pass's edits, and only its own
# new nets stand on estimates: its margin is 10 ps. In a decision of the second pass on run
# drive-pass's layout with the first pass's margin, nine nets that read 280 to 311 ps split, for
# 43 ps of setup at SS)
if {$eco_pass > 1} {
    set slew_margin 10.0
}
set slew_split 0.5
# (the clock pin slew of 60 ps holds at TT; in run drive-pass the worst clock pin read 70.3 ps at SS for
# 60.8 ps at TT, so the bar here at SS is 66 ps, and 60 ps at a pin that the early clock moves below)
set clock_slew_bar 66.0
set slew_group 24
set slew_span 60.0
set slew_cells {}
foreach drive {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f} {
    lappend slew_cells ${drive}_ASAP7_75t_L
}
proc group_loads {pins} {
    global slew_group slew_span
    set placed {}
    foreach pin $pins {
        lappend placed [list $pin {*}[pin_place $pin]]
    }
    set xs [lsort -real [lmap entry $placed {lindex $entry 1}]]
    set ys [lsort -real [lmap entry $placed {lindex $entry 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $pins] <= $slew_group && $width + $height <= $slew_span} {
        return [list $pins]
    }
    # halves by count along the longer side
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $placed]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend groups {*}[group_loads [lmap entry $part {lindex $entry 0}]]
    }
    return $groups
}
# the last inserted buffer takes the next drive while its loads read over the target
proc size_slew_buffer {target} {
    global inserted slew_cells
    set name [lindex $inserted end 0]
    set inst [[ord::get_db_block] findInst $name]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    set index [lsearch -exact $slew_cells [[$inst getMaster] getName]]
    while 1 {
        set worst 0.0
        foreach pin $loads {
            set slew [get_property $pin slew_max]
            if {$slew ne ""} {
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst <= $target || $index < 0 || $index + 1 >= [llength $slew_cells]} {
            break
        }
        incr index
        $inst swapMaster [[ord::get_db] findMaster [lindex $slew_cells $index]]
    }
    lset inserted end 1 [[$inst getMaster] getName]
    return $worst
}
proc split_slow_loads {limit split cell name clock_only} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set nets [dict create]
    foreach pin [expr {$clock_only ? [all_registers -clock_pins] : [get_pins -hierarchical *]}] {
        if {!$clock_only && ([get_property $pin direction] ne "input"
                || [dict exists $clock_pins [get_full_name $pin]])} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set count 0
    foreach net_name [dict keys $nets] {
        # every load of the net that reads over the split share of the limit goes behind the buffer
        set far {}
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
            # (on a clock net only the registers' clock pins: a clock buffer behind the new buffer
            # would take its whole branch later)
            if {$clock_only && ![dict exists $clock_pins [get_full_name $pin]]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $split * $limit} {
                lappend far $pin
                set worst [expr {max($worst, $slew)}]
            }
        }
        # each buffer stands halfway from the nearest of its loads to their middle, so that the wire
        # to it stays short of the old far end
        set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco: $net_name has no single driving pin"
        }
        lassign [pin_place $driver] dx dy
        set groups [expr {$clock_only ? [list $far] : [group_loads $far]}]
        set cells {}
        set after 0.0
        foreach group $groups {
            set cx 0.0
            set cy 0.0
            set nearest {}
            foreach pin $group {
                lassign [pin_place $pin] x y
                set cx [expr {$cx + $x / [llength $group]}]
                set cy [expr {$cy + $y / [llength $group]}]
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $x $y]
                }
            }
            lassign $nearest distance nx ny
            insert_before $group $cell $name [list [expr {($nx + $cx) / 2}] [expr {($ny + $cy) / 2}]]
            if {!$clock_only} {
                set after [expr {max($after, [size_slew_buffer [expr {$split * $limit}]])}]
            }
            lappend cells [format "%d %s" [llength $group] [regsub {_ASAP7_75t_L$} [lindex $::inserted end 1] ""]]
        }
        incr count
        puts [format "eco: %s: %d loads over %.0f ps, worst %.1f ps, behind %s; %.1f ps after" $net_name \
            [llength $far] [expr {$split * $limit}] $worst [join $cells ", "] $after]
    }
    return $count
}

# 1. slew on the far loads of data nets, in rounds until none reads over the limit less the margin
# (with the wire estimates of the new nets), and at clock pins
set slew_limit 320.0
proc worst_data_slew {} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [dict exists $clock_pins [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
            if {$slew > $::slew_limit - $::slew_margin} {
                incr over
            }
        }
    }
    return [list $worst $over]
}
set split 0
for {set round 1} {$round <= 3} {incr round} {
    set added [split_slow_loads [expr {$slew_limit - $slew_margin}] $slew_split BUFx4_ASAP7_75t_L eco_slew 0]
    incr split $added
    lassign [worst_data_slew] slew_worst slew_over
    puts [format "eco: slew round %d, %d nets split, data pins over %.0f ps: %d, worst %.1f ps" $round $added \
        [expr {$slew_limit - $slew_margin}] $slew_over $slew_worst]
    if {!$added || !$slew_over} {
        break
    }
}
set split_clock [split_slow_loads $clock_slew_bar 0.8 BUFx4f_ASAP7_75t_L eco_clock_slew 1]
time_mode func
puts [format "eco: %d nets and %d clock nets split for slew, setup %.1f ps, hold %.1f ps" $split $split_clock \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# 2. port registers clocked further before the mean than the bar less a margin take a delay cell at
# their clock pin, where their own paths leave room (in run relay-pass the fill queue's gated data
# registers, 58.2 ps before the mean against 56 ps); none can be clocked earlier here, so the late
# ones are only counted
set port_bar 56.0
set port_margin 8.0
set port_moved 0
set port_kept 0
set port_late 0
dict for {pin_name arrival} $latencies {
    set pin [get_pins $pin_name]
    if {$arrival > $mean + $port_bar - $port_margin} {
        incr port_late
    }
    set need [expr {$mean - ($port_bar - $port_margin) - $arrival}]
    if {$need <= 0} {
        continue
    }
    set room [expr {[clock_room [get_full_name [get_cells -of_objects $pin]]] - 5.0}]
    set cell [pick_clock_cell $need $room]
    if {$cell eq ""} {
        incr port_kept
        continue
    }
    delay_clock_pin $pin $cell eco_port
    incr port_moved
}
time_mode func
puts [format "eco: %d early port registers take a delay cell, %d lack room, %d late" $port_moved $port_kept \
    $port_late]

# 3. useful skew: a register that misses setup at its data pin gets its clock later by a delay cell
# at its clock pin, three at most, where its own paths leave room; port registers keep their clock.
# Where the hold slack of its data pin leaves no room, and the paths that it launches do, the short
# paths to that pin take a delay cell where they leave the long one: at the input pin nearest the
# data pin on each short path whose setup slack covers the cell and the margin. The next round then
# finds the room. In the decisions at commits edb1a77 and 0c75732 the last endpoint under the margin
# was pipe.p3_line_drop_reg/D (-12.7 and -8.9 ps at SS), whose clock had one cell of 24.7 ps and whose
# data pin's hold slack had bound its room since run eco-pass (42.6 ps at SS there).
set skew_margin 10.0
set skewed 0
set skew_kept 0
set skew_count [dict create]
set room_cell HB2xp67_ASAP7_75t_L
set room_cells 0
set room_tried [dict create]
# the input pins where the short paths to a data pin leave the long one: on each path within the
# window of the worst hold slack, the input pin nearest the data pin (the data pin aside) whose setup
# slack covers the need; the walk ends at the launching register, macro or port
proc side_pins {data hold window need} {
    # (the paths are read in full before any slack is read)
    set walks {}
    foreach path [find_timing_paths -path_delay min -to $data -group_path_count 10 -endpoint_path_count 10] {
        set slack [get_property $path slack]
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        lappend walks [list $slack $pins]
    }
    set picks [dict create]
    foreach walk $walks {
        lassign $walk slack pins
        if {$slack > $hold + $window} {
            continue
        }
        foreach pin_name [lreverse [lrange $pins 0 end-1]] {
            if {[catch {get_pins $pin_name} pin] || ![llength $pin]
                    || [regexp {^(SDF|DFF|ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                break
            }
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {$setup ne "" && $setup >= $need} {
                dict set picks $pin_name 1
                break
            }
        }
    }
    return [dict keys $picks]
}
proc make_hold_room {name} {
    global skew_margin room_cell clock_cell_delay room_tried
    set launched 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $output slack_max]
        if {$value ne ""} {
            set launched [expr {min($launched, $value)}]
        }
    }
    set data ""
    set hold 1e9
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK SI SE}} {
            continue
        }
        set value [get_property $input slack_min]
        if {$value ne "" && $value < $hold} {
            set hold $value
            set data $input
        }
    }
    # (each register once: a second try finds the same paths)
    if {$data eq "" || $hold >= $launched || [dict exists $room_tried $name]} {
        return 0
    }
    dict set room_tried $name 1
    set picks [side_pins $data $hold 20.0 [expr {[dict get $clock_cell_delay $room_cell] + $skew_margin}]]
    foreach pin_name $picks {
        insert_before [list [get_pins $pin_name]] $room_cell eco_room
    }
    if {[llength $picks]} {
        puts [format "eco: %s: hold %.1f ps at %s, %d short paths take a %s" $name $hold [get_full_name $data] \
            [llength $picks] $room_cell]
    }
    return [llength $picks]
}
for {set round 1} {$round <= 5} {incr round} {
    set late {}
    foreach path [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} {
            continue
        }
        lappend late [list [get_full_name $cell] [get_property $path slack]]
    }
    set done [dict create]
    set added 0
    foreach entry $late {
        lassign $entry name slack
        set clock [get_pins -quiet $name/CLK]
        if {![llength $clock] || [dict exists $done $name] || $name in $port_names
                || ([dict exists $skew_count $name] && [dict get $skew_count $name] >= 3)} {
            continue
        }
        dict set done $name 1
        set room [expr {[clock_room $name] - $skew_margin}]
        set cell [pick_clock_cell [expr {$skew_margin - $slack}] $room]
        if {$cell eq ""} {
            set made [make_hold_room $name]
            if {$made} {
                incr room_cells $made
                incr added $made
            } else {
                incr skew_kept
            }
            continue
        }
        delay_clock_pin $clock $cell eco_skew
        dict incr skew_count $name
        incr added
    }
    incr skewed $added
    time_mode func
    puts [format "eco: useful skew round %d, %d delay cells, setup %.1f ps, hold %.1f ps" $round $added \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$added} {
        break
    }
}
puts "eco: useful skew on [dict size $skew_count] registers with $skewed cells ($room_cells of them on short paths\
    for room), $skew_kept picks without room"

# 3a. rows of buffers: on the paths still under the margin, a row of buffers that each drive only the
# next buffer of the row keeps its first buffer, which still parts the row's end from the first
# buffer's other loads, and loses the rest. In the early-pass decision the worst path (-8.9 ps) passed
# seven BUFx6f in such a row, 129 ps together, left by the setup repair of the earlier stages.
proc row_buffer {inst next} {
    if {![string match BUFx* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]
            || [$inst isDoNotTouch] || [is_clock_cell $inst]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $next} {
            return 0
        }
    }
    return 1
}
set row_removed {}
set rows 0
set row_cells [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 100 -endpoint_path_count 1] {
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && [$iterm isOutputSignal]} {
            lappend insts [$iterm getInst]
        }
    }
    lappend insts NULL
    set row {}
    for {set i 0} {$i < [llength $insts] - 1} {incr i} {
        set inst [lindex $insts $i]
        set next [lindex $insts [expr {$i + 1}]]
        if {$next ne "NULL" && [row_buffer $inst $next]} {
            lappend row $inst
            continue
        }
        if {[llength $row] >= 3} {
            incr rows
            foreach cell [lrange $row 1 end] {
                dict set row_cells [$cell getName] $cell
            }
        }
        set row {}
    }
}
if {[dict size $row_cells]} {
    set row_before [sta::worst_slack -max]
    set row_drivers {}
    foreach {name inst} $row_cells {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        lappend inserted_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        if {$driver ne "NULL" && ![dict exists $row_cells [[$driver getInst] getName]]} {
            lappend row_drivers $driver
        }
    }
    # (the command takes names; given objects, or nothing, it takes out every buffer of the block)
    set count [llength [[ord::get_db_block] getInsts]]
    remove_buffers {*}[dict keys $row_cells]
    if {$count - [llength [[ord::get_db_block] getInsts]] != [dict size $row_cells]} {
        error "eco: [expr {$count - [llength [[ord::get_db_block] getInsts]]}] buffers taken out for [dict size $row_cells]"
    }
    foreach name [dict keys $row_cells] {
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
            error "eco: the buffer $name of a row was not taken out"
        }
    }
    set row_removed [dict keys $row_cells]
    foreach driver $row_drivers {
        estimate_wire [$driver getNet]
        lappend inserted_nets [[$driver getNet] getName]
    }
    time_mode func
    puts [format "eco: %d buffers taken out of %d rows, setup %.1f ps before, %.1f ps after, hold %.1f ps" \
        [llength $row_removed] $rows $row_before [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
    puts "eco: no row of buffers on the paths under the margin"
}

# 3b. early clock: a register that still launches a path under the margin is clocked from the net
# ahead of its leaf buffer, which takes the leaf's delay (about 55 ps at SS) off its clock, where the
# setup slack of its data pin and the hold slack of the paths that it launches (scan inputs aside,
# which the hold step serves) leave room for it. Only a leaf buffer is passed, never a clock gate or
# a cell of this stage, so every register keeps its gate; a register moved in one round may pass one
# more buffer of its branch in a later round, three rounds in all (in the first decision at commit
# edb1a77 the worst path, -12.7 ps, was launched by pipe.p2_read[11]_reg on a gated branch, clocked
# 53 ps after the capture register, and the step had left that register on its leaf buffer; a
# register left for want of room is named with its rooms). On run eco-pass's final layout the worst
# path ran from misses.replay_epoch_reg, whose data pin had 422 ps of setup slack, to
# pipe.p3_line_drop_reg, whose paths out had 681 ps of setup slack: the hold slack of its data pin
# had stopped its skew, and sizing (decision trial sizing-trial) left it at -13.4 ps.
# (the setup slack of the data pin binds at SS, where the gain is read; the hold slack mostly at FF,
# where the tree's delays are 0.61 of those at SS in run eco-pass, 225.7 ps against 372.0 ps of mean
# latency, so the hold room is held against 0.65 of the gain)
proc early_room {name} {
    set setup 1e9
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK SI SE}} {
            continue
        }
        set value [get_property $input slack_max]
        if {$value ne ""} {
            set setup [expr {min($setup, $value)}]
        }
    }
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -from [get_pins $name/CLK] -group_path_count 1000 \
            -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[catch {sta::sta_to_db_pin $endpoint} iterm] || $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SI"} {
            set hold [expr {min($hold, [get_property $path slack])}]
        }
    }
    return [list $setup $hold]
}
set early_hold_share 0.65
set early_margin 10.0
set early_slew_bar 60.0
set connects {}
set early_done [dict create]
set early_kept 0
set early_levels 2
for {set round 1} {$round <= 3} {incr round} {
    set starts {}
    set late_paths 0
    foreach path [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        incr late_paths
        # (the start point is the register's clock pin or its output, as the timer gives it)
        set start [get_property $path startpoint]
        if {![catch {sta::sta_to_db_pin $start} iterm] && $iterm ne "NULL"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            dict set starts [[$iterm getInst] getName] 1
        }
    }
    puts "eco: early clock round $round, $late_paths paths under the margin from [dict size $starts] registers"
    set moved 0
    foreach name [dict keys $starts] {
        # a register moved in an earlier round may pass one more buffer of its branch (never its gate)
        if {([dict exists $early_done $name] && [dict get $early_done $name] >= $early_levels)
                || $name in $port_names} {
            continue
        }
        dict incr early_done $name
        set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
        set leaf [$iterm getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]
                || [string match eco_* [[$driver getInst] getName]]} {
            incr early_kept
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        set clock [get_pins $name/CLK]
        set gain [expr {[get_property $clock arrival_max_rise] - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
        lassign [early_room $name] setup_room_d hold_room_q
        if {$setup_room_d - $early_margin < $gain || $hold_room_q - $early_margin < $early_hold_share * $gain} {
            puts [format "eco: %s kept: %.1f ps to gain, setup room %.1f ps at its data pins, hold room %.1f ps\
                on its paths" $name $gain $setup_room_d $hold_room_q]
            incr early_kept
            continue
        }
        $iterm disconnect
        $iterm connect $parent
        estimate_wire $leaf
        estimate_wire $parent
        # the moved clock pin must keep its slew within the bar: in run drive-pass the early clock moved
        # pipe.p3_valid_reg onto a net of 14 loads, whose clock pin then read 60.8 ps at TT
        set slew [get_property $clock slew_max]
        if {$slew > $early_slew_bar} {
            $iterm disconnect
            $iterm connect $leaf
            estimate_wire $leaf
            estimate_wire $parent
            puts [format "eco: %s kept: its clock pin would read %.1f ps of slew at SS on %s" $name $slew \
                [$parent getName]]
            incr early_kept
            continue
        }
        lappend inserted_nets [$leaf getName] [$parent getName]
        lappend connects [list $name CLK [$parent getName]]
        puts [format "eco: %s clocked ahead of the buffer %s, %.1f ps earlier at SS, clock pin slew %.1f ps" $name \
            [[$driver getInst] getName] $gain $slew]
        incr moved
    }
    time_mode func
    puts [format "eco: early clock round %d, %d registers, setup %.1f ps, hold %.1f ps" $round $moved \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$moved} {
        break
    }
}
set early_moved [lsort -unique [lmap connect $connects {lindex $connect 0}]]
puts "eco: [llength $early_moved] registers clocked ahead of a buffer of their branch ([llength $connects] moves),\
    $early_kept picks without room"

# the threshold swap again, on the paths that the clock cells left under the margin: their launching
# logic was not on a failing path in the first pass (in a trial on run relay-pass's layout the last
# -19.5 ps ran from pipe.p2_control[25]_reg through LVT buffers and an OA211x2 of 110 ps)
swap_rounds second $skew_margin
time_mode func
puts [format "eco: %d cells swapped to SLVT in all, setup %.1f ps, hold %.1f ps" $swapped [sta::worst_slack -max] \
    [sta::worst_slack -min]]

# 3c. sizing: the cells on the paths still under the margin try the stronger cells of their function
# and threshold, and keep the one that gives the path's endpoint the most slack without lowering the
# worst slack. In run eco-pass the last -14.6 ps ran from misses.replay_epoch_reg through about
# 1,050 ps of SLVT logic whose gates drive up to 21 fF at 100 ps of slew, where the capture register
# had no room for more skew. The resizer's own sizing (repair_timing -sequence sizeup)
# stopped with signal 11 in the global router's callback on this database. The apply session places
# each cell of another width anew.
# (a trial takes about 0.6 s on this block: three rounds of the 40 worst paths, and only the stages
# of 20 ps and more, keep the step within minutes; at 30 ps and two rounds the first decision at
# commit edb1a77 sized 3 cells in 71 trials, 33 s)
set size_stage 20.0
set size_verbose 1
proc stronger_cells {master_name} {
    global dont_use
    if {![regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_([A-Z]+)$} $master_name -> base whole frac f vt]} {
        return {}
    }
    set drive [expr {double($whole) + ($frac eq "" ? 0.0 : double("0.[string range $frac 1 end]"))}]
    set found {}
    foreach lib_cell [get_lib_cells *x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp {^([A-Z0-9]+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> b w p g v] || $b ne $base
                || $name eq $master_name} {
            continue
        }
        set d [expr {double($w) + ($p eq "" ? 0.0 : double("0.[string range $p 1 end]"))}]
        if {$d <= $drive} {
            continue
        }
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && [[ord::get_db] findMaster $name] ne "NULL"} {
            lappend found [list $d $name]
        }
    }
    return [lsort -unique [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]]
}
proc size_rounds {margin max_paths {rounds 3} {min_stage ""} {budget 0}} {
    set begun [clock seconds]
    if {$min_stage eq ""} {
        set min_stage $::size_stage
    }
    set kept 0
    set tried 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set start [clock seconds]
        set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count $max_paths -endpoint_path_count 1]
        set sized 0
        # the paths are read in full before any trial, since a trial retimes the design and the paths
        # found before are then gone
        set work {}
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            # (a path to an output port is left to its budget; no slack is read here, since reading
            # one retimes the design and the paths found before are then gone)
            if {[catch {sta::sta_to_db_pin $endpoint} endpoint_iterm] || $endpoint_iterm eq "NULL"} {
                continue
            }
            set insts {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set stage [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
                set previous $arrival
                # only the slow stages (input pin to output pin and the wire before it) are tried
                if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]
                        || $stage < $min_stage} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst isDoNotTouch] || [string match eco_* [$inst getName]] || [is_clock_cell $inst]} {
                    continue
                }
                lappend insts $inst
            }
            lappend work [list $endpoint $insts]
        }
        foreach entry $work {
            # (a step with a time budget leaves the paths that remain when it is spent, and says so)
            if {$budget > 0 && [clock seconds] - $begun > $budget} {
                puts "eco: sizing: the budget of $budget s is spent, paths left in round $round"
                break
            }
            lassign $entry endpoint insts
            set path_start [clock milliseconds]
            set path_tried $tried
            foreach inst $insts {
                set original [$inst getMaster]
                set best $original
                set worst [sta::worst_slack -max]
                set best_slack [get_property $endpoint slack_max]
                foreach name [stronger_cells [$original getName]] {
                    incr tried
                    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
                        continue
                    }
                    set slack [get_property $endpoint slack_max]
                    if {$slack > $best_slack + 0.3} {
                        set best [$inst getMaster]
                        set best_slack $slack
                    }
                }
                if {[$inst getMaster] ne $best} {
                    $inst swapMaster $best
                }
                # a stronger cell loads its driver more: it is kept only where the worst slack holds
                if {$best ne $original && [sta::worst_slack -max] < $worst - 0.1} {
                    $inst swapMaster $original
                    set best $original
                }
                if {$best ne $original} {
                    incr sized
                }
            }
            if {$::size_verbose} {
                puts [format "eco: sizing %s: %d cells, %d trials, %d ms" [get_full_name $endpoint] [llength $insts] \
                    [expr {$tried - $path_tried}] [expr {[clock milliseconds] - $path_start}]]
            }
        }
        incr kept $sized
        puts [format "eco: sizing round %d, %d paths, %d cells take a stronger cell, setup %.1f ps, %d s" $round \
            [llength $paths] $sized [sta::worst_slack -max] [expr {[clock seconds] - $start}]]
        if {!$sized} {
            break
        }
    }
    return [list $kept $tried]
}
set sized_before [sta::worst_slack -max]
lassign [size_rounds $skew_margin 40] sized size_trials
time_mode func
puts [format "eco: sizing, %d cells from %d trials, setup %.1f ps before, %.1f ps after, hold %.1f ps" $sized \
    $size_trials $sized_before [sta::worst_slack -max] [sta::worst_slack -min]]

# 4. hold, in each mode: each endpoint under the goal at any corner gets one of the kit's delay cells
# in front of its pin, where the setup slack of the pin in both modes leaves room (the functional
# slack as read before the rounds, less the delay cells added since), in rounds. The
# shift mode opens the scan inputs' gates to the first register of each chain, which the functional
# constraints never time (-19.4 ps at FF in run relay-pass).
set hold_goal 10.0
# (in the second pass 5 ps: the first pass's goal covers the estimates of a new route, and the second
# pass reads the wires of that route)
if {$eco_pass > 1} {
    set hold_goal 5.0
}
# Each hold cell's setup cost at SS, as the routed layouts gave it: in run drive-pass an HB1 at
# pipe.p1_data[152]_reg/D took 33.7 ps and a BUFx2 at pipe.p1_data[144]_reg/D 27.2 ps (against 25 and
# 15 ps taken before); an HB2 delays a clock pin 1.46 times as much as an HB1 here. A cell is put at
# the data pin only where the pin's setup slack keeps the floor after its cost: in run drive-pass
# setup after the new route came 5.4 ps under the decision's figure.
set hold_cell_cost [dict create HB1xp67_ASAP7_75t_L 34.0 HB2xp67_ASAP7_75t_L 48.0 BUFx2_ASAP7_75t_L 27.0]
set setup_floor 10.0
# the registers whose clock this stage changes are held to a goal 10 ps higher, since the estimate of
# their clock's new wire is the roughest here: those behind the clock slew buffers of step 1 (in run
# eco-pass the scan input of pipe.tag_history_double[0]_reg came to -3.1 ps at FF after the new
# route), those behind the delay cells of steps 2 and 3 and those that the early clock moved (in run
# drive-pass pipe.p3_data_log_reg/SI, behind three delay cells, came to -3.2 ps at FF), and those on
# the leaves below a net that the early clock loaded (pipe.p3_status[0]_reg/D, on the leaf below the
# net that took pipe.p3_valid_reg, came to -2.6 ps at FF)
set split_hold_extra 10.0
set behind_split [dict create]
foreach cell $inserted {
    if {[regexp {^eco_(clock_slew|skew|port)} [lindex $cell 0]]} {
        foreach load [lrange $cell 5 end] {
            dict set behind_split [lindex $load 0] 1
        }
    }
}
proc registers_below {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend found [$inst getName]
        } elseif {$depth > 1 && [regexp {^(BUF|INV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
foreach connect $connects {
    lassign $connect name pin net_name
    dict set behind_split $name 1
    set net [[ord::get_db_block] findNet $net_name]
    if {$net ne "NULL"} {
        foreach register [registers_below $net 3] {
            dict set behind_split $register 1
        }
    }
}
puts "eco: [dict size $behind_split] registers whose clock this stage changed take a hold goal of\
    [expr {$hold_goal + $split_hold_extra}] ps"
set func_setup [dict create]
foreach pin [all_registers -data_pins] {
    dict set func_setup [get_full_name $pin] [get_property $pin slack_max]
}
proc repair_hold {mode} {
    time_mode $mode
    global hold_goal setup_floor hold_cell_cost func_setup split_hold_extra behind_split
    set skipped 0
    set total 0
    set side_cells 0
    for {set round 1} {$round <= 4} {incr round} {
        set picks {}
        foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_goal + $split_hold_extra}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend picks [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        set added 0
        foreach pick $picks {
            lassign $pick name slack
            # an output port's hold is the port budget's, which no cell here serves
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                if {$slack < $hold_goal} {
                    incr skipped
                }
                continue
            }
            set goal $hold_goal
            if {[dict exists $behind_split [get_full_name [get_cells -of_objects $pin]]]} {
                set goal [expr {$hold_goal + $split_hold_extra}]
            }
            if {$slack >= $goal} {
                continue
            }
            set setup [get_property $pin slack_max]
            if {[dict exists $func_setup $name] && [dict get $func_setup $name] ne ""} {
                set setup [expr {$setup eq "" ? [dict get $func_setup $name] : min($setup, [dict get $func_setup $name])}]
            }
            # the longer cell where the miss is large and the setup slack allows it, a buffer where the
            # setup slack is short of a delay cell's
            set cell ""
            foreach candidate {HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
                if {$setup ne "" && $setup - [dict get $hold_cell_cost $candidate] >= $setup_floor} {
                    set cell $candidate
                    break
                }
            }
            if {$goal - $slack > 12.0 && $setup ne ""
                    && $setup - [dict get $hold_cell_cost HB2xp67_ASAP7_75t_L] >= $setup_floor} {
                set cell HB2xp67_ASAP7_75t_L
            }
            if {$cell eq ""} {
                # where the data pin's setup slack is short of a cell, the short paths take the cell
                # where they leave the long one, four at most (func only: a scan path in shift runs
                # from one register's output to the next one's scan input). In the decisions of run
                # drive-pass pipe.p1_data[147]_reg/D stayed at +0.4 ps at FF against the goal; with this
                # step a decision session (side-hold-probe, stopped after the func hold cells) met the
                # goal, +10.0 ps, with 4 such cells and setup unchanged.
                set sides {}
                if {$mode eq "func"} {
                    set sides [side_pins $pin $slack [expr {$goal - $slack}] \
                        [expr {[dict get $hold_cell_cost HB1xp67_ASAP7_75t_L] + $setup_floor}]]
                }
                if {![llength $sides] || [llength $sides] > 4} {
                    incr skipped
                    continue
                }
                foreach side $sides {
                    insert_before [list [get_pins $side]] HB1xp67_ASAP7_75t_L eco_hold_$mode
                }
                incr added [llength $sides]
                incr side_cells [llength $sides]
                continue
            }
            insert_before [list $pin] $cell eco_hold_$mode
            if {[dict exists $func_setup $name] && [dict get $func_setup $name] ne ""} {
                dict set func_setup $name [expr {[dict get $func_setup $name] - [dict get $hold_cell_cost $cell]}]
            }
            incr added
        }
        incr total $added
        time_mode $mode
        puts [format "eco: %s hold round %d, %d delay cells, hold %.1f ps, setup %.1f ps" $mode $round $added \
            [sta::worst_slack -min] [sta::worst_slack -max]]
        if {!$added} {
            break
        }
    }
    puts "eco: $mode hold: $total delay cells ($side_cells on short paths away from the data pin),\
        $skipped picks left for their setup slack"
}
repair_hold func
time_mode shift
set probe [lindex [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] 0]
puts [format "eco: shift: clock gate test enable %s at %s, scan input gate output %s, hold %.1f ps" \
    [get_full_name $probe] [sta::pin_sim_logic_value $probe] [sta::pin_sim_logic_value [get_pins scan_in_gate_0/Y]] \
    [sta::worst_slack -min]]
repair_hold shift
time_mode func

# 5. the paths that the hold cells took under the margin: their slow stages (40 ps and more) try the
# stronger cells, in two rounds of the 20 worst paths within 15 minutes, and hold is repaired again
# behind the stronger cells. In run drive-pass the worst path after the new route (-7.5 ps at SS) passed a BUFx2 of
# 156.9 ps before 38 loads and an HB1 hold cell at its data pin; a sizing of every stage of 20 ps and
# more took 32 to 116 s a path here (commit 7af5cc3).
set sized_before [sta::worst_slack -max]
lassign [size_rounds $skew_margin 20 2 40.0 900] sized_late size_trials
time_mode func
puts [format "eco: sizing after hold, %d cells from %d trials, setup %.1f ps before, %.1f ps after, hold %.1f ps" \
    $sized_late $size_trials $sized_before [sta::worst_slack -max] [sta::worst_slack -min]]
if {$sized_late} {
    repair_hold func
    repair_hold shift
    time_mode func
}
report_vt_share [file join $reports eco_vt$eco_suffix.txt]
