source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]

set floorplan_db [file join $build 2_floorplan.odb]
set placed_db [file join $build 3_1_gpl.odb]
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
if {[info exists ::env(CHECK_PLACED_DB)]} {
    set placed_db $::env(CHECK_PLACED_DB)
}
source [file join $build 1_synth.synchronizers.tcl]

set passed 0
set failed 0
proc verdict {name faults} {
    global passed failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name"
        foreach fault [lrange $faults 0 9] {
            puts "     $fault"
        }
        if {[llength $faults] > 10} {
            puts "     and [expr {[llength $faults] - 10}] more"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc load {path} {
    if {![file exists $path]} {
        error "check_floorplan: $path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

# macros of each column from west to east, as the flow places them
proc macro_columns {block} {
    set data {}
    set tags {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [plain [$inst getName]]
        if {$master eq "fakeram_256x128" && [regexp {(low|high)} $name -> half] && [regexp {\[([0-3])\]} $name -> way]} {
            dict set data $half,$way $inst
        } elseif {$master eq "fakeram7_256x34" && [regexp {\[([0-3])\]} $name -> way]} {
            dict set tags $way $inst
        }
    }
    if {[dict size $data] != 8 || [dict size $tags] != 4} {
        return {}
    }
    set columns {}
    foreach way {0 1 2 3} {
        lappend columns [list [dict get $data low,$way]]
    }
    lappend columns [list [dict get $tags 0] [dict get $tags 1]] [list [dict get $tags 2] [dict get $tags 3]]
    foreach way {0 1 2 3} {
        lappend columns [list [dict get $data high,$way]]
    }
    return $columns
}

proc check_outline {block} {
    set faults {}
    set die [$block getDieArea]
    set core [$block getCoreArea]
    foreach {label box} [list die $die core $core] {
        set width [microns $block [$box dx]]
        set height [microns $block [$box dy]]
        if {abs($width / $height - 3.0) > 0.01} {
            lappend faults [format "%s is %.3f x %.3f um, not 3:1 with long edges north and south" $label $width $height]
        }
    }
    return $faults
}

proc check_utilization {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set used [expr {$used + [area [$inst getMaster]]}]
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    puts [format "     utilization %.2f%%" $percent]
    if {abs($percent - 52.0) > 2.0} {
        return [list [format "utilization %.2f%% is outside 52 +- 2" $percent]]
    }
    return {}
}

proc check_macros {block} {
    set columns [macro_columns $block]
    if {![llength $columns]} {
        return [list "expected 8 data and 4 tag macros by way"]
    }
    set faults {}
    set core [$block getCoreArea]
    set previous -1
    set index 0
    foreach column $columns {
        set orient [expr {$index % 2 ? "R0" : "MY"}]
        set y [$core yMin]
        foreach inst $column {
            set name [plain [$inst getName]]
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orient} {
                lappend faults "$name is [$inst getOrient], expected $orient"
            }
            if {[$box yMin] != $y} {
                lappend faults [format "%s starts at y %.3f um, expected %.3f" $name [microns $block [$box yMin]] [microns $block $y]]
            }
            if {[$box xMin] < $previous} {
                lappend faults "$name is out of order"
            }
            set y [expr {[$box yMax] + round(2.16 * [$block getDbUnitsPerMicron])}]
        }
        set previous [[[lindex $column 0] getBBox] xMax]
        incr index
    }

    # facing pairs: pins on the channel side, channel at least 14 um
    for {set pair 0} {$pair < 5} {incr pair} {
        set west [lindex $columns [expr {2 * $pair}] 0]
        set east [lindex $columns [expr {2 * $pair + 1}] 0]
        set channel [microns $block [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < 14.0} {
            lappend faults [format "channel after %s is %.2f um" [plain [$west getName]] $channel]
        }
        set west_pin [[$west findITerm clk] getBBox]
        set east_pin [[$east findITerm clk] getBBox]
        if {[$west_pin xMax] != [[$west getBBox] xMax] || [$east_pin xMin] != [[$east getBBox] xMin]} {
            lappend faults "pins of [plain [$west getName]] and [plain [$east getName]] do not face their channel"
        }
    }
    return $faults
}

# every standard cell on a site of a row, as detailed placement leaves them
proc legalized {block} {
    set start [[$block getCoreArea] xMin]
    set width [[[lindex [$block getRows] 0] getSite] getWidth]
    set levels {}
    foreach row [$block getRows] {
        dict set levels [lindex [$row getOrigin] 1] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![dict exists $levels $y] || ($x - $start) % $width} {
            return 0
        }
    }
    return 1
}

# global placement leaves cells over the macros until detailed placement, so cells are held to the
# keep-outs only once they are legalized. Halos and rows, which bound the legalizer, are held in both.
proc check_keepouts {block minimum} {
    set faults {}
    set limit [expr {int(round($minimum * [$block getDbUnitsPerMicron]))}]
    set grown {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend faults "[plain [$inst getName]] has no halo"
            continue
        }
        if {[$halo xMin] < $limit || [$halo yMin] < $limit || [$halo xMax] < $limit || [$halo yMax] < $limit} {
            lappend faults "[plain [$inst getName]] has a halo under $minimum um"
        }
        set box [$inst getBBox]
        lappend grown [list [plain [$inst getName]] [expr {[$box xMin] - $limit + 1}] [expr {[$box yMin] - $limit + 1}] \
            [expr {[$box xMax] + $limit - 1}] [expr {[$box yMax] + $limit - 1}]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach entry $grown {
            lassign $entry name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "row [$row getName] enters the keep-out of $name"
            }
        }
    }
    if {![legalized $block]} {
        puts "     cells are not legalized, so only halos and rows are judged"
        return $faults
    }
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach entry $grown {
            lassign $entry name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "[plain [$inst getName]] lies in the keep-out of $name"
            }
        }
    }
    return $faults
}

