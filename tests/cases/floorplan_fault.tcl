# deliberate test faults: the check must reject copies of the floorplan and of the globally placed
# database, each fault under its own verdict
source [file join [file dirname [info script]] .. .. flow ctx_cache setup.tcl]

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    error "floorplan_fault: [$net getName] feeds no scan input"
}

set fault [file join $build fault]
file mkdir $fault
foreach stage {2_floorplan 3_1_gpl} {
    set db [odb::dbDatabase_create]
    odb::read_db $db [file join $build $stage.odb]
    set block [[$db getChip] getBlock]
    set tech [$db getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # one macro of a pair turned away from its channel
    foreach inst [$block getInsts] {
        if {[string match {data.ways\\\[1\\\].low.macro} [$inst getName]]} {
            set location [$inst getLocation]
            $inst setPlacementStatus PLACED
            $inst setOrient MY
            $inst setLocation {*}$location
            $inst setPlacementStatus FIRM
        }
        if {[string match {tags.ways\\\[2\\\].macro.macro} [$inst getName]]} {
            set tag [$inst getBBox]
        }
    }

    # an M7 supply strap wider than signals allow
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer M7] [expr {10 * $dbu}] [expr {10 * $dbu}] [expr {11 * $dbu}] [expr {60 * $dbu}] STRIPE

    # a row of ten sites just above a tag macro, inside its keep-out
    set site [[lindex [$block getRows] 0] getSite]
    odb::dbRow_create $block fault_row $site [$tag xMin] [$tag yMax] R0 HORIZONTAL 10 [$site getWidth]

    # scan_in[0] moved from the east edge to the west
    set bterm [$block findBTerm {scan_in[0]}]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set y [$box yMin]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
    $pin setPlacementStatus PLACED

    switch $stage {
        2_floorplan {
            # about 2,000 um2 of cells beyond the netlist, some 4% of the core
            set master [$db findMaster DFFHQNx3_ASAP7_75t_L]
            set count [expr {int(2000.0 * $dbu * $dbu / ([$master getWidth] * [$master getHeight]))}]
            for {set index 0} {$index < $count} {incr index} {
                odb::dbInst_create $block $master fault_cell_$index
            }
        }
        3_1_gpl {
            # chain 3 cut at its second flip-flop
            set first [scan_load [[[$block findInst scan_in_gate_3] findITerm Y] getNet]]
            set second [scan_load [[$first findITerm QN] getNet]]
            [$second findITerm SI] disconnect
        }
    }
    odb::write_db $db [file join $fault $stage.odb]
}
