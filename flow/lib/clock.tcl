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
                # dummy loads that balance a branch drive nothing
                if {[[$inst findITerm Y] getNet] ne "NULL"} {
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
