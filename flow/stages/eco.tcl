source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
source [file join $root flow lib extracted.tcl]
source [file join $root flow lib eco_pass.tcl]
set_thread_count $threads

# This session times the routed layout on the wires that eco_extract.tcl extracted and decides the
# edits. It writes no database: it writes the edits, which a session of its own (eco_apply.tcl)
# makes on the routed database as it is.
read_corners $corners
read_db [file join $build $eco_in.odb]
set_dont_use [get_lib_cells $dont_use]
set_parasitics

time_extracted [file join $build ${eco_out}_routed.spef] [file join $reports eco_before$eco_suffix.txt]

# each net by its pins and their cells' places and widths
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [$inst getOrient] [[$inst getMaster] getWidth]]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

# the edits keep every pin and every wire in place, which is checked after them
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set inserted {}
set inserted_nets {}
set connects {}
set row_removed {}
source [file join $root flow ctx_cache eco.tcl]

# only the nets that the inserted cells split, and the nets of cells that the sizing step gave a
# wider or narrower cell, may change their pins; the apply session places and routes them again
set held_nets [dict create]
foreach name [concat $inserted_nets [lmap cell $inserted {lindex $cell 4}]] {
    dict set held_nets $name 1
}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]
            && [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth] != [[$inst getMaster] getWidth]} {
        incr resized
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set held_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
puts "eco: $resized cells take a cell of another width"
set moved 0
dict for {name pins} [net_pins] {
    if {[dict exists $held_nets $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[incr moved] <= 5} {
            puts "eco: net $name moved its pins"
        }
    }
}
if {$moved} {
    error "eco: the edits moved the pins of $moved nets, which this stage does not route again"
}
set inserted_names [dict create]
foreach cell $inserted {
    dict set inserted_names [lindex $cell 0] 1
}

# the edits, as the cells whose master changed
set edits {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
        if {![dict exists $inserted_names $name]} {
            error "eco: the edits added $name, which this stage does not place or route"
        }
        continue
    }
    if {[dict get $masters_before $name] ne $master} {
        lappend edits [list $name $master]
    }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters_before] + [llength $inserted] - [llength $row_removed]} {
    error "eco: the edits removed cells that the stage did not record"
}
set channel [open [file join $build ${eco_out}_edits.txt] w]
foreach edit $edits {
    puts $channel $edit
}
foreach name $row_removed {
    puts $channel [list remove $name]
}
foreach connect $connects {
    puts $channel [concat connect $connect]
}
foreach cell $inserted {
    puts $channel [concat insert $cell]
}
close $channel
puts "eco: [llength $edits] cells change master, [llength $row_removed] buffers taken out,\
    [llength $connects] clock pins move to another net, [llength $inserted] cells inserted"

# timing at each corner on the unchanged wires
report_corners [file join $reports eco_timing$eco_suffix.txt]
