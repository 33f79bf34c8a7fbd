proc read_corners {names} {
    global tech_lef cell_lefs macro_lefs liberty kit
    source [file join $kit liberty_suppressions.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$names
    foreach corner $names {
        foreach file [dict get $liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
            return $iterm
        }
    }
    return NULL
}

# the tree builder would give the macros a tree of their own, clocked well ahead of the registers
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set iterm [clock_pin_of $inst]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: [$inst getName] has no connected clock pin"
        }
        lappend detached [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
    if {![llength $detached]} {
        error "clock: no macro clock pins found"
    }
    return $detached
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# up through buffers to the port or the clock gate that starts this tree
proc tree_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# leaf nets: driven by a buffer, with flip-flop clock pins among their loads
proc tree_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match *DF* [$master getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

set ::macro_buffers 0

# each macro joins the nearest leaf of its own tree, so that it is clocked with the registers around it
proc attach_macro_clocks {detached report} {
    set block [ord::get_db_block]
    set leaves [tree_leaves]
    set channel [open $report w]
    foreach {name root} $detached {
        set inst [$block findInst $name]
        set iterm [clock_pin_of $inst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        set best NULL
        set best_distance 0
        foreach net $leaves {
            if {[tree_root $net] ne $root} {
                continue
            }
            lassign [[[$net getFirstOutput] getInst] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "clock: no leaf of $root for $name"
        }

        # a buffer of its own beside the pin, fed where the leaf buffer is fed, keeps the leaf's load
        set leaf_buffer [[$best getFirstOutput] getInst]
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_[llength [split $name .]]_[incr ::macro_buffers]]
        [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
        set net [odb::dbNet_create $block clknet_macro_$::macro_buffers]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $channel [format "%s %s %s %.1f um" $name $root [$best getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
    close $channel
}

# worst clock pin slews over the corners loaded
proc report_clock_pins {corners path} {
    set slews {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        lappend slews [list [get_full_name $pin] $slew]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set channel [open $path w]
    puts $channel "corners $corners clock pins [llength $slews]"
    foreach entry [lrange $slews 0 9] {
        puts $channel [format "  %-60s slew %.1f" {*}$entry]
    }
    close $channel
    return [lindex $slews 0 1]
}

# a leaf whose far pins see a slow edge gets a stronger driver, which moves its arrival by a few ps only
proc strengthen_slow_leaves {limit strong} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $strong]
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    dict for {name inst} $drivers {
        $inst swapMaster $master
    }
    return [dict size $drivers]
}

# a register that the builder left on a branch net, among the buffers it feeds, sees the branch's
# slow far end and arrives a level early, so it moves to the output of the nearest of those buffers
proc lower_branch_registers {} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                # Dummy loads that balance a branch drive nothing. A macro's own buffer sits at the
                # macro's pin and drives its long clock wire, so a register moved behind it was clocked
                # 100 ps after the others (run kept-set).
                if {[[$inst findITerm Y] getNet] ne "NULL" && ![string match clkbuf_macro_* [$inst getName]]} {
                    lappend buffers $inst
                }
            } elseif {[string match *DF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        if {![llength $buffers]} {
            continue
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best NULL
            foreach buffer $buffers {
                lassign [$buffer getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $buffer
                    set best_distance $distance
                }
            }
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            incr moved
        }
    }
    return $moved
}

# the clock gate whose branch clocks this pin, or NULL on a free branch
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    expr {$sum / [llength $values]}
}

# register clock arrivals of one clock at the corners loaded, split into free and gated branches,
# and how far each clock gate is clocked ahead of its registers
proc report_clock_arrivals {clock path} {
    set arrivals(free) {}
    set arrivals(gated) {}
    set gated {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        if {$arrival eq "" || $iterm eq "NULL" || [[$iterm getInst] isBlock]} {
            continue
        }
        set gate [clock_gate_of $iterm]
        if {$gate eq "NULL"} {
            lappend arrivals(free) $arrival
        } else {
            lappend arrivals(gated) $arrival
            dict lappend gated [$gate getName] $arrival
        }
    }
    set leads {}
    dict for {name values} $gated {
        set gate [get_property [get_pins $name/CLK] arrival_max_rise]
        if {$gate ne ""} {
            lappend leads [expr {[mean $values] - $gate}]
        }
    }

    set channel [open $path w]
    set all [concat $arrivals(free) $arrivals(gated)]
    foreach {name values} [list all $all free $arrivals(free) gated $arrivals(gated)] {
        if {![llength $values]} {
            puts $channel "$name registers: none"
            continue
        }
        set values [lsort -real $values]
        puts $channel [format "%-5s registers %6d  mean %6.1f  p5 %6.1f  p50 %6.1f  p95 %6.1f  max %6.1f ps" $name \
            [llength $values] [mean $values] [percentile $values 0.05] [percentile $values 0.5] \
            [percentile $values 0.95] [lindex $values end]]
    }
    if {[llength $leads]} {
        set leads [lsort -real $leads]
        puts $channel [format "clock gates %d, ahead of their registers by %.1f to %.1f ps (median %.1f)" \
            [llength $leads] [lindex $leads 0] [lindex $leads end] [percentile $leads 0.5]]
    } else {
        puts $channel "clock gates: none timed"
    }
    close $channel
}

# flip-flops on paths from data input ports or to data output ports, through logic only
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set wanted 1
            }
        }
        if {!$wanted || $net eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        set seen {}
        while {[llength $front]} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set master [[$inst getMaster] getName]
                if {[string match *DF* $master]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[$inst isBlock] || [string match ICG* $master]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                        lappend front [$other getNet]
                    }
                }
            }
        }
    }
    dict values $found
}