proc check_channel_blockages {block} {
    set columns [macro_columns $block]
    set faults {}
    for {set pair 0} {$pair < 5} {incr pair} {
        set x0 [[[lindex $columns [expr {2 * $pair}] 0] getBBox] xMax]
        set x1 [[[lindex $columns [expr {2 * $pair + 1}] 0] getBBox] xMin]
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
                set found 1
            }
        }
        if {!$found} {
            lappend faults "no partial blockage in channel [expr {$pair + 1}]"
        }
    }
    return $faults
}

proc edge_of {block bterm} {
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return none
}

proc check_pins {block} {
    set faults {}
    set columns [macro_columns $block]
    set row_west [[[lindex $columns 0 0] getBBox] xMin]
    set row_east [[[lindex $columns end 0] getBBox] xMax]
    set north {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set name [plain [$bterm getName]]
        set edge [edge_of $block $bterm]
        set box [$bterm getBBox]
        switch -glob $name {
            req* - rsp* - clk - rst_n { set expected north }
            axi_ar* - axi_r* { set expected south-west }
            axi_* { set expected south-east }
            apb_* - pclk - presetn { set expected west }
            scan_* { set expected east }
            default { set expected unknown }
        }
        set side $edge
        if {$edge eq "south" && [$box xMax] <= $row_west} {
            set side south-west
        } elseif {$edge eq "south" && [$box xMin] >= $row_east} {
            set side south-east
        }
        if {$side ne $expected} {
            lappend faults "$name is on the $side edge, expected $expected"
        }
        if {$edge eq "north"} {
            lappend north [list [$box xMin] $name]
        }
    }

    # data bits interleaved over the centre, clk and rst_n among them
    set order [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
    set expected {}
    for {set bit 0} {$bit < 224} {incr bit} {
        lappend expected req0_data\[$bit\] req1_data\[$bit\] rsp0_data\[$bit\] rsp1_data\[$bit\]
    }
    set data [lsearch -all -inline -regexp $order {_data\[}]
    if {$data ne $expected} {
        lappend faults "north data pins are not interleaved bit by bit"
    }
    set first [lsearch -exact $order req0_data\[0\]]
    set last [lsearch -exact $order rsp1_data\[223\]]
    set run [lrange $order $first $last]
    if {[llength $run] != [llength $expected] + 2 || [lsearch -exact $run clk] < 0 || [lsearch -exact $run rst_n] < 0} {
        lappend faults "the north data run holds other pins than clk and rst_n"
    }
    set positions [lsort -integer -index 0 $north]
    set middle [expr {([lindex $positions $first 0] + [lindex $positions $last 0]) / 2.0}]
    set die [$block getDieArea]
    if {abs($middle - ([$die xMin] + [$die xMax]) / 2.0) > 0.02 * [$die dx]} {
        lappend faults "the north data run is not over the centre"
    }
    return $faults
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

# back through buffers, inverters and gates on their A pin to a scan flip-flop or a port
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match *dbBTerm* $driver]} {
            return [list port [plain [$driver getName]]]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst]
        }
        if {![regexp {^(BUF|INV|AND2|CKINV|HB)} $master]} {
            return [list cell $master]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[string match *dbBTerm* $driver]} {
            return [plain [$driver getName]]
        }
        set cell [$driver getInst]
        set pin [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $pin] getNet]
    }
    return {}
}

