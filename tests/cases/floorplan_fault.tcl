# deliberate test fault: the check must reject a database in which one macro of a pair is
# turned to face away from its channel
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
    odb::write_db $db [file join $fault $stage.odb]
}