# a port register whose leaf arrives further than the tolerance from the mean moves to the leaf of
# the same branch within reach that arrives nearest the mean, so that port budgets counted from the
# mean hold at it; each leaf takes a few such registers at most, to keep its own arrival
proc move_port_registers {clock ports tolerance reach per_leaf} {
    set block [ord::get_db_block]
    set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            lappend arrivals $arrival
        }
    }
    set mean [mean $arrivals]

    # leaves by branch, with the mean arrival of their registers
    set leaves {}
    foreach net [tree_leaves] {
        set values {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne ""} {
                    lappend values $arrival
                }
            }
        }
        if {[llength $values]} {
            set driver [[$net getFirstOutput] getInst]
            dict lappend leaves [clock_gate_of [$driver findITerm Y]] \
                [list $net [expr {abs([mean $values] - $mean)}] {*}[$driver getLocation]]
        }
    }

    set moved 0
    set added {}
    foreach inst [port_registers $ports] {
        set iterm [clock_pin_of $inst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival - $mean) <= $tolerance} {
            continue
        }
        set branch [clock_gate_of $iterm]
        if {![dict exists $leaves $branch]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best NULL
        set best_offset [expr {abs($arrival - $mean) - 10.0}]
        foreach leaf [dict get $leaves $branch] {
            lassign $leaf net offset bx by
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $per_leaf} {
                continue
            }
            if {abs($bx - $x) + abs($by - $y) <= $reach && $offset < $best_offset} {
                set best $net
                set best_offset $offset
            }
        }
        if {$best ne "NULL" && $best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            dict incr added [$best getName]
            incr moved
        }
    }

    return $moved
}

# mean clock arrival of the free and of the gated registers of a clock
proc branch_means {clock} {
    set free {}
    set gated {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        if {$arrival eq "" || [[$iterm getInst] isBlock]} {
            continue
        }
        if {[clock_gate_of $iterm] eq "NULL"} {
            lappend free $arrival
        } else {
            lappend gated $arrival
        }
    }
    list [mean $free] [mean $gated]
}

# the delay buffers that the builder put ahead of the free registers' tree take out one at a time,
# nearest the tree first, while the free registers arrive later than the gated ones by more than
# the target; step is the delay of one such buffer
proc balance_free_registers {clock target step} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        lassign [branch_means $clock] free gated
        if {$free - $gated - $target < $step / 2.0} {
            break
        }
        set root [$block findInst clkbuf_regs_0_$clock]
        if {$root eq "NULL"} {
            break
        }
        set input [[$root findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $upstream
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $input
        incr removed
        estimate_parasitics -placement
    }
    return $removed
}

