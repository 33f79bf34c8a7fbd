source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib clock.tcl]
set_thread_count $threads

# one corner a session, since a view written with several corners loaded mixes their delays
set corner $::env(HANDOFF_CORNER)
set handoff [file join $build handoff]
file mkdir $handoff
read_corners [list $corner]
read_db [file join $build 6_final.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef [file join $build 6_final.spef]

# the integrator's own drivers belong in its timing, not in the block's arcs
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff ${design}_$corner.lib]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]
}
