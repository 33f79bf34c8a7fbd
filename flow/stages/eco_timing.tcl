source [file join [file dirname [info script]] .. ctx_cache setup.tcl]
source [file join $root flow lib database.tcl]
source [file join $root flow lib checks.tcl]
source [file join $root flow lib clock.tcl]
source [file join $root flow lib extracted.tcl]
set_thread_count $threads

# timing at each corner on the new wires
read_corners $corners
read_db [file join $build 5_3_eco.odb]
set_parasitics
define_process_corner -ext_model_index 0 X
time_extracted [file join $build 5_3_eco.spef] [file join $reports eco_timing.txt]