# register clock pins below a clock net, through buffers and clock gates
proc clock_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {![$inst isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# a delay buffer that the tree builder put ahead of registers which arrive later than the clock's
# mean by more than its own delay is taken out, latest first, until none is left
proc remove_late_delay_buffers {clock tolerance} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set all {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            set iterm [sta::sta_to_db_pin $pin]
            if {$arrival ne "" && $iterm ne "NULL" && ![[$iterm getInst] isBlock]} {
                lappend all $arrival
            }
        }
        set target [mean $all]
        set candidates {}
        foreach inst [$block getInsts] {
            if {![string match delaybuf_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set arrivals {}
            foreach sink [clock_sinks_below $output] {
                set pin [get_pins -quiet $sink]
                if {[llength $pin]} {
                    set arrival [get_property $pin arrival_max_rise]
                    if {$arrival ne ""} {
                        lappend arrivals $arrival
                    }
                }
            }
            if {![llength $arrivals]} {
                continue
            }
            set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            set excess [expr {[mean $arrivals] - $target}]
            if {$excess - $delay > -$tolerance} {
                lappend candidates [list $inst $excess $delay [llength $arrivals]]
            }
        }
        if {![llength $candidates]} {
            break
        }
        # the latest one goes, since removing it changes the arrivals below the others
        lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] inst excess delay count
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        puts [format "clock: %s taken out, %d registers %.1f ps late, %.1f ps of delay" [$inst getName] $count $excess $delay]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        estimate_parasitics -placement
    }
    return $removed
}

# Registers further than the limit from the buffer or gate that clocks them get a buffer of their own
# at their middle, so that no clock net runs far to a few registers. Behind a buffer, the new buffer
# is fed where that buffer is fed, so the registers keep the level of the leaf. A register behind the
# leaf was clocked about 100 ps after the mean, and the worst setup paths at global route started
# there (run kept-set). Behind a clock gate the new buffer goes after the gate.
proc split_long_clock_nets {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$limit * $dbu}]
    set split 0
    set splits {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {![is_buffer $source] && ![string match ICG* [[$source getMaster] getName]]} {
            continue
        }
        lassign [$source getLocation] dx dy
        set far {}
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match *DF* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $limit} {
                lappend far $iterm
                incr sx $x
                incr sy $y
            }
        }
        if {[llength $far]} {
            lappend splits [list $source $far [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
        }
    }

    set master [[ord::get_db] findMaster $cell]
    foreach entry $splits {
        lassign $entry source far x y
        incr split
        if {[is_buffer $source]} {
            set buffer [odb::dbInst_create $block $master clkbuf_split_$split]
            [$buffer findITerm A] connect [[$source findITerm A] getNet]
            set net [odb::dbNet_create $block clknet_split_$split]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            set pins [lmap iterm $far {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]] -buffer_name clkbuf_split_$split -net_name clknet_split_$split
        }
    }
    return $split
}

# a tree buffer that the builder placed on a macro is legalized to the macro's edge, which can leave
# it at one end of its loads (clkbuf_3_5_0_clk of run queue-pass drove 15 leaf buffers from 100 um
# away, at 172 ps of input slew at SS on placement's wire estimate); each driver whose loads see more
# than the slew given moves to the middle of its loads, and where its own input wire then grows longer
# than the relay length, a buffer is put half-way along it
proc relocate_branch_drivers {slew relay cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set relay [expr {$relay * $dbu}]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set sx 0
        set sy 0
        set count 0
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                incr sx $x
                incr sy $y
                incr count
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {[llength $pin]} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$count < 2 || $worst <= $slew} {
            continue
        }
        set source [$driver getInst]
        lassign [$source getLocation] dx dy
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        $source setLocation $cx $cy
        $source setPlacementStatus PLACED
        lappend moved $source
        puts [format "clock: %s moved from %.1f %.1f to %.1f %.1f, %d loads, input slew %.1f ps" [$source getName] \
            [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
            $count $worst]
    }
    set relays 0
    foreach inst $moved {
        set parent [[[$inst findITerm A] getNet] getFirstOutput]
        if {$parent eq "NULL"} {
            continue
        }
        lassign [[$parent getInst] getLocation] px py
        lassign [$inst getLocation] x y
        if {abs($px - $x) + abs($py - $y) > $relay} {
            incr relays
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] \
                -location [list [expr {($px + $x) / 2.0 / $dbu}] [expr {($py + $y) / 2.0 / $dbu}]] \
                -buffer_name clkbuf_relay_$relays -net_name clknet_relay_$relays
        }
    }
    return [list [llength $moved] $relays]
}
