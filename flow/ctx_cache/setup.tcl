package require json

set design ctx_cache
set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow lib kit.tcl]

set kit [file join $::env(FLOW_HOME) platforms asap7]
set build [file join $root build $design]
set reports [file join $build reports]
file mkdir $reports

set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set depth 12
if {[info exists ::env(DEPTH)]} {
    set depth $::env(DEPTH)
}

# sources
set channel [open [file join $root design.json]]
set description [json::json2dict [read $channel]]
close $channel
set rtl_files [lmap path [dict get $description files] {file join $root $path}]
set func_sdc [file join $root sdc ${design}_func.sdc]
set shift_sdc [file join $root sdc ${design}_shift.sdc]

# standard cells, LVT first
set vt_flavours {L SL}
set tech_lef [file join $kit lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt $vt_flavours {file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L

# the kit's small and scan cells, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# SLVT is kept for sizing after placement
set slvt_cells *_ASAP7_75t_SL

# signals and clocks up to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# macros of the memory release, which withdraws the 256x256 shape
set withdrawn fakeram7_256x256
set release {}
foreach lef [lsort [glob [file join $kit lef fakeram*.lef]]] {
    set name [file rootname [file tail $lef]]
    if {$name ne $withdrawn} {
        lappend release $name
    }
}
set macro_names [dict get $description macros]
set macro_lefs {}
set macro_liberty {}
foreach name $macro_names {
    if {$name ni $release} {
        error "setup: $name is not a macro of the memory release"
    }
    lappend macro_lefs [file join $kit lef $name.lef]
    lappend macro_liberty [file join $kit lib NLDM $name.lib]
}
refuse_withdrawn $withdrawn [concat $macro_lefs $macro_liberty] "the macro list"
refuse_withdrawn $withdrawn $rtl_files "the RTL"

# the kit has one typical view of each macro, used at every corner
set corners {SS TT FF}
set liberty {}
foreach corner $corners {
    set files {}
    foreach vt $vt_flavours {
        lappend files {*}[kit_liberty $kit $vt $corner]
    }
    dict set liberty $corner [concat $files $macro_liberty]
}
