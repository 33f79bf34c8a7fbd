proc under_any {name paths} {
    foreach path $paths {
        if {[string match "$path.*" $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# DFFHQNxN becomes SDFHxN of the same flavour, with SE on scan_en and SI on its own QN until stitching.
# swapMaster refuses masters with more pins, so the twin is a new instance under the old name.
proc swap_scan_flops {unscanned report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        if {[under_any $name $unscanned]} {
            lappend kept "$name [$master getName]"
            continue
        }
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
            error "scan: $name is a [$master getName], which has no scan twin"
        }
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SI] connect [output_net $twin QN]
        incr swapped
    }
    if {![llength $kept]} {
        error "scan: no reset synchronizer flip-flops found under $unscanned"
    }
    set channel [open $report w]
    puts $channel "scan flip-flops $swapped"
    puts $channel "kept [llength $kept]"
    foreach line $kept {
        puts $channel "  $line"
    }
    close $channel
    puts "scan: $swapped flip-flops swapped, [llength $kept] reset synchronizer flip-flops kept"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master_name name location inputs output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block ${name}_$output]
    [$inst findITerm $output] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}

# a synchronizer's first stage goes with the stage it feeds, so that it ends no chain
proc scan_units {flops first_stage_paths} {
    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set followers {}
    foreach inst $flops {
        set name [$inst getName]
        if {![under_any $name $first_stage_paths]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [concat [list $net] [loads_through_inverters $net]] {
            foreach iterm [$load getITerms] {
                set other [$iterm getInst]
                if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" && [under_any [$other getName] $first_stage_paths] && [dict exists $by_name [$other getName]]} {
                    dict set followers $name $other
                }
            }
        }
    }
    set units {}
    set taken {}
    # second stages go with their first, wherever they stand in the database
    dict for {name next} $followers {
        dict set taken [$next getName] 1
    }
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $taken $name]} {
            continue
        }
        if {[dict exists $followers $name]} {
            set next [dict get $followers $name]
            lappend units [list $inst $next]
            dict set taken [$next getName] 1
        } else {
            lappend units [list $inst]
        }
        dict set taken $name 1
    }
    return $units
}

proc loads_through_inverters {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] || [string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found $out
            }
        }
    }
    return $found
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    return [list $x $y]
}

# chains by location: strips by x of equal size, each walked in bands of 2 um, alternately east and west
proc order_chains {units count} {
    set band [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set units [lsort -integer -index 0 [lmap unit $units {list [lindex [unit_location $unit] 0] $unit}]]
    set total 0
    foreach entry $units {
        incr total [llength [lindex $entry 1]]
    }
    set chains {}
    set strip {}
    set size 0
    set chain 0
    foreach entry $units {
        lappend strip [lindex $entry 1]
        incr size [llength [lindex $entry 1]]
        if {$size >= ($chain + 1) * double($total) / $count && $chain < $count - 1} {
            lappend chains $strip
            set strip {}
            incr chain
        }
    }
    lappend chains $strip
    set ordered {}
    foreach strip $chains {
        set rows {}
        foreach unit $strip {
            lassign [unit_location $unit] x y
            dict lappend rows [expr {$y / $band}] [list $x $unit]
        }
        set walk {}
        set forward 1
        foreach y [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $y]]
            if {!$forward} {
                set row [lreverse $row]
            }
            foreach entry $row {
                lappend walk {*}[lindex $entry 1]
            }
            set forward [expr {!$forward}]
        }
        lappend ordered $walk
    }
    return $ordered
}

# synthesis drives the tied-off port through a buffer from a tie cell, and both go once the port is moved
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            error "scan: [$net getName] still has loads"
        }
        set inst [[lindex $iterms 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            set next NULL
        } elseif {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        } else {
            error "scan: [$net getName] is driven by a $master"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            break
        }
    }
}

# SI from the previous QN, so every stage inverts, and odd chains get an inverter at the end
proc stitch_chain {index flops report_channel} {
    set enable [port_net scan_en]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set head [add_cell AND2x2_ASAP7_75t_L scan_in_gate_$index [$first getLocation] \
        [list A [port_net scan_in\[$index\]] B $enable] Y]
    [$first findITerm SI] connect $head
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set inst [lindex $flops $k]
        [$inst findITerm SI] connect [output_net [lindex $flops [expr {$k - 1}]] QN]
    }
    set tail [output_net $last QN]
    set inverted [expr {[llength $flops] % 2}]
    if {$inverted} {
        set tail [add_cell INVx1_ASAP7_75t_L scan_out_invert_$index [$last getLocation] [list A $tail] Y]
    }

    # the port loses its tie-low driver
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_out\[$index\]]
    set old [$bterm getNet]
    $bterm disconnect
    set port [odb::dbNet_create $block scan_out_$index]
    $bterm connect $port
    if {$old ne "NULL"} {
        remove_dead_drivers $old
    }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$index]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $port
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    puts $report_channel [format "%2d %5d %-8s %s -> %s" $index [llength $flops] [expr {$inverted ? "inverter" : "-"}] [$first getName] [$last getName]]
}

proc stitch_scan_chains {first_stage_paths count report} {
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set inst
    }]
    set pclk_names {}
    foreach cell [all_registers -clock pclk] {
        dict set pclk_names [[sta::sta_to_db_inst $cell] getName] 1
    }
    set clk_names {}
    foreach cell [all_registers -clock clk] {
        dict set clk_names [[sta::sta_to_db_inst $cell] getName] 1
    }
    set core {}
    set apb {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $pclk_names $name] == [dict exists $clk_names $name]} {
            error "scan: $name is not clocked by exactly one of clk and pclk"
        }
        if {[dict exists $pclk_names $name]} {
            lappend apb $inst
        } else {
            lappend core $inst
        }
    }
    set chains [order_chains [scan_units $core $first_stage_paths] [expr {$count - 1}]]
    lappend chains {*}[order_chains [scan_units $apb $first_stage_paths] 1]

    set first_stages {}
    foreach unit [concat [scan_units $core $first_stage_paths] [scan_units $apb $first_stage_paths]] {
        if {[llength $unit] == 2} {
            dict set first_stages [[lindex $unit 0] getName] 1
        }
    }
    set channel [open $report w]
    puts $channel "chain  length  end  first -> last"
    set index 0
    foreach chain $chains {
        if {[dict exists $first_stages [[lindex $chain end] getName]]} {
            error "scan: chain $index ends on the synchronizer first stage [[lindex $chain end] getName]"
        }
        stitch_chain $index $chain $channel
        incr index
    }
    close $channel
    puts "scan: [llength $flops] flip-flops in $index chains"
}
