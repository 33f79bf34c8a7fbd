# deliberate test fault: the check must reject a database in which one macro of a pair is
# turned to face away from its channel, and an M7 supply strap is wider than signals allow
source [file join [file dirname [info script]] .. .. flow ctx_cache setup.tcl]

set fault [file join $build fault]
file mkdir $fault
foreach stage {2_floorplan 3_place} {
    set db [odb::dbDatabase_create]
    odb::read_db $db [file join $build $stage.odb]
    set block [[$db getChip] getBlock]
    foreach inst [$block getInsts] {
        if {[string match {data.ways\\\[1\\\].low.macro} [$inst getName]]} {
            $inst setPlacementStatus PLACED
            $inst setOrient MY
            $inst setPlacementStatus FIRM
        }
    }
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set layer [[$db getTech] findLayer M7]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbSBox_create $swire $layer [expr {10 * $dbu}] [expr {10 * $dbu}] [expr {11 * $dbu}] [expr {60 * $dbu}] STRIPE
    odb::write_db $db [file join $fault $stage.odb]
}
