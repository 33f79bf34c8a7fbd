proc kit_liberty {kit vt corner} {
    set files {}
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain [file join $kit lib NLDM asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
        if {[llength $found] != 1} {
            error "kit: [llength $found] $group libraries for ${vt}VT at $corner, expected one"
        }
        lappend files [lindex $found 0]
    }
    return $files
}

# grep exits 1 when nothing matches, and anything else is a failure to search
proc refuse_withdrawn {name files what} {
    if {![llength $files]} {
        error "$what: no files to search for $name"
    }
    set status [catch {exec grep -l -w -e $name {*}$files} found options]
    if {$status == 0} {
        error "$what names the withdrawn macro $name: [join $found {, }]"
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
        error "$what: cannot search for $name: $found"
    }
}
