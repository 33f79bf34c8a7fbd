# deliberate test faults: the layout check must reject a copy of the final database with SLVT
# masters on 30% of the standard cells, one whose die is stretched north to south, and a copy of
# the floorplan without one data macro
source [file join [file dirname [info script]] .. .. flow ctx_cache setup.tcl]

set source_db [file join $build 6_final.odb]
if {[info exists ::env(CHECK_DB)]} {
    set source_db $::env(CHECK_DB)
}
set floorplan_db [file join $build 2_floorplan.odb]
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} {
    set floorplan_db $::env(CHECK_FLOORPLAN_DB)
}
set fault [file join $root build ownchecks layout_fault]
file mkdir $fault

proc open_copy {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

# slvt masters beyond the share
set db [open_copy $source_db]
set block [[$db getChip] getBlock]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set slvt [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
foreach inst $cells {
    if {$slvt >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
puts [format "layout_fault: %d of %d standard cells on slvt masters" $slvt [llength $cells]]
odb::write_db $db [file join $fault slvt.odb]

# die a quarter taller
set db [open_copy $source_db]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$die dy] / 4}]]
set die [$block getDieArea]
puts [format "layout_fault: die %d x %d dbu" [$die dx] [$die dy]]
odb::write_db $db [file join $fault outline.odb]

# die 2% larger, still 3:1
set db [open_copy $source_db]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMin] + [$die dx] * 51 / 50}] [expr {[$die yMin] + [$die dy] * 51 / 50}]]
set die [$block getDieArea]
puts [format "layout_fault: die %d x %d dbu" [$die dx] [$die dy]]
odb::write_db $db [file join $fault outline_scaled.odb]

# floorplan short of one data macro
set db [open_copy $floorplan_db]
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        puts "layout_fault: [$inst getName] removed from the floorplan"
        odb::dbInst_destroy $inst
        break
    }
}
odb::write_db $db [file join $fault floorplan.odb]
