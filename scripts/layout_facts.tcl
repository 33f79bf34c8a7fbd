source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]

set layout $build
if {[info exists ::env(DOC_LAYOUT)]} {
    set layout $::env(DOC_LAYOUT)
}
set database [file join $layout 6_final.odb]
if {![file exists $database]} {
    error "layout_facts: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set facts [open $::env(DOC_FACTS) w]
puts $facts [join [concat die [box_um [$block getDieArea]]] \t]
puts $facts [join [concat core [box_um [$block getCoreArea]]] \t]

# macros, with the side on which their signal pins lie after orientation
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "layout_facts: [$inst getName] has no signal pin"
    }
    set side [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set name [string map {\\ {}} [$inst getName]]
    puts $facts [join [concat macro $name [$master getName] [$inst getOrient] $side [box_um $box]] \t]
}

# ports by edge and layer; supply pins keep their whole shape
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                puts $facts [join [concat supply $name $layer [box_um $box]] \t]
                continue
            }
            set edges {}
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[llength $edges] != 1} {
                error "layout_facts: pin $name is on [llength $edges] edges"
            }
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            puts $facts [join [list pin $name [string tolower [$bterm getIoType]] $edges $layer $x $y] \t]
        }
    }
}
close $facts
puts "layout_facts: $database"
