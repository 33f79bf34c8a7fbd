source [file join [file dirname [info script]] .. flow ctx_cache setup.tcl]

set layout [file join $build 6_final.def]
if {[info exists ::env(DOC_LAYOUT)]} {
    set layout [file join $::env(DOC_LAYOUT) 6_final.def]
}
if {![file exists $layout]} {
    error "layout_picture: $layout does not exist"
}

# fillers and taps carry no logic; the M9 straps are the block's supply pins
exec klayout -zz -r [file join $root scripts layout_picture.py] -rd layout=$layout \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd macros=[join $macro_names] \
    -rd skip=[join [list FILLER* $tap_cell]] -rd power=M9 \
    -rd picture=$::env(DOC_PICTURE) -rd width=1200 >@ stdout 2>@ stderr