# a synchronizer stage whose D comes from outside its synchronizer
proc first_stage {inst paths} {
    set name [plain [$inst getName]]
    foreach path $paths {
        if {![string match "$path.*" $name]} {
            continue
        }
        set source [scan_source [[$inst findITerm D] getNet]]
        return [expr {[lindex $source 0] ne "flop" || ![string match "$path.*" [plain [[lindex $source 1] getName]]]}]
    }
    return 0
}

proc check_chains {block first_stage_paths} {
    set faults {}
    set flops {}
    set next {}
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lappend flops $inst
        set source [scan_source [[$inst findITerm SI] getNet]]
        switch [lindex $source 0] {
            flop {
                set previous [lindex $source 1]
                if {[dict exists $next $previous]} {
                    lappend faults "[plain [$previous getName]] feeds two scan inputs"
                }
                dict set next $previous $inst
            }
            port {
                dict set heads [lindex $source 1] $inst
            }
            default {
                lappend faults "[plain [$inst getName]]/SI comes from [lindex $source 1]"
            }
        }
    }
    if {![llength $flops]} {
        return [list "no scan flip-flops"]
    }
    set seen {}
    for {set chain 0} {$chain < 16} {incr chain} {
        if {![dict exists $heads scan_in\[$chain\]]} {
            lappend faults "scan_in\[$chain\] starts no chain"
            continue
        }
        set inst [dict get $heads scan_in\[$chain\]]
        set expected [expr {$chain == 15 ? "pclk" : "clk"}]
        set length 0
        while 1 {
            if {[dict exists $seen $inst]} {
                lappend faults "chain $chain meets [plain [$inst getName]] again"
                break
            }
            dict set seen $inst 1
            incr length
            set clock [clock_port $inst]
            if {$clock ne $expected} {
                lappend faults "[plain [$inst getName]] in chain $chain is clocked by '$clock'"
            }
            if {![dict exists $next $inst]} {
                break
            }
            set inst [dict get $next $inst]
        }
        if {[first_stage $inst $first_stage_paths]} {
            lappend faults "chain $chain ends on the first stage [plain [$inst getName]]"
        }
        set reached {}
        foreach bterm [$block getBTerms] {
            if {[plain [$bterm getName]] eq "scan_out\[$chain\]"} {
                set reached [scan_source [$bterm getNet]]
            }
        }
        if {[lindex $reached 0] ne "flop" || [lindex $reached 1] ne $inst} {
            lappend faults "scan_out\[$chain\] is not driven by the end of chain $chain"
        }
        puts "     chain $chain: $length flip-flops, $expected"
    }
    if {[dict size $heads] != 16} {
        lappend faults "[dict size $heads] chains, expected 16"
    }
    set missing [expr {[llength $flops] - [dict size $seen]}]
    if {$missing} {
        lappend faults "$missing scan flip-flops are on no chain"
    }
    return $faults
}

proc check_layers {block signal_layers} {
    set faults {}
    set top [lindex [split $signal_layers -] 1]
    if {$top ne "M7"} {
        lappend faults "the flow routes signals up to $top"
    }
    set tech [[$block getDataBase] getTech]
    set limit [[$tech findLayer M7] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {!$supply && [$layer getRoutingLevel] > $limit} {
                    lappend faults "signal pin [plain [$bterm getName]] is on [$layer getName]"
                }
                if {$supply && [$layer getName] ne "M9"} {
                    lappend faults "supply pin [plain [$bterm getName]] is on [$layer getName]"
                }
            }
        }
    }
    set strap [expr {round(0.544 * [$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                if {$supply && [$layer getName] eq "M7" && min([$box getDX], [$box getDY]) > $strap} {
                    lappend faults [format "an M7 strap of %s is %.3f um wide" [$net getName] \
                        [microns $block [expr {min([$box getDX], [$box getDY])}]]]
                }
                if {!$supply && [$layer getRoutingLevel] > $limit} {
                    lappend faults "special wire of [$net getName] on [$layer getName]"
                }
            }
        }
    }
    return $faults
}

set failures [catch {
    set block [load $floorplan_db]
    puts "floorplan $floorplan_db"
    verdict outline [check_outline $block]
    verdict utilization [check_utilization $block]
    verdict macros [check_macros $block]
    verdict keep-outs [check_keepouts $block 1.0]
    verdict channels [check_channel_blockages $block]
    verdict pins [check_pins $block]
    verdict layers [check_layers $block $signal_layers]

    set block [load $placed_db]
    puts "placed $placed_db"
    verdict macros [check_macros $block]
    verdict keep-outs [check_keepouts $block 1.0]
    verdict pins [check_pins $block]
    verdict chains [check_chains $block $synchronizers(sync_2ff)]
    verdict layers [check_layers $block $signal_layers]
} message]
if {$failures} {
    puts "FAIL check_floorplan could not run: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
