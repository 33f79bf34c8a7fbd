proc read_cells {corner} {
    global tech_lef cell_lefs macro_lefs liberty kit
    source [file join $kit liberty_suppressions.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach file [dict get $liberty $corner] {
        read_liberty $file
    }
}

proc set_parasitics {} {
    global kit
    source [file join $kit setRC.tcl]

    # the kit gives M8 and M9 no resistance, which stops the grid check
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}
