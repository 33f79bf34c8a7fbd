# Makes the ECO stage's edits on the routed database, which no extraction has touched, and writes
# the database of the stage. Threshold swaps keep their footprint and pins; inserted cells (slew
# buffers, delay cells at clock pins and hold delay cells) are placed beside the pins that they take,
# and cells that the sizing step gave a cell of another width are placed anew, with every other cell
# locked; the nets that changed are routed again globally, and every net in detail.
source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib wires.tcl]
source [file join $root flow lib guides.tcl]
source [file join $root flow lib eco_pass.tcl]
set_thread_count $threads

read_cells SS
read_db [file join $build $eco_in.odb]
require_routed_shapes [file join $build $eco_in.wires] "the routed database"

set block [ord::get_db_block]
set channel [open [file join $build ${eco_out}_edits.txt]]
set edits 0
set inserts {}
set resizes {}
set connects {}
set removes {}
foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "remove"} {
        if {[llength $line] != 2} {
            error "eco_apply: unreadable remove line '$line'"
        }
        lappend removes [lindex $line 1]
        continue
    }
    if {[lindex $line 0] eq "connect"} {
        if {[llength $line] != 4} {
            error "eco_apply: unreadable connect line '$line'"
        }
        lappend connects [lrange $line 1 end]
        continue
    }
    if {[lindex $line 0] eq "insert"} {
        if {[llength $line] < 7} {
            error "eco_apply: unreadable insert line '$line'"
        }
        lappend inserts [lrange $line 1 end]
        continue
    }
    if {[llength $line] != 2} {
        error "eco_apply: unreadable edit line '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no cell $name or master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getHeight] != [$master getHeight]} {
        error "eco_apply: $master_name does not have the height of [$old getName] at $name"
    }
    # a cell of another width is swapped once the incremental global route watches, and placed anew
    if {[$old getWidth] != [$master getWidth]} {
        lappend resizes [list $inst $master]
        continue
    }
    if {![$inst swapMaster $master]} {
        error "eco_apply: $name could not take $master_name"
    }
    incr edits
}
close $channel
puts "eco_apply: $edits cells changed master in place, [llength $resizes] take a cell of another width"
require_routed_shapes [file join $build $eco_in.wires] "the edited database"
if {([llength $resizes] || [llength $connects] || [llength $removes]) && ![llength $inserts]} {
    error "eco_apply: cells of another width and moved clock pins need the inserted cells' route"
}

if {[llength $inserts]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    # half of M2 is kept for pin access, where most of the detailed route's markers were (run repair-place)
    set_global_routing_layer_adjustment M2 0.5
    remove_fillers
    # Buffers taken out of rows, before the incremental global route watches: taken out while it
    # watched, the router stopped with GRT-0703 (no segment of the routing at the pin's place), with
    # the wires of the row's nets destroyed first too. The net of the buffer or cell ahead of each
    # row, which now reaches the row's end, is marked for the incremental route below by taking its
    # loads off and on again.
    set drivers {}
    if {[llength $removes]} {
        set removed_names [dict create]
        foreach name $removes {
            dict set removed_names $name 1
        }
        foreach name $removes {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_apply: no buffer $name to take out"
            }
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            if {$driver ne "NULL" && ![dict exists $removed_names [[$driver getInst] getName]]} {
                lappend drivers $driver
            }
        }
        # (the command takes names; given objects, or nothing, it takes out every buffer of the block)
        set count [llength [$block getInsts]]
        remove_buffers {*}$removes
        if {$count - [llength [$block getInsts]] != [llength $removes]} {
            error "eco_apply: [expr {$count - [llength [$block getInsts]]}] buffers taken out for [llength $removes]"
        }
        foreach name $removes {
            if {[$block findInst $name] ne "NULL"} {
                error "eco_apply: the buffer $name was not taken out"
            }
        }
        puts "eco_apply: [llength $removes] buffers taken out"
    }

    global_route -start_incremental
    set touched [dict create]
    foreach driver $drivers {
        set net [$driver getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        dict set touched [$net getName] 1
    }
    set new {}
    foreach resize $resizes {
        lassign $resize inst master
        if {![$inst swapMaster $master]} {
            error "eco_apply: [$inst getName] could not take [$master getName]"
        }
        lappend new [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }

    # clock pins moved to the net ahead of a buffer of their branch (a clock net of the tree)
    foreach connect $connects {
        lassign $connect inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "eco_apply: no pin $pin_name on $inst_name or clock net $net_name"
        }
        set iterm [$inst findITerm $pin_name]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
        dict set touched $net_name 1
    }
    puts "eco_apply: [llength $connects] clock pins moved"

    # each cell in front of its pins, in the order decided, so that a chain is rebuilt as decided
    foreach insert $inserts {
        set loads [lassign $insert name cell x y net_name]
        set pins {}
        set old ""
        foreach load $loads {
            lassign $load inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                error "eco_apply: no pin $pin_name on $inst_name for $name"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL" || ($old ne "" && $net ne $old)} {
                error "eco_apply: the loads of $name are not on one net"
            }
            set old $net
            lappend pins [get_pins $inst_name/$pin_name]
        }
        dict set touched [$old getName] 1
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $net_name
        # the command appends a number of its own to the names given
        set net [[$inst findITerm $pin_name] getNet]
        set buffer [[$net getFirstOutput] getInst]
        if {[[$buffer getMaster] getName] ne $cell || $net eq $old} {
            error "eco_apply: $inst_name/$pin_name is not driven by a new $cell"
        }
        if {[$old getSigType] eq "CLOCK"} {
            $net setSigType CLOCK
        }
        dict set touched [$net getName] 1
        lappend new [$buffer getName]
    }

    # only the new cells and the cells of another width move into place
    set locked {}
    set new_names [dict create]
    foreach name $new {
        dict set new_names $name 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net loses its wires and is routed again in detail, on the route stage's guides and, for
    # the nets that the new cells split, on guides of their own. A detailed route that kept the other
    # wires still took up every net in its first pass and then stopped on a scan-enable pin that no
    # inserted cell had touched (DRT-1231, no access point), and one that routed only the split nets
    # left the others without guides when it took them up. One that kept the other wires and their
    # guides, and took a net's wires off wherever it stopped so, stopped at two more data pins that no
    # edit had touched, and then, in its third start, ended its first pass after 35 minutes with 3,776
    # violations (metal spacing on M1 and M2), of which its second pass had mended 90 after 20 minutes.
    foreach name [dict keys $touched] {
        # (a net that a later edit merged into another is gone)
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file join $reports eco_congestion$eco_suffix.rpt]
    # each net that reaches a row's end has guides to all of its pins
    foreach driver $drivers {
        require_guides [$driver getNet]
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    puts "eco_apply: wires taken off $unrouted nets"
    set drc_report [file join $reports eco_route_drc$eco_suffix.rpt]
    # as at the route stage, the markers that remain are reported and judged at sign-off
    detailed_route -output_drc $drc_report -verbose 1
    filler_placement [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
    puts "eco_apply: [llength $inserts] cells inserted, [dict size $touched] nets routed again"
}

global_connect
check_placement -verbose
if {[llength $inserts]} {
    check_antennas -report_file [file join $reports eco_antennas$eco_suffix.txt]
}
write_db [file join $build $eco_out.odb]
record_routed_shapes [file join $build $eco_out.wires]
